# ==============================================================================
# dunedin_vxp.toml
# Sign-off configuration of the flat block
# ==============================================================================

include = "signoff/dunedin_vxp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dunedin_vxp.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dunedin_vxp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dunedin_vxp_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
