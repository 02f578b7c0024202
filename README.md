# Dunedin-VXP

Dunedin-VXP is the ST 2110 reorder and repacketizing egress port of a broadcast IP router ASIC. Packets
arrive from the switch fabric over four planes, up to 0.5 us out of order. The port checks their
Ethernet, IPv4, UDP and RTP headers, stores the payload in a 768-word buffer, restores the RTP sequence
order of each of 256 flows, holds each packet until its release time against local PTP time, and sends
it to the MAC with new headers, one 384-bit word per cycle each way. The block is one flat level,
`dunedin_vxp`, in ASAP7 at 1.125 GHz, with 12 SRAM macros on an L-shaped die whose notch holds the
port's MAC.

![Floorplan of dunedin_vxp, run K](doc/floorplan.png)

The floorplan of run K shows the twelve SRAMs (pale), the placed cells (grey) and the supply straps on
M8 (horizontal) and M9 (vertical), with signal routing left out. The MAC sits in the notch at the
northeast, and the fabric pins run along the west edge. The routed layout of run AA1 is in `doc/layout.png`, and
the Dunedin-VXP integration page gives the pins, clocks, budgets and views for the chip.

Each release below names the commit it was signed off at. The tags mark them: `v1.0` (53a651b),
`v1.0.1` (3832da6), `v1.1` (18029b6, not signed off), `v1.1.1` (6e4f2b2), `v1.1.2` (0fa629a) and
`v1.1.3` (251392a).

## After release 1.1.3: sign-off within 47 GB

The main branch after release 1.1.3 changes no logic. The five arrays of the release scheduler's due
table are declared packed (specification section 16), because sign-off's RTL read took each unpacked
array for a memory with a port for each entry and turned the table into most of 10.7 million gates. A
whole sign-off run then needed 48.5 to 49.9 GB with swap, and `make signoff` refused to start on a
machine of 47 GB without swap. Synthesis gives the same 144,514 cells as release 1.1.3, with the due
table's flip-flops named by flat bit, and the block was laid out anew by the unchanged flow (run AA1,
runs record r21). The layout is in `doc/layout.png`.

On a machine of 47 GB with no swap and an empty HOME, `make THREADS=8 signoff SIGNOFF_FLAGS=--record`
on the clean clone of run AA1 at 0923c89 (run AA3, runs record r21) passed the memory guard, and
sign-off ended in SIGNOFF PASS after 21,512 s with 28 groups passed and 6 with nothing to judge; it
wrote `runs/signoff.csv`. Its process tree held 27.8 GB at most, sign-off's own process 26.5 GB, and
at least 18.8 GB stayed available, against 48.5 to 49.9 GB with swap in the whole runs of release
1.1.3's RTL. Sign-off's figures: setup +83.3 ps in func at SS, hold +5.06 ps, IR drop 2.25%, 173.1 mW
on the workload, 28,406 um2 of cells, mutants 26 of 30 and 17 of 20 in control logic (the survivors of
release 1.1.3), coverage 98.7% of lines and 96.8% of branches. An earlier run at d3f2795 (run AA2),
with the CI command beside it for an hour, was stopped with the machine after 21 groups had passed, at
30.9 GB at most. A whole run at four jobs takes about 6 hours on this machine: gatesim's 96 netlist
simulations hold all four jobs for 2.8 hours, and the SDC audits at SS then run alone on one thread.
No release run was made, and no tag marks the main branch. `make ci` passed 14 of 14 steps on a clean
clone of d3f2795. The own checks pass on run AA1's layout: core_clk skew 64.0, 55.5 and 53.5 ps and
insertion 318.4, 246.2 and 207.7 ps at SS, TT and FF, hold and delay cells 5.18% of cell area, SLVT
3.0%, utilization 57.4% over the L, floorplan, scan shift through 16 chains and the four-state reset
check. The hand-off Liberty read-back still misses at mac_ready's setup arc (6.86 ps at SS against
5 ps), so `make signoff` exits with 1 after its sign-off has passed, and the other open points of
release 1.1.3 below stand.

## Release 1.1.3

Release 1.1.3 keeps a step of PTP time out of the local-time trim. Release 1.1.2 took every step
between 2 ns and 275 ppm of the capture interval as a frequency error, so local time drifted by the
step again before the next capture (in test time_step a 40 ns step at 200 us captures read up to 28 ns
off). The trim now takes only the rate that two consecutive captures agree on (specification section
7.1): a single step is measured once and never trimmed, and a frequency offset is removed at the second
capture that measures it. The counter and both media phase accumulators add the same increment, so all
three are mended. The block was laid out anew by the whole flow (run Z1, runs record r20), with no ECO
or metal change beyond the flow's own; the ECO scripts and patches of release 1.1 (`eco/`) stay
outside the build and CI and run at tag `v1.1.1` (commit 6e4f2b2). Test trim, the unit bench's step
cases (`make ptp-time`) and test time_step at 200 us captures (`make time-step`) fail on release
1.1.2's RTL and pass on release 1.1.3's. The layout of run Z1 is in `doc/layout.png` at tag `v1.1.3`.

Release 1.1.3 (tag `v1.1.3`, commit 251392a) is signed off. On a clean clone with an empty build
folder and HOME, `make THREADS=8 final handoff` built run Z1, `signoff run signoff/dunedin_vxp.toml -j
4 --record` (run Z3) ended in SIGNOFF PASS with 28 groups passed and wrote the record, and `make
THREADS=8 signoff SIGNOFF_FLAGS=--release` on the same clone at 251392a (run Z4, runs record r20) ended
in SIGNOFF PASS with 29 groups passed and 5 with nothing to judge; its figures lie within run Z3's
record. The own checks passed, and the hand-off SPEF equals sign-off's parasitics. The hand-off
Liberty read-back misses at one arc (below).

Still open in release 1.1.3 (runs record r20, section 8): the read-back of the Liberty views fails at
mac_ready's setup arc, which the router's timer, writing the views, reads 6.93 ps slower at SS than
the open timer that reads them back (the view is pessimistic; integration page, section 9.2); a step
of PTP time against the error of a frequency offset not yet removed delays its removal to the second
capture after the step; steps of one sign at two consecutive captures leave local time running off
at the smaller of their rates until the second capture after them (specification section 7.1); a
frame whose datagram is too short for an RTP header has its RTP version checked on bytes past the
IPv4 total length, so it can count 0x013 where a length drop might be expected, and no case sends
one; and the flow's own timing reports before the ECO still read the router's extraction.

The table below gives each target against the release run Z4 (run Z1's layout) unless the last
column says otherwise.

| Target | Limit | Release 1.1.3 | Source |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 with 27 ps uncertainty, 5% OCV | +94.1 ps (func), +740.1 ps (shift) | sign-off slack |
| hold at SS, TT and FF, both modes | slack >= 0 with 10 ps uncertainty | +5.1 ps worst (FF, both modes) | sign-off slack |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 items pass | sign-off electrical |
| core_clk skew over all 43,177 sinks | 80 ps (design target 60) | 64.9 ps at SS, 54.9 at TT, 54.5 at FF | own check |
| core_clk insertion delay | 350 ps (design target 300) | 313.0 ps at SS, 241.3 at TT, 205.0 at FF | own check |
| SLVT share of instances | 25% | 3.9% of 172,927 | own check |
| hold and delay cells, share of cell area | under 10% | 4.89% in 17,262 cells | own check |
| static IR drop | 3% | 2.24% worst rail (VSS), 173.1 mW on the workload (SRAM power assumed) | sign-off ir, power |
| outline (bounding box) | at most 104,352 um2 | 104,351 um2 | sign-off goals |
| line rate, 17 figures | 1000 words per 1000 cycles | 1000 in all | sign-off goals |
| bench, gate-level bench | all pass | 12 of 12 runs, 24 of 24 items | sign-off bench, gatesim |
| coverage of lines and branches | 90% | 98.7% lines, 96.8% branches | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | sign-off mutants |
| recorded figures against run Z3's record | within sign-off's tolerance | 32 of 32 items pass | sign-off record |
| equivalence, RTL read, LVS by tracing, DRC, routing | pass | pass (DRC 0 violations beyond a stock block's) | sign-off |
| grid, macros, crossings, structure, constraints, clocks | pass | all pass | sign-off |
| local time against PTP time, 8 cycles to 1 s, 0 and 100 ppm, with steps | within 4 ns after settling | 1.3 ns worst, 20 of 20 cases | `make ptp-time` |
| local time across PTP steps of 40 and 1000 ns at 200 us captures, 8 and 4 lanes | within 4.9 ns | 1.02 ns worst, 8 of 8 runs | `make time-step` |
| hand-off views read back | every arc within 5 ps | LEF 956 ports; every Liberty arc within 0.5 ps but mac_ready's setup, which is 6.93 ps (SS) and 5.22 ps (TT) pessimistic: fails | `make handoff` |
| hand-off SPEF against sign-off's parasitics | within 0.5% | equal at SS, TT and FF (176,950 nets) | `make handoff-parasitics` |
| utilization, floorplan, scan shift through 16 chains, four-state reset | pass | 57.1% over the L; all pass | own checks |

## Release 1.1.2

Release 1.1.2 repairs six faults of release 1.1.1 and takes its hand-off views from the extraction
that sign-off uses. A head with a gap now waits its 500 ns on steady time, which no capture moves;
the local-time trim divides each capture's error by the interval and is stable from 8 ptp_clk cycles
to beyond 1 s; register 0x007 is sampled once for its tag bit and TCI; the link queue has one entry a
slot and never holds the fabric back; the drop counter is that of the first failing check in the
order of interface section 3.2; and 0x01E counts at the confirmed release. Release 1.1's patches
are merged into `rtl/` and `tb/`, and the block was laid out anew by the whole flow (run Y3, runs
record r19). Each repair has a case in the bench that fails on release 1.1.1's RTL, and `make
ptp-time` tests the trim on its own.

Release 1.1.2 (tag `v1.1.2`, commit 0fa629a) is signed off. A clean clone, rebuilt from an empty
build folder with an empty HOME, remade run Y3's netlist and routed DEF byte for byte, and `make
THREADS=8 signoff SIGNOFF_FLAGS=--release` (run Y5, runs record r19) ended in SIGNOFF PASS with 29
groups passed and 5 with nothing to judge; its figures equal the record of run Y3's whole run with
`--record`, and the own checks passed. Run Y3's own whole run had failed only on mutants (24 of 30);
the later bench cases catch mutants 30, 101 and 22, the last by the pick's rotating priority after a
reset (test one_row), and the draw reaches 26 of 30 and 17 of 20. The four survivors are argued in
specification section 17.2.

The figures of release 1.1.2, its open points and its layout (run Y3) are in runs record r19.

## Release 1.2 (in progress, not signed off)

Release 1.2 is the speed grade `dunedin_vxp_1g25`: the block's RTL and bench at core_clk 1.25 GHz
(800 ps), for a chip whose fabric and MAC run at that clock (specification section 18). The outline,
pins, macros, grid and modes are release 1.x's; the neighbor budgets keep their share of the period
(fabric 400 ps, MAC 360 ps in and 320 ps out). The one RTL change is the speed grade's patch
`1g25/rtl.patch`, which sets the local time's increment and steady time's period to 0.8 ns a cycle
(specification section 18.4); without it 8 of the 12 bench runs of release 1.1's RTL failed at 0.8 ns. No RTL change for timing was needed: a new
synthesis at 800 ps and the whole flow met setup at every stage on the first attempt. It is built by
`make 1g25-layout` into `build/1g25` and judged by `make signoff-1g25` with
`signoff/dunedin_vxp_1g25.toml`. The layout of run X is in `doc/layout_1g25.png`.

Runs T to X were built from release 1.1's RTL (commit a6f9d20). The speed grade now patches the
repaired RTL of release 1.1.3, and its layout has not been built again since, so every figure below
is of release 1.1's RTL. Its function checks on the repaired RTL run in CI.

Release 1.2 is not signed off and has no tag. The first whole run, `make THREADS=8 signoff-1g25
SIGNOFF_FLAGS=--record` on run U (run V, runs record r18), ended in SIGNOFF FAIL: 27 groups passed
and hold missed in shift at FF by 3.0 ps at 7 time-of-day inputs, because the router's extraction
reads 8% more capacitance than sign-off's and the ECO had padded those ends on it. The ECO of run X
repairs on OpenROAD's extraction instead, and a partial sign-off run on run X (`--only
slack,electrical,clocks`) passed slack, 36 of 36 items, electrical, 13 of 13, and clocks, 13 of 13 (SIGNOFF PARTIAL). A whole run with
`--record` and a release run from a clean checkout on run X are still to be made.

The table below gives each target against the run named in the last column, beside release 1.1.1's
(run Q).

| Target | Limit at 1.25 GHz | Release 1.2 | Run | Release 1.1.1 at 1.125 GHz |
|---|---|---|---|---|
| setup at SS, func | slack >= 0 at 800 ps, 27 ps uncertainty | +20.8 ps (func, SS), +658.5 ps (shift) | X, sign-off slack | +79.9 ps at 888.9 ps |
| hold at SS, TT and FF, both modes | slack >= 0 with 10 ps uncertainty | +5.1 ps worst (FF, both modes); run V: -3.0 ps | X, sign-off slack | +2.1 ps |
| slew, capacitance, fanout | no violation | 13 of 13 | X, sign-off electrical | 13 of 13 |
| core_clk skew, all 41,413 sinks | 80 ps | 64.9 ps at SS, 50.5 at TT, 45.0 at FF | X, own check | 73.0, 62.2, 59.6 ps |
| core_clk insertion delay | 350 ps | 333.8 ps at SS, 251.8 at TT, 207.9 at FF | X, own check | 326.2, 249.3, 210.0 ps |
| SLVT share | 25% | 5.3% of 167,826 | X, own check | 5.7% of 165,393 |
| hold and delay cells | under 10% of cell area | 6.07% (by group in runs record r18) | X, own check | 5.59% |
| static IR drop per rail | 3% | 2.16% VDD, 2.32% VSS | V, sign-off ir | 2.06%, 2.20% |
| power on the workload | reported | 182.9 mW (SRAM power assumed) | V, sign-off power | 169.4 mW |
| outline | at most 104,352 um2 | 104,351 um2 | V, sign-off goals | 104,351 um2 |
| line rate, 17 figures | 1000 words per 1000 cycles | 1000 in all 17 | V, sign-off goals | 1000 in all 17 |
| bench, gate-level bench | all pass | 12 of 12, 24 of 24 items | V, sign-off bench, gatesim | pass |
| mutants | 26 of 30 | 26 of 30 (survivors 6, 7, 8, 22) | V, sign-off mutants | 26 of 30 |
| DRC, LVS by tracing, routing, grid, macros, crossings, equivalence | pass | pass | V, sign-off | pass |
| utilization over the L | reported | 56.0%, highest tile 57.9% | X, own check | 55.7% |
| scan shift, 16 chains; four-state reset | pass | pass | X, own checks | pass |
| hand-off views read back | pass | LEF 956 ports; Liberty 1,774 arcs within 5 ps at SS, TT, FF | X, `make handoff-1g25` | pass |

Run V's figures are of run U's layout, which run X changes by 250 rerouted nets and 26 hold cells;
they stand for run X only until its own whole run.

## Release 1.1.1

Release 1.1.1 (tag `v1.1.1`, commit 6e4f2b2) is release 1.1 signed off. Its RTL, layout and hand-off
views are release 1.1's. Release 1.1's bench gains one case, in test config, that times a read of the
receive-context SRAM behind a late copy at the pins against the issue rule of specification section
6.4. It catches mutant 27 (a write-back on every access), which release 1.1's bench missed, and the
mutants reach 26 of 30 (runs record r16). A clean clone of 6e4f2b2, rebuilt by `make signoff THREADS=8
SIGNOFF_FLAGS=--release` (run Q, runs record r16), ended in SIGNOFF PASS: 30 groups of the ECO's
configuration (`signoff/dunedin_vxp_eco.toml`) passed, the record check among them, and 4 had nothing
to judge. The own checks on the ECO's layout passed in the same run.

The table below gives each target against run Q. The last column names the sign-off group or own check
that measured it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| ingress, 4, 8 and 27-word packets, 0 to 50% late copies | 1000 words per 1000 cycles | 1000 in all 15 cases (release 1.0: 959 to 998 at 4 words with 10 to 50%) | sign-off goals |
| ingress and egress on the workload | 1000 | 1000 and 1000 | sign-off goals |
| cells added, removed, resized, moved; nets rerouted | 2, 2, 2, 0; 10 | 1, 1, 0, 0; 5 | sign-off frozen, goals |
| ports, pins, pin order, outline, placement, clock tree kept | release 1.0's | kept, with the removed AND3 as the one exception | sign-off frozen |
| setup at SS, func and shift | slack >= 0 with 27 ps uncertainty, 5% OCV | +79.9 ps (func), +773.0 ps (shift) | sign-off slack |
| hold at SS, TT and FF, both modes | slack >= 0 with 10 ps uncertainty | +2.1 ps worst (FF, both modes) | sign-off slack |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 items pass | sign-off electrical |
| core_clk skew over all 41,413 sinks | 80 ps (design target 60) | 73.0 ps at SS, 62.2 at TT, 59.6 at FF | own check, `scripts/clock_report.tcl` |
| core_clk insertion delay | 350 ps (design target 300) | 326.2 ps at SS, 249.3 at TT, 210.0 at FF | own check, `scripts/clock_report.tcl` |
| SLVT share of instances | 25% | 5.7% of 165,393 | own check, `scripts/vt_share.tcl` |
| hold and delay cells, share of cell area | under 10% | 5.59% (SRAM inputs 0.64, scan in one domain 3.93, functional 1.02, cross-domain scan 0) | own check, `scripts/hold_share.tcl`, `make hold-groups` |
| static IR drop per rail | 3% | 2.06% VDD, 2.20% VSS, 169.4 mW on the workload (estimates: SRAM power assumed) | sign-off ir, power |
| outline (bounding box) | at most 104,352 um2 | 104,351 um2 | sign-off goal die_area_um2 |
| bench runs | all pass | 12 of 12 | sign-off bench, gatesim |
| coverage of lines and branches | 90% | 98.7% lines, 96.8% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants |
| equivalence RTL to netlist, gate-level bench, LVS by tracing | pass | pass (46 of 41,521 registers rest on random cycles) | sign-off equiv, rtl, gatesim, lvs |
| DRC, routing | no marker beyond a stock block's | pass (212 of 1,058 windows drawn), 5 of 5 | sign-off drc, routing |
| supply grid, macros, crossings, structure, constraints, clocks | pass | all pass | sign-off grid, macros, crossings, structure, sdc, constrained, clocks, exceptions |
| recorded figures against run O's record | within sign-off's tolerance | all 30 equal | sign-off record |
| utilization, floorplan, scan shift through 16 chains, four-state reset | pass | 55.7% over the L; all pass | own checks |

Release 1.1's hand-off views come from the ECO's layout and are named on the integration page. The
limits listed under release 1.0 below hold for release 1.1.1 as well, with mutants 6, 7, 8 and 22 as
its survivors. The ECO's patches and scripts (`eco/`, `tools/eco.mk`,
`signoff/dunedin_vxp_eco.toml`) stay in the tree but leave the build and CI, since release 1.1.2
merges the patches into `rtl/` and `tb/`. They run at tag `v1.1.1` (commit 6e4f2b2), where `make
signoff` rebuilds and signs release 1.1.1 and `make signoff-1.0` release 1.0.

## Release 1.1 (not signed off)

Release 1.1 holds line rate where release 1.0 misses it: 4-word packets over eight flows with 10 to 30%
late copies, and bursts of 5-word packets from one due-table row. It is a functional ECO on release
1.0's routed database (runs record r14). A read of the receive-context SRAM is never issued 3 cycles
after another access (`eco/rtl.patch`, specification section 15.2), and the bench gains line-rate
cases at 4, 8 and 27 words with 0 to 50% late copies (`eco/bench.patch`). The router replaced one gate:
1 cell added, 1 removed, none moved or resized, 5 nets rerouted.

Release 1.1 (tag `v1.1`) is not signed off. A clean clone of 48d32e8, rebuilt by `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` (run O, runs record r15), ended in SIGNOFF OPEN: 28 groups of the
ECO's configuration passed, 5 had nothing to judge, and mutants were open at 25 of 30 against 26,
since its bench did not catch mutant 27. Every other figure of run O equals run Q's in the table of
release 1.1.1 above. No release run was made of release 1.1; release 1.1.1 is its signed-off form.

## Release 1.0.1

A clean rebuild of release 1.0 ended in SIGNOFF FAIL. On a second machine of the same kind, `make signoff
THREADS=8` from a clean clone of 53a651b failed sign-off's rtl check, because its read of the RTL had
not ended when its 15-minute time-out stopped it. Every other group passed with release 1.0's figures.
The read turns the release scheduler's due table and the repacker's offset table into 10.7 million
gates, and took 11.7 minutes alone and up to 17.8 minutes inside a whole run (runs record r13).

Release 1.0.1 (tag `v1.0.1`, commit 3832da6) changes only sign-off's `patience`, to 3, which gives the
read 45 minutes. The RTL, flow and layout are release 1.0's. A clean clone of 3832da6, rebuilt by `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` (run M), ended in SIGNOFF PASS with 29 groups passed, and every
figure equals release 1.0's. Its read took 17.8 minutes at most. The own checks passed as before.

## Release 1.0

Release 1.0 (tag `v1.0`) is signed off. Its figures come from commit a2a103e, rebuilt from a clean
checkout with `make signoff THREADS=8 SIGNOFF_FLAGS=--release` (run L, runs record r12), where sign-off
at the release bars ended in SIGNOFF PASS with 29 groups passed and 5 with nothing to judge. Run L is
the layout of RTL 9709c13, at which the RTL is frozen (specification section 16). Its synthesized
netlist and routed DEF are byte for byte those of run K, and every figure of the release run equals
that of run K's whole run. The commits up to release 1.0.1 change only documents, records, comments,
the memory sampler and sign-off's patience. Release 1.0 is rebuilt and judged by `make signoff-1.0`
at tag `v1.1.1`.

The table below gives each target of the specification against the release run of run L, unless the
last column names an own check, which `make signoff` ran on the same build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| setup at SS, func and shift | slack >= 0 with 27 ps uncertainty, 5% OCV | +79.9 ps (func), +773.0 ps (shift) | sign-off slack |
| hold at SS, TT and FF, both modes | slack >= 0 with 10 ps uncertainty | +2.1 ps worst (FF, both modes) | sign-off slack |
| slew, capacitance, fanout, port buffers | no violation | 13 of 13 items pass | sign-off electrical |
| core_clk skew over all 41,413 sinks | 80 ps (design target 60) | 73.0 ps at SS, 62.2 at TT, 59.6 at FF | own check, `scripts/clock_report.tcl` |
| core_clk insertion delay | 350 ps (design target 300) | 326.2 ps at SS, 249.3 at TT, 210.0 at FF | own check, `scripts/clock_report.tcl` |
| SLVT share of instances | 25% | 5.7% of 165,393 | own check, `scripts/vt_share.tcl` |
| hold and delay cells, share of cell area | under 10% | 5.59% (SRAM inputs 0.64, scan in one domain 3.93, functional 1.02, cross-domain scan 0) | own check, `scripts/hold_share.tcl` |
| static IR drop per rail | 3% | 2.06% VDD, 2.20% VSS, 169 mW on the workload (estimates: SRAM power assumed) | sign-off ir, power |
| outline (bounding box) | at most 104,352 um2 | 104,351 um2, L of 78,264 um2 | sign-off goal die_area_um2 |
| ingress and egress words per 1000 cycles | 1000 | 1000 and 1000; 1000 out with all flows of one row at 4 and 8 lanes | sign-off goals, `make lanes` |
| bench runs | all pass | 12 of 12 | sign-off bench, gatesim |
| coverage of lines and branches | 90% | 98.7% lines, 96.8% branches | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants |
| equivalence RTL to netlist, gate-level bench, LVS by tracing | pass | pass (46 of 41,521 registers rest on random cycles) | sign-off equiv, rtl, gatesim, lvs |
| DRC, routing | no marker beyond a stock block's | pass (212 of 1,058 windows drawn), 5 of 5 | sign-off drc, routing |
| supply grid, macros, crossings, structure, constraints, clocks | pass | all pass | sign-off grid, macros, crossings, structure, sdc, constrained, clocks, exceptions |

Open, outside sign-off's checks:

- 4-word packets over eight flows with 10 to 30% late copies reach only 959 to 981 words per 1000
  cycles in. At tag `v1.1.1`, `make late-copies` runs the case on release 1.0 and fails. A link that issues one cycle late locks the
  receive-context port at one access every 3 cycles (specification section 15.2). An issue rule of one
  cycle parity removed the miss in a simulated copy of the RTL, which was not synthesized or timed,
  and the frozen RTL keeps the miss.
- No whole run with `--record` was made on run L, because sign-off refuses `--record` in a release run
  and each whole run takes about three hours. `runs/signoff.csv` holds the figures of run K's whole run,
  and the release run's record check found every figure of run L equal to them.

Closed with limits that the reader should know:

- Four mutants of the default draw survive (6, 7, 8 and 22). Specification section 17.2 argues that
  none shows at a port under a specified input. These are readings of the RTL, not proofs.
- DRC judged 212 of the die's 1,058 windows drawn by sign-off, and a second draw (seed 1) another 212,
  which also passed (runs record r09). LVS traces the GDS's metal to the cell pins, since the kit has
  no LVS deck.
- The SRAMs have typical timing only and an assumed power (4 and 2.5 mW), so the paths through them and
  the IR figures are estimates (runs records r10 and r11).
- The rtl equivalence check rests the next states of 46 of 41,521 registers (the parser's UDP checksum
  stage) on 64 random runs of 20,000 cycles rather than a proof.
- The design holds 136,040 instances and 41,521 flops after synthesis, against the plan's estimate of
  about 50,000 and 17,000; specification section 15.4 gives the reasons.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with the SRAM, clock-gate, clock-mux and synchronizer wrappers |
| `tb/` | the self-checking top-level bench and its reference model |
| `model/` | Murphi models of the reorder window and its read-modify-write pipeline (`make -f model/Makefile model`) |
| `constraints/` | SDC for modes func and shift, and the flow's own; `constraints/1g25` holds the speed grade's files that carry the period |
| `1g25/` | the speed grade's RTL patch (the local time at 0.8 ns a cycle, specification section 18.4) |
| `eco/` | the functional ECO of release 1.1 (RTL and bench patches, layout scripts), run at tag `v1.1.1` and no longer part of the build |
| `flow/` | layout scripts: floorplan, power grid, scan, placement, clock tree, routing, clock balance, ECO, final, hand-off views and pictures |
| `scripts/` | own measurements: clock skew and insertion, Vt share, hold cells by group, utilization, floorplan, scan and hand-off checks with the parasitics comparison, the IR map, the pin table and the memory sampler |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification, the interface, the integration page, the design review table and the pictures |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | small bad inputs that the own checks must refuse, the scan and reset benches, the lane-count, late-copy, row-burst and PTP-step runs and the unit bench of local time |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions; see `tools/README.rst` |

## Building and testing

The project needs the `signoff` command installed on the machine; only its verdict SIGNOFF PASS signs
the block off. The other tools, and which of them runs each make target, are listed in
`tools/README.rst`.

| Target | Builds or checks |
|---|---|
| `make ci` | the test command: sign-off's function checks (lock, design, bench, coverage, mutants) on the block, the lock, design, bench and coverage of the 1.25 GHz speed grade, `make lanes`, `make late-copies`, `make row-bursts`, `make ptp-time`, `make time-step`, synthesis and the flow through placement with its own checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and each own check on its bad input |
| `make lanes` | test=one_row and test=workload at 8 release lanes, and at 4 lanes those two with the cases gap_wait, flush_count and row_phases |
| `make late-copies`, `make row-bursts` | test=min_packets at 0 to 50% late copies, and bursts of one due-table row at 4, 5 and 6 words and at each lead, each held to 1000 words per 1000 cycles |
| `make ptp-time` | the unit bench of local time against PTP time at capture intervals from 8 ptp_clk cycles to 1 s, with core_clk exact and 100 ppm off and with PTP steps under 275 ppm of the interval |
| `make time-step` | test=time_step at 8 and 4 release lanes: PTP steps of +40, -40, +1000 and -1000 ns at 200 us capture intervals, register 0x009 within 4.9 ns of PTP time |
| `make final` | the routed block, its GDS and the routed picture |
| `make handoff` | the hand-off views in `build/handoff` (GDS, abstract LEF, Liberty at SS, TT and FF in mode func, netlist, SPEF at each corner from OpenROAD's extraction, SDC of each mode), each read back; `make handoff-check-bad` shows the read-back checks refusing bad views |
| `make handoff-parasitics` | after a sign-off run, each corner's hand-off SPEF against sign-off's parasitics of the same layout; `make handoff-parasitics-bad` shows the comparison refusing the router's own extraction |
| `make own-checks` | skew and insertion at three corners, hold cells, SLVT share, utilization, the floorplan check, scan shift through all 16 chains and the four-state reset check |
| `make hold-groups` | hold cells and worst hold slack by endpoint group in both modes at three corners |
| `make floorplan-picture` | `doc/floorplan.png` from the final DEF |
| `make signoff` | checks the machine's memory, rebuilds the block, runs `signoff run signoff/dunedin_vxp.toml` with `SIGNOFF_FLAGS` (`--record`, or `--release` for a release) with its memory sampled, then the own checks and the hand-off views |
| `make 1g25-layout` | release 1.2, the 1.25 GHz speed grade: `rtl/` with `1g25/rtl.patch` under `build/1g25/rtl`, synthesized and laid out at 800 ps with the constraints of `constraints/1g25`, to its GDS and picture |
| `make handoff-1g25`, `make 1g25-own-checks`, `make 1g25-hold-groups`, `make 1g25-equiv` | the speed grade's views with their read-back, its own checks, its hold cells by group, and its routed netlist proved equal to its RTL |
| `make 1g25-paths` | the 50 worst func setup paths at SS by group, on the speed grade's placed and routed layouts; `make paths PATHS_DEF=...` times any layout against the speed grade's constraints |
| `make signoff-1g25` | checks the machine's memory, rebuilds the speed grade, runs `signoff run signoff/dunedin_vxp_1g25.toml` with `SIGNOFF_FLAGS` with its memory sampled, and its own checks |

A stage is redone when the content of its inputs changes, so `build/` may be kept between checkouts.

### Memory for a whole sign-off run

`make signoff` runs sign-off at four jobs (`SIGNOFF_JOBS`), samples the memory of its process tree every
10 seconds by group (`build/checks/signoff_memory.tsv`) and prints each group's peak and the least
memory available after the run. It refuses to start where memory and swap together come to less than
40 GB (`SIGNOFF_MEMORY_GB`). On a 47 GB machine with no swap, the whole run AA3 (runs record r21) held
27.8 GB at most, with sign-off's own process at 26.5 GB, and at least 18.8 GB stayed available; run
AA2, with the CI command beside it for an hour, held 30.9 GB in the 4 h 45 min before it was stopped.

Up to release 1.1.3 the due table was an unpacked array, and whole runs held 48.5 to 49.9 GB with swap
(runs records r09 to r16); on a machine of 47 GB without swap such a run was killed in its DRC step. The
releases up to 1.1.3 are rebuilt at their tags, whose `make signoff` asks for 64 GB of memory and swap.
On a smaller machine root can add a swap file on a local disk outside the checkout, for example 40 GB:

    fallocate -l 40G /var/cache/swapfile && chmod 600 /var/cache/swapfile
    mkswap /var/cache/swapfile && swapon /var/cache/swapfile

The swap file is not kept across a restart unless it is listed in /etc/fstab.
