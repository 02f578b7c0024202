==============================================================================
r15: release 1.1, whole sign-off run of the ECO (run O)
==============================================================================

1 Run
=====

Run O is a clean clone of 48d32e8 built from an empty build folder with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. make rebuilt release
1.0's routed database and hand-off views, applied the patches of ``eco/``,
ran the ECO on that database and built release 1.1's views, each read back.
It then ran ``signoff run signoff/dunedin_vxp_eco.toml -j 4 --record`` and
the own checks on the ECO's layout. The whole of ``make signoff`` took
214 minutes, of which sign-off took 10,320 s.

The ECO changed the same cells and nets as in run N (runs record r14): one
AND4 added, the AND3 ``_197069_`` removed, no cell resized or moved, and 5
nets routed again.

The first 16 hex digits of the SHA-256 of the main files are given below,
so that a later rebuild can be compared byte for byte.

============================================  ================
File                                          SHA-256, first 16
============================================  ================
``build/synth/dunedin_vxp.v`` (release 1.0)   531148d2de8db9b6
``build/pnr/6_final.def`` (release 1.0)       598e886336ba35ad
``build/eco/synth/dunedin_vxp.v``             0f2b48b52613147b
``build/eco/pnr/6_final.def``                 d7acdaff37e7b05e
``build/eco/pnr/6_final.gds``                 01576831f121c55b
============================================  ================

2 Verdict
=========

Sign-off ended in SIGNOFF OPEN, with every group passed except mutants,
which stand on the pending list. The group lines are below, with the
verdict.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 59 s
   PASS  bench        17 of 17 items passed, 101 s
   PASS  structure    7 of 7 items passed, 126 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 239 s
   PASS  coverage     3 of 3 items passed, 289 s
   PASS  crossings    5 of 5 items passed, 586 s
   PASS  frozen       7 of 7 items passed, 618 s
   PASS  equiv        6 of 6 items passed, 618 s
   PASS  rtl          7 of 7 items passed, 2546 s
   PASS  gatesim      24 of 24 items passed, 3014 s
   PASS  lvs          7 of 7 items passed, 3724 s
   PASS  placement    4 of 4 items passed, 4633 s
   PASS  electrical   13 of 13 items passed, 5068 s
   PASS  parasitics   3 of 3 items passed, 5072 s
   PASS  slack        36 of 36 items passed, 5081 s
   PASS  corners      11 of 11 items passed, 5081 s
   PASS  grid         7 of 7 items passed, 5160 s
   PASS  drc          3 of 3 items passed, 5506 s
   OPEN  mutants      1 of 2 items passed, 5788 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  exceptions   3 of 3 items passed, 9021 s
   PASS  constrained  19 of 19 items passed, 9023 s
   PASS  clocks       13 of 13 items passed, 9023 s
   PASS  sdc          24 of 24 items passed, 9023 s
   PASS  macros       11 of 11 items passed, 9091 s
   PASS  power        4 of 4 items passed, 9450 s
   PASS  ir           2 of 2 items passed, 9884 s
   PASS  routing      5 of 5 items passed, 10320 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        23 of 23 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dunedin_vxp_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The survivors are mutants 6, 7, 8, 22 and 27, and 18 of 20 mutants of the
control logic are caught. Mutant 27 forces the write flag of every access
in the modify stage (``final_write`` stuck at 1), and specification section
17.2 gives why no specified input shows it under the release 1.1 rule. The
rtl check's read took 12.7 to 13.7 minutes, well inside the 45 minutes of
``patience = 3``.

3 Figures before and after
==========================

The table below compares run O with release 1.0's whole run (run K, whose
figures runs L and M repeated). The record check of this run wrote 30
figures under the name dunedin_vxp_eco into ``runs/signoff.csv`` and left
release 1.0's rows as they were.

====================================  ================  ================
Figure                                Release 1.0       Release 1.1 (O)
====================================  ================  ================
setup, func SS / shift SS             +79.9 / +773.0    +79.9 / +773.0
hold, func FF / shift FF              +2.1 / +2.1       +2.1 / +2.1
hold, func TT / shift TT              +8.0 / +8.0       +8.0 / +7.7
slack, electrical                     36/36, 13/13      36/36, 13/13
IR drop VDD / VSS                     2.06% / 2.20%     2.06% / 2.20%
power on the workload                 169.4 mW          169.4 mW
wire length                           1,563,170 um      1,563,189 um
placed cells                          165,393           165,393
synthesized cells (files.synth)       136,028           135,591
coverage, lines / branches            98.7% / 96.8%     98.7% / 96.8%
mutants, all / control                26/30, 18/20      25/30, 18/20
drc (212 windows), routing            3/3, 5/5          3/3, 5/5
goals                                 3 of 3            23 of 23
frozen                                N/A               7 of 7
====================================  ================  ================

The layout carries release 1.0's cells with one gate exchanged, so its
timing, power and wiring barely move. The synthesized netlist that the
equivalence checks compare with is the patched RTL's own synthesis, whose
gate mapping differs from release 1.0's throughout (437 fewer cells, 52
fewer buffers), while its operators were built as release 1.0's. equiv and
rtl passed against it. The 15 line-rate goals of release 1.1 read 1000
words per 1000 cycles, with the lowest of every bench run also at 1000.

4 Own checks
============

The own checks that make ran next on the ECO's layout passed with release
1.0's figures.

.. code-block:: text

   clock_report PASS  SS   skew 73.0 ps, insertion 326.2 ps
   clock_report PASS  TT   skew 62.2 ps, insertion 249.3 ps
   clock_report PASS  FF   skew 59.6 ps, insertion 210.0 ps
   hold_share PASS  5.59 % of standard-cell area in 18771 cells (limit under 10 %)
   vt_share PASS  SLVT 5.7 % of 165393 cells (limit 25 %)
   utilization PASS  55.7 % over the L core, highest tile 58.4 % (limit 100 %)
   check_floorplan: all checks passed
   scan_trace PASS  16 chains, 41521 flops, as recorded
   scan_shift PASS  16 chains
   reset_check PASS  control outputs known in all 1000 cycles after reset (fab_ready 1, mac_valid 0)

5 Memory
========

The memory sampler gave the peaks below, in GB. The run held 49.9 GB with
swap at its peak, against 48.4 to 48.8 GB in runs K, L and M.

==================  ===========  ==========  ========
Process or group    Resident     Swapped     At
==================  ===========  ==========  ========
sign-off process    41.8         2.5         23:50
mutants (proofs)    18.6         0.0         22:53
rtl                 15.5         0.0         23:00
routing             9.8          0.0         00:16
timing              6.0          0.0         23:49
whole run           45.6         4.3         00:16
==================  ===========  ==========  ========

6 Not done and unchecked
========================

No release run (``--release``) of release 1.1 was made. With mutants open,
such a run can only end in SIGNOFF FAIL, since a release run allows nothing
open, and it takes about three hours. Release 1.1 is therefore not signed
off. Its only open item is the mutant score, 25 of 30 against 26, with the
pending row's reason and specification section 17.2.

The limits of release 1.0 listed in runs record r12 hold unchanged for
release 1.1: drc on 212 windows, LVS by tracing, the SRAM figures as
estimates, and 46 registers of the rtl check on random cycles.
