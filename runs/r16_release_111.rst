==============================================================================
r16: mutant 27 caught, and release 1.1.1 (runs P and Q)
==============================================================================

1 Miss
======

Run O (runs record r15) judged release 1.1 SIGNOFF OPEN, with mutants at 25
of 30 against the 26 required. The survivors were 6, 7, 8 and 22, as in
release 1.0, and 27, which sets the write flag of every access in the
modify stage of reorder (``final_write`` stuck at 1), so that an access
without a change writes its row back unchanged. Release 1.0's bench caught
it by the ingress rate of 4-word packets with half late copies. Under the
release 1.1 issue rule no issue falls 3 cycles after an access, so the
unneeded write-back, 5 cycles after the issue, can only delay by one cycle
an access that would issue exactly then, and every rate case stayed at
1000. Three kinds of rate test (late-copy mixes, receive context reads
mixed in, held slots) moved the rates by too little, or by an amount that
no requirement fixes.

2 The case
==========

Specification section 6.4 fixes the cycle in which each access issues: an
access is refused in a write-back cycle, in the cycle after an issue and, in
release 1.1, 3 cycles after another access, and a row is written back only
if the access changed it. Section 6.4 now also says in words what its table
and rules already gave, that no other rule holds an access back. The
release 1.1 bench (``eco/bench.patch`` of 6e4f2b2) checks this at the pins.
Test config, case ``read_after_late_copy``, sends a receive context read of
flow 71 0 to 24 cycles behind a 2-word late copy of flow 70, one read a pass
with an idle port between passes, and compares each response time with that
of a read on an idle port (21 cycles from the request's word to the
response word). The bench records the cycle of each request's word and
response word at the pins, and the cycle of the last data word.

The figures below are the cycles by which each read's response came later
than on an idle port, by the gap in cycles from the copy's last word to the
read's word. They come from the bench built by the simulator used for
``make lanes``, at seeds 1 to 4, which gave the same figures; the first
three passes give gap 1 and are shown once.

=====  ===========  ======================================================
Gap    Release 1.1  With mutant 27
=====  ===========  ======================================================
1-5    0            0
6      4            4 (the read waits behind the link)
7      3            3
8      2            2
9      1            1
10     0            0 (the link's issue plus 2)
11     1            1 (3 after the link, the release 1.1 rule)
12     0            0
13     0            1 (5 after the link: the unneeded write-back)
14-23  0            0
=====  ===========  ======================================================

The case fails unless the held reads count down by one cycle a gap to the
first read that is not held, the read one gap later is held exactly one
cycle, and no later read is held. It also fails when no read met the link
or when the reads stop within 5 gaps of the first read that is not held,
so a change of timing elsewhere cannot move the case out of reach unseen
(specification section 17.1). With mutant 27 built into a copy of the
RTL, the bench failed with "read 5 cycles after a late copy's link answered
1 cycle(s) later than on an idle port". On the release 1.1 RTL all twelve
tests passed.

Release 1.0's RTL lacks the 3-cycle rule. Built with the same bench, it
failed the case at gap 11 ("read 3 cycles after a late copy's link answered
0 cycle(s) later than on an idle port, not 1"), so the case belongs to the
release 1.1 bench only. The bench
patch adds the case, the cycle records and a watchdog of the case's own,
and changes no existing case.

3 Run P: function groups of the ECO
===================================

Run P ran sign-off's function groups of the ECO's configuration on the
working tree of 6e4f2b2 before the pending row was removed:
``signoff run signoff/dunedin_vxp_eco.toml --only
lock,design,bench,coverage,mutants -j 8``. It took 9 min 40 s.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        17 of 17 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 23 s
   FAIL  mutants      2 of 3 items passed, 578 s
           fail pending/*: nothing fails under the pending row dunedin_vxp_eco:mutants: remove the row

The two score items passed: 26 of 30 over all modules (86.7%, bar 85%) and
18 of 20 in control logic (90%, bar 70%). Mutant 27 was caught by test
config, and the survivors are 6, 7, 8 and 22 (and 94 and 95 in control
logic), as in release 1.0. Coverage stayed at 98.7% of lines and 96.8% of
branches. The pending item failed because the row had nothing left to
cover, and 6e4f2b2 removes it. ``make ci`` now runs the ECO's mutants as
well: a clean clone of 6e4f2b2 with an empty HOME gave "ci: 10 passed, 0
failed" in 32 min 18 s, with the ECO's mutants passed (2 of 2 items, 698 s),
while run Q's layout stages ran beside it.

4 Run Q: release run of release 1.1
===================================

Run Q is a clean clone of 6e4f2b2 built from an empty build folder with
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. make rebuilt release
1.0's routed database and views, applied the patches of ``eco/``, ran the
ECO and built release 1.1's views, each read back, then ran ``signoff run
signoff/dunedin_vxp_eco.toml -j 4 --release`` and the own checks on the
ECO's layout. Sign-off took 10,273 s. For its first 32 minutes the clean CI
run of section 3 shared the machine with the layout stages.

The netlists and routed DEFs are byte for byte those of run O (runs record
r15, same first 16 hex digits of the SHA-256). The ECO's GDS has the same
size, and its 1,680 differing bytes all lie in the time stamps of the
library and cell header records.

============================================  ================
File                                          SHA-256, first 16
============================================  ================
``build/synth/dunedin_vxp.v`` (release 1.0)   531148d2de8db9b6
``build/pnr/6_final.def`` (release 1.0)       598e886336ba35ad
``build/eco/synth/dunedin_vxp.v``             0f2b48b52613147b
``build/eco/pnr/6_final.def``                 d7acdaff37e7b05e
``build/eco/pnr/6_final.gds``                 779d08f8479caf9a
============================================  ================

The hand-off views of both layouts were read back as in run O: the
abstracts with 956 ports and the pins of the DEF, and 1,774 port arcs of
each Liberty view within 5 ps of the flat block (worst 0.92 ps at SS).

Sign-off at the release bars ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 58 s
   PASS  bench        17 of 17 items passed, 104 s
   PASS  structure    7 of 7 items passed, 136 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  frozen       7 of 7 items passed, 602 s
   PASS  equiv        6 of 6 items passed, 724 s
   PASS  grid         7 of 7 items passed, 831 s
   PASS  placement    4 of 4 items passed, 2124 s
   PASS  crossings    5 of 5 items passed, 2260 s
   PASS  lvs          7 of 7 items passed, 2359 s
   PASS  rtl          7 of 7 items passed, 2462 s
   PASS  gatesim      24 of 24 items passed, 2984 s
   PASS  power        4 of 4 items passed, 4931 s
   PASS  macros       11 of 11 items passed, 5219 s
   PASS  ir           2 of 2 items passed, 5702 s
   PASS  drc          3 of 3 items passed, 5747 s
   PASS  mutants      2 of 2 items passed, 5898 s
   PASS  electrical   13 of 13 items passed, 6101 s
   PASS  parasitics   3 of 3 items passed, 6104 s
   PASS  slack        36 of 36 items passed, 6113 s
   PASS  corners      11 of 11 items passed, 6113 s
   PASS  exceptions   3 of 3 items passed, 9719 s
   PASS  constrained  19 of 19 items passed, 9720 s
   PASS  clocks       13 of 13 items passed, 9720 s
   PASS  sdc          24 of 24 items passed, 9721 s
   PASS  routing      5 of 5 items passed, 10273 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        23 of 23 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS dunedin_vxp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Mutants: 26 of 30 (86.7%, bar 85%) and 18 of 20 in control logic, with
survivors 6, 7, 8 and 22 as in release 1.0. The record check found each of
the 30 figures that run O recorded under dunedin_vxp_eco equal to run Q's.
The gate-level bench, which runs the twelve tests on the netlists, passed
24 of 24 with the new case. The rtl check's read took 13.2 to 14.2 minutes
(memory sampler, once a minute), within the 45 minutes that patience 3
gives it.

5 Figures
=========

Every figure of run Q equals run O's (runs record r15, section 3) except
the mutant score. Those of the table below come from run Q.

====================================  ================  ================
Figure                                Release 1.0       Release 1.1.1 (Q)
====================================  ================  ================
setup, func SS / shift SS             +79.9 / +773.0    +79.9 / +773.0
hold, func FF / shift FF              +2.1 / +2.1       +2.1 / +2.1
hold, func TT / shift TT              +8.0 / +8.0       +8.0 / +7.7
slack, electrical                     36/36, 13/13      36/36, 13/13
IR drop VDD / VSS                     2.06% / 2.20%     2.06% / 2.20%
power on the workload                 169.4 mW          169.4 mW
synthesized cells (files.synth)       136,028           135,591
coverage, lines / branches            98.7% / 96.8%     98.7% / 96.8%
mutants, all / control                26/30, 18/20      26/30, 18/20
drc (212 windows), routing            3/3, 5/5          3/3, 5/5
goals                                 3 of 3            23 of 23
frozen                                N/A               7 of 7
====================================  ================  ================

The [frozen] figures are those of runs N and O: 1 cell added, 1 removed
(the AND3 ``_197069_``), none resized or moved, and 5 nets routed again,
against bounds of 2, 2, 2, 0 and 10. Ports, pins, pin order, outline,
placement and clock tree show 0 changes.

6 Own checks
============

The own checks that make ran next on the ECO's layout passed with the
figures of runs O and K. ``make signoff`` took 217 minutes in all.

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

7 Memory
========

The memory sampler gave the peaks below, in GB. The sampler filed every
process of the run under one group this time, so only the sign-off process
and the whole run are told apart. The run held 49.7 GB with swap at its
peak, against 49.9 GB in run O.

==================  ===========  ==========  ========
Process or group    Resident     Swapped     At
==================  ===========  ==========  ========
sign-off process    43.7         2.7         04:05
whole run           44.3         5.4         06:14
==================  ===========  ==========  ========

8 Not done and unchecked
========================

The case rests on section 6.4's statement that no other rule holds an
access back. That statement was added with the case; it describes the
issue gate of the RTL (one term each for clearing, a write-back, an issue
one cycle before and, in release 1.1, an access 3 cycles before), which
was read, not proved. The case times one kind of access, a receive context
read behind a late copy's link; other pairs of accesses are timed by no
test.

Survivors 6, 7, 8 and 22 are argued in specification section 17.2, not
proved. The limits of release 1.0 listed in runs record r12 hold for
release 1.1.1: drc on 212 windows, LVS by tracing, the SRAM figures as
estimates, and 46 registers of the rtl check on random cycles.

Tag ``v1.1`` stays on 18029b6, the release 1.1 that was not signed off.
Release 1.1.1 is tagged ``v1.1.1`` on 6e4f2b2, the commit that run Q
rebuilt.
