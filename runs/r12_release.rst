==============================================================================
r12: clean rebuild and release run (run L)
==============================================================================

1 Changes since run K
=====================

Run L is the release build of dunedin_vxp. Its RTL (9709c13), constraints
and layout scripts are those of run K. The bench of a2a103e adds one case to
test min_packets: 2,600 packets of 4 words sent round-robin to eight flows,
half of them late copies 7 behind the flow's next sequence number. A late
copy takes one receive-context access and no write-back, so the port has
more room than with new packets alone, and ingress must stay at 990 words
per 1000 cycles or more. The case catches mutant 27 (a write-back on every
access), which had survived every earlier run.

=====  =====================  ======================
Seed   Without the mutant     Mutant 27
=====  =====================  ======================
1      995                    974
2      996                    970
3      997                    977
4      999                    972
5      998                    972
6      997                    949
7      999                    972
8      999                    971
=====  =====================  ======================

The same case at 10 to 30% late copies stays under line rate on the frozen
RTL (959 to 981 words per 1000 cycles at seed 1). ``make late-copies`` runs
it and fails, and specification section 15.2 gives the cause. It is a listed
miss, and sign-off does not run it.

With mutant 27 caught, the pending list was emptied.

2 Clean rebuild
===============

A clean clone of a2a103e was built from an empty build folder with ``make
signoff THREADS=8 SIGNOFF_FLAGS="--release --record"``. Synthesis through the
GDS took 10 minutes, and the hand-off views with their read-back 8 more. The
synthesized netlist and the routed DEF are byte for byte those of run K, so
every layout figure of run K holds for run L. The read-back of the Liberty
views again differed from the flat block by 0.92 ps at most (SS).

Sign-off then refused the two flags together and ran no check.

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with ``runs/signoff.csv`` and may not
write it. The release run below was started on the same clean build with
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, which rebuilt nothing.

3 Release run
=============

``signoff run signoff/dunedin_vxp.toml -j 4 --release``, started by make on
the clean build, judged run L with the bench of a2a103e and ended in
SIGNOFF PASS. It took 10,911 s (3 h 02 min), 15 minutes more than the
whole run of run K, most of it in the power and ir groups. In its first
15 minutes simulations of a copy of the RTL ran beside it on 4 cores and
under 6 GB, and later only the writing of documents.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 53 s
   PASS  bench        17 of 17 items passed, 84 s
   PASS  structure    7 of 7 items passed, 94 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  gatesim      24 of 24 items passed, 2272 s
   PASS  rtl          7 of 7 items passed, 2569 s
   PASS  lvs          7 of 7 items passed, 3202 s
   PASS  placement    4 of 4 items passed, 3227 s
   PASS  crossings    5 of 5 items passed, 3422 s
   PASS  grid         7 of 7 items passed, 4580 s
   PASS  electrical   13 of 13 items passed, 5032 s
   PASS  parasitics   3 of 3 items passed, 5040 s
   PASS  slack        36 of 36 items passed, 5053 s
   PASS  corners      11 of 11 items passed, 5053 s
   PASS  drc          3 of 3 items passed, 5156 s
   PASS  mutants      2 of 2 items passed, 5219 s
   PASS  power        4 of 4 items passed, 7379 s
   PASS  exceptions   3 of 3 items passed, 9482 s
   PASS  constrained  19 of 19 items passed, 9485 s
   PASS  clocks       13 of 13 items passed, 9485 s
   PASS  sdc          24 of 24 items passed, 9486 s
   PASS  macros       11 of 11 items passed, 9488 s
   PASS  ir           2 of 2 items passed, 10221 s
   PASS  routing      5 of 5 items passed, 10911 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dunedin_vxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant score and the record check read as follows.

.. code-block:: text

   mutants all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
   record           17 of 17 figures within 2% of runs/signoff.csv (run K), each equal to it

Mutants 6, 7, 8 and 22 survive, as specification section 17.2 gives, and
94 and 95 in control logic. Line coverage is 98.7% and branch coverage
96.8%, as with the bench of 6ac80bc.

``scripts/memory_sample.py`` sampled the run once a minute. Its log split
where make's multi-line shell command was written, so the sampler now writes
each command on one line, and its summary stops on a line that it cannot
read. It was seen refusing this run's raw log. The peaks below come from the
log with the split lines joined again, in GB.

==================  ===========  ==========  ========
Process or group    Resident     Swapped     At
==================  ===========  ==========  ========
sign-off process    41.0         1.0         11:00
mutants (proofs)    18.2         0.0         10:12
rtl                 15.8         0.0         10:17
routing             9.8          0.0         11:20
timing              5.9          0.0         10:33
activity            5.2          0.0         10:25
whole run           44.8         4.0         13:07
==================  ===========  ==========  ========

Swap in use peaked at 4.2 GB, and the memory still available fell to
0.96 GB at 11:20. The whole run held 48.8 GB with swap, as run K's did
(48.5 GB).

``make signoff`` then ran the own checks on the same build, and each
passed with run K's figures.

.. code-block:: text

   clock_report PASS  SS   skew 73.0 ps, insertion 326.2 ps
   clock_report PASS  TT   skew 62.2 ps, insertion 249.3 ps
   clock_report PASS  FF   skew 59.6 ps, insertion 210.0 ps
   hold_share PASS  5.59 % of standard-cell area in 18771 cells (limit under 10 %)
   vt_share PASS  SLVT 5.7 % of 165393 cells (limit 25 %)
   utilization PASS  55.7 % over the L core, highest tile 58.4 % (limit 100 %)
   check_floorplan: all checks passed
   scan_shift PASS  16 chains
   reset_check PASS  control outputs known in all 1000 cycles after reset (fab_ready 1, mac_valid 0)

The whole of ``make signoff`` on the clean build, from the refused first
sign-off step to the last own check, took 196 minutes.

4 Figures against the README
============================

Every figure of the README's targets table, which gave the whole run of run
K, was compared with the release run and the own checks of run L. The table
below lists them. No figure moved.

================================  ==========================  ==========================
Figure                            Run K (README before)       Run L (release)
================================  ==========================  ==========================
setup, func / shift at SS         +79.9 / +773.0 ps           +79.9 / +773.0 ps
hold, worst (FF, both modes)      +2.1 ps                     +2.1 ps
hold at SS / TT, func             +10.8 / +8.0 ps             +10.8 / +8.0 ps
setup at TT / FF, func            +202.9 / +252.8 ps          +202.9 / +252.8 ps
electrical                        13 of 13                    13 of 13
IR drop VDD / VSS                 2.06 / 2.20%                2.06 / 2.20%
power on the workload             169.4 mW                    169.4 mW
die area (bounding box)           104,351 um2                 104,351 um2
cell area                         27,085 um2                  27,085 um2
synthesized cells                 136,028                     136,028
wire length                       1.563e6 um                  1.563e6 um
words per 1000 cycles, in / out   1000 / 1000                 1000 / 1000
bench runs, gatesim items         12 of 12, 24 of 24          12 of 12, 24 of 24
coverage, lines / branches        98.6 / 96.4% (e32d77a)      98.7 / 96.8%
mutants, all / control            25 of 30 / 18 of 20         26 of 30 / 18 of 20
drc windows, routing              212 of 1,058, 5 of 5        212 of 1,058, 5 of 5
core_clk skew, SS / TT / FF        73.0 / 62.2 / 59.6 ps       73.0 / 62.2 / 59.6 ps
core_clk insertion, SS / TT / FF   326.2 / 249.3 / 210.0 ps    326.2 / 249.3 / 210.0 ps
hold and delay cells              5.59%                       5.59%
SLVT share                        5.7% of 165,393             5.7% of 165,393
utilization over the L            55.7%, tile 58.4%           55.7%, tile 58.4%
================================  ==========================  ==========================

5 Not done and unchecked
========================

No whole run with ``--record`` was made on run L. Sign-off refuses it in a
release run, and a second whole run of three hours did not fit beside the
release run. ``runs/signoff.csv`` therefore still holds the figures of run
K's whole run, and the release run's record check found each figure of run
L equal to them.

The late-copies miss of section 1 is open, and sign-off does not judge it.
drc judged 212 of the die's 1,058 windows, LVS is by tracing only, the SRAM
timing and power are estimates, and the rtl check rests the next states of
46 of 41,521 registers on random runs, as in run K.
