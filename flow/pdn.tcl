# ============================================================================
# pdn.tcl
# Supply grid from cell rails to the M9 bump layer
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M9 follows the chip grid, each rail every 50 um under its bumps. M8 carries
# each rail every 12.5 um. At 50 um the drop at the northwest bank was twice
# that of the other rail, and at 25 um the bank at the east edge, 34 um from
# the last VDD bump column, reached 3.4% in sign-off's analysis of run I.
set chip_grid_pitch 50.0

define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$chip_grid_pitch / 8 - 1.6}] -pitch [expr {$chip_grid_pitch / 4}] -offset 3.125
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$chip_grid_pitch / 2 - 1.6}] -pitch $chip_grid_pitch -offset 12.5

# Via arrays at the default pitch break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The core M5 straps run over each macro and take every M4 supply row of it.
define_pdn_grid -name sram -macro -default -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
