==============================================================================
r08: clock balance, ECO hold margin and denser M8 (run J)
==============================================================================

1 Causes
========

Run I missed three targets on its routed block: core_clk skew at SS (90.1 ps
against 80), hold in mode shift at FF on ten time-of-day inputs (-1.2 ps),
and sign-off's IR drop on VDD (3.45% against 3%). Run J is run I's netlist
and placement with the three fixes below, built by ``make final`` from the
flow of 7fd9028.

The skew figure is the latest late arrival minus the earliest early
arrival over all core_clk sinks, derates included. A sink's own late and
early arrivals lie about 14% of its latency apart, some 40 ps at SS, so the
tree may spread by only about 40 ps more. The tree builder balanced its own
estimate to 30 ps, and routing spread it further. The latest sinks were the
slot-descriptor registers behind their clock gates, and the earliest were
plain-enable registers of repack and the egress queue on leaves that drive
32 registers each.

The IR miss lay at the last macro of the east bank, 34 um past the last
column of VDD bumps. Its current reaches it along the M8 straps, which ran
each rail every 25 um.

Settings of the tree builder were tried first, each on run I's placement.
The spread below is the router's own, derates included, on the estimated
wires of the clock tree stage, where run I's tree gave 72.0 ps (and 90.1 ps
once routed).

=======================================  ==========  ===================
Setting                                  Spread      Latency range
=======================================  ==========  ===================
run I's (-max_skew 30 -max_slew 55)      72.0 ps     264.3 to 294.4 ps
clock gates as ICGx4 in SLVT             73.0 ps     260.5 to 289.5 ps
-clone_clock_gates (no gate was copied)  72.0 ps     264.3 to 294.4 ps
-max_skew 12                             63.4 ps     332.8 to 349.2 ps
-max_skew 20 -max_slew 40                64.5 ps     309.2 to 327.3 ps
-max_skew 0                              72.0 ps     264.3 to 294.4 ps
clusters of up to 80 um                  68.3 ps     273.9 to 297.5 ps
clusters of 60 um, ICGx4 in SLVT         80.3 ps     266.4 to 303.7 ps
=======================================  ==========  ===================

Routing added 18 ps to run I's spread. A tighter limit bought its skew by
delaying the whole tree to the latest branch, which brought insertion to
the 350 ps limit, and no other setting left room for those 18 ps.

2 Fixes
=======

A clock balance stage now runs on the routed and extracted block, between
routing and the ECO. It takes the leaves within 3 ps of the latest or the
earliest arrival and moves each one step: a late leaf, or the highest
buffer above it whose leaves are all late, goes one size up in SLVT, and an
early one goes to LVT at its size or one size down. A round is kept only if
the spread shrinks, and a round that widens it is tried again one change at
a time. The changed cells are then placed and routed again.

The ECO now pads every end within 5 ps of hold in sign-off's modes, and M8
carries each rail every 12.5 um.

3 Results
=========

The lines below are from the balance stage and the ECO of run J.

.. code-block:: text

   Clock balance start: latest 327.9, earliest 237.6, spread 90.3 ps
   Clock balance round 16: 153 of 153 changes kept, latest 324.3, earliest 251.5, spread 72.9 ps
   Clock balance: 307 cells changed, 373 nets routed again, spread 90.3 ps before, 70.0 ps by the routed estimate
   Clock balance after routing: latest 325.4, earliest 253.4, spread 72.1 ps
   ECO worst slack and limit misses before: setup 76.41 hold -5.46 limits 0
   ECO nets routed again: 248
   ECO worst slack and limit misses after: setup 76.41 hold 5.13 limits 0

Global routing ended with no overflow, and detailed routing, the balance
stage and the ECO each with no violation. The own checks on run J's
extracted layout gave the figures below, against run I.

==================================  =======================  =======================  ===========
Check                               Run I                    Run J                    Limit
==================================  =======================  =======================  ===========
core_clk skew, SS / TT / FF         90.1 / 71.8 / 61.6       73.0 / 62.2 / 59.6       80 ps
core_clk insertion, SS / TT / FF    328.1 / 249.6 / 206.3    326.2 / 249.3 / 210.0    350 ps
hold and delay cells                5.55%                    5.59%                    under 10%
SLVT share                          5.8%                     5.7% of 165,393          25%
utilization over the L              55.7%                    55.7%                    -
IR at the floorplan, VDD / VSS      2.60 / 2.29%             2.02 / 1.71%             3%
==================================  =======================  =======================  ===========

Hold cells by endpoint group in run J: SRAM input pins 0.64%, scan paths
within one domain 3.93%, functional paths 1.02%, cross-domain scan paths 0%.
The floorplan check, the scan trace and shift of all 16 chains and the
four-state reset check passed.

The balance stage judges skew at SS only. TT and FF stayed under the limit,
but with LVT and SLVT buffers now mixed in the tree their spreads move
differently from the slow corner's, so each layout is checked at all three.

4 Sign-off timing
=================

Sign-off's slack and electrical groups judged run J (build/signoff/J-slack).
Every mode and corner meets setup and hold, and the ten time-of-day ends of
run I now meet hold in shift at FF. The worst slack of each is given below,
in ps.

=====  ===============  ===============  ===============
Mode   SS setup / hold  TT setup / hold  FF setup / hold
=====  ===============  ===============  ===============
func   +79.9 / +10.8    +202.9 / +8.0    +252.8 / +2.1
shift  +773.0 / +10.8   +801.4 / +8.0    +818.5 / +2.1
=====  ===============  ===============  ===============

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2512 s
   FAIL  slack        36 of 37 items passed, 2516 s
           fail pending/hold/shift/FF: nothing fails under the pending row
           dunedin_vxp:slack:hold/shift/FF: remove the row
   figures: period_ns=0.8889 setup_slack_ns=0.079901 hold_slack_ns=0.002096

The one failure was the pending row of run I's hold miss, which was then
removed.

5 Whole sign-off
================

A whole run (``signoff run signoff/dunedin_vxp.toml -j 2 --record``) judged
run J with the machine to itself. After 9,830 s the kernel's out-of-memory
killer stopped it during its DRC step: sign-off's own process held 39 GB,
and a 10 GB timing process ran beside it on this 47 GB machine. Every group
that it had finished passed, as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 106 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 465 s
   PASS  crossings    5 of 5 items passed, 1049 s
   PASS  grid         7 of 7 items passed, 1366 s
   PASS  placement    4 of 4 items passed, 1405 s
   PASS  bench        17 of 17 items passed, 1832 s
   PASS  coverage     3 of 3 items passed, 2232 s
   PASS  rtl          7 of 7 items passed, 2864 s
   PASS  power        4 of 4 items passed, 2948 s
   PASS  gatesim      24 of 24 items passed, 3350 s
   PASS  macros       11 of 11 items passed, 3503 s
   PASS  ir           2 of 2 items passed, 3675 s
   PASS  electrical   13 of 13 items passed, 5395 s
   PASS  parasitics   3 of 3 items passed, 5395 s
   PASS  slack        36 of 36 items passed, 5400 s
   PASS  corners      11 of 11 items passed, 5400 s
   PASS  lvs          7 of 7 items passed, 5708 s
   PASS  exceptions   3 of 3 items passed, 9827 s
   PASS  constrained  19 of 19 items passed, 9829 s
   PASS  clocks       13 of 13 items passed, 9829 s
   PASS  sdc          24 of 24 items passed, 9830 s

The IR check gave 2.06% on VDD and 2.20% on VSS (run I: 3.45% and 2.74%).
The rtl check rests 46 of 126,521 compare points, all in the parser's UDP
checksum stage, on 20,000 random cycles rather than a proof.

DRC, routing and the figures' record then ran on their own
(``--only drc,routing,levels,goals,faults -j 14 --record``,
build/signoff/J-drc), where sign-off's process stayed small.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1055 s
           note: the deck ran on 212 of the die's 1058 windows; --seed draws others
           note: 178595 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  routing      5 of 5 items passed, 1134 s
   figures: wire_length_um=1.5632e+06

The goals, which read the bench's rate figures, could not be judged in that
run. They passed with the design, bench and coverage groups in another
(``--only design,bench,coverage,goals -j 8 --record``, build/signoff/J-goals),
with 1000 words per kcycle in and out.
Mutants were judged in CI (25 of 30, open). A whole run of this block does
not fit in this machine's memory, so run J is signed off group by group and
no run has given the verdict of all groups together. The pending row
signoff_whole_run says so.
