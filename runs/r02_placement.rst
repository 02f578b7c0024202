==============================================================================
r02: L floorplan and placement
==============================================================================

1 Run
=====

Run P1 placed the first synthesis of the integrated RTL on the L floorplan,
with scan flops swapped in after the floorplan and 16 chains stitched after
global placement. The outline came from the trial cell area at 52%. The
figures below are from that run's reports and the floorplan check.

=====================================  ====================================
Item                                   Result
=====================================  ====================================
die                                    L polygon, W = 2H
core L area                            76,422 um2 (planned 49,000)
utilization over the L                 53.6% (planned 51.9%)
setup at SS, ideal clocks              +28.9 ps, TNS 0
hold before the tree                   -10 ps (port inputs), not judged
global-route estimate                  0 overflow, 20.5% use
static IR at the floorplan, SS         VDD 2.60%, VSS 2.29% (limit 3%)
scan                                   16 chains of 2,577 to 2,578 flops
=====================================  ====================================

2 Findings and fixes
====================

The polygon die was taken by the floorplan command, which made rows only
inside the L and let the grid generator trim the straps to it, so no
rectangle with a blocked notch was needed.

A first trial route of a development top gave 838 violations, all at the pins
on the notch edges, because the router treats the notch as an obstruction.
The notch pins now stop 0.1 um short of the edge, and the trial routed clean.
A second trial failed with 2,809 SRAM pins that had no access point; the
macros are now placed on the M4 tracks (a move of 0.024 um), and the floorplan
check holds every macro's pins to the tracks.

With M8 straps every 50 um, the northwest bank's VSS drop was 4.9 to 6.3%. A
denser grid over that bank alone made it worse (8.9%), because it drew the
current to fewer M9 feeds. M8 straps every 25 um gave the figures above.

The flow's global-placement check stopped on two unconstrained endpoints,
the first stages of the reset synchronizers: a maximum delay on a port with
no input delay constrains nothing. The reset pins are now referenced to the
clock of their synchronizer (79c467a).

The early sign-off check flagged 131 ptp_clk registers with no clock in mode
shift: the top had wired the PTP unit to the raw ptp_clk pin instead of the
clock mux's output. The top was fixed (318ee91), and the scan shift
simulation now passes chain 14, which holds those registers.

3 Not checked
=============

The IR figure rests on typical-only SRAM power and a default-activity cell
estimate spread over the taps, so it is an estimate.
