===============================================================================
r19: release 1.1.2, six RTL repairs and the hand-off extraction (runs Y1 to Y3)
===============================================================================

1 What was built
================

Release 1.1.2 is release 1.1.1 with six faults of its RTL repaired and its
hand-off views taken from the extraction that sign-off uses. Release 1.1's
patches (``eco/rtl.patch``, ``eco/bench.patch``) were merged into ``rtl/``
and ``tb/`` (934afbe), the repairs went into ``rtl/`` directly, and the block
was laid out anew by the whole flow from synthesis, since the repairs add
about 1,700 flops across four units, more than a functional ECO on the
routed database can place with every other cell held. The commands are

::

   make THREADS=8 final handoff
   make THREADS=8 signoff SIGNOFF_FLAGS=--record

``make signoff`` ends with the own checks. The ECO scripts of release 1.1
(``eco/``, ``tools/eco.mk``, ``signoff/dunedin_vxp_eco.toml``) left the
build and CI and run at tag ``v1.1.1``.

=====  ======================================  ==============================
Run    What                                    Outcome
=====  ======================================  ==============================
Y1     release 1.1.1's RTL (934afbe) through   sign-off slack and electrical
       the whole flow, with the ECO and the    passed: setup +55.8 ps, hold
       hand-off views on OpenROAD's            +5.1 ps; hand-off views read
       extraction                              back
Y2     the repairs of items 1 and 3 to 6       superseded by run Y3 before
       without the trim loop                   its sign-off run ended
Y3     all repairs, the layout of release      whole sign-off with --record,
       1.1.2                                   section 5
=====  ======================================  ==============================

2 Repairs and their bench cases
===============================

Each repair has a case in the project's bench that fails on release 1.1.1's
RTL and passes on the repaired RTL. Sign-off's bench is limited to twelve
runs, so five runs go on with a second test from power-up (``+then``,
specification section 17). The table gives each fault, its repair and the
line that its case printed on release 1.1.1's RTL (sign-off bench of
0015fda, before the repairs were merged).

====  ===========================  =============================  ==============================================
Item  Fault                        Repair                         Case, release 1.1.1's result
====  ===========================  =============================  ==============================================
1     a head with a gap left       the wait is timed on steady    gap_wait: "packet 137 (flow 0 seq 4002, 96
      before its 500 ns when a     time, a count that no capture  bytes) left at 8727.3 ns, earlier than
      capture moved local time     loads (specification 7.1 to    9077.1 ns"
                                   7.3)
2     the local-time trim was      the load error is divided by   make ptp-time: 9 of 14 cases fail (0.1 s:
      unstable above about 30 ms   the cycles since the previous  +1.3, -5.7, +34.3, -193.7 ns; 1 s: +7.3,
                                   load, gain 1 at every          -461.7 ns; 10 ms at 100 ppm: +916 ns falling
                                   interval (section 7.1)         42 ns a capture)
3     a write of 0x007 tore a      the TCI is sampled with the    hdr_writes: "11 packets left with a header
      header (old tag bit, new     tag bit at the release         that mixes two writes"
      TCI)                         decision
4     row bursts at 4 words lost   a link queue of 24 entries,    row_phases: "4 words at 0 ns (996 over 30
      input cycles to the link     one a slot, which never holds  groups)"
      queue's hold                 the fabric back (6.4, 15.2)
5     the drop counter was not     each check's result kept to    drop_order: "83 of 142 frames were not
      the first failing check's    the packet's end, then one     counted as their first failing check"
                                   priority encode (interface
                                   3.2)
6     0x01E counted a head that a  counted at the confirmed       flush_count: "0x01E did not follow the
      flush freed                  release                        packets sent in 14 of 15 flushes"
====  ===========================  =============================  ==============================================

On the repaired RTL (09256d4) sign-off's function groups passed: design 14
of 14 items, bench 17 of 17 (all twelve runs, the five second tests among
them), coverage 3 of 3. ``make ptp-time`` passed all 14 cases in 337 s at
5 threads, with the worst error from the fourth capture on at 1.3 ns (0.1 s,
exact clocks) and the trim taking 100 ppm out at the first capture that
measured it:

.. code-block:: text

   ptp_time 100ms_fast  25000000 ptp_clk +100 ppm  before captures 3-6: +10001.3 +0.3 +0.3 +0.3 ns  worst from 4: 0.8 ns, media 0.8 ns  pass  (62 s)
   ptp_time 1s         250000000 ptp_clk    0 ppm  before captures 3-4: +7.3 +0.3 ns  worst from 4: 0.3 ns, media 0.9 ns  pass  (330 s)
   ptp_time 1s_fast    250000000 ptp_clk +100 ppm  before captures 3-4: +100007.3 +0.3 ns  worst from 4: 0.8 ns, media 0.8 ns  pass  (323 s)
   PTP_TIME PASS 14 cases in 337 s

Items 1 and 4 were measured beyond the bench by the designers' own
harnesses, which are not committed. Item 1, case A: heads with a gap left
151 to 171 ns after their last word before, 527 to 536 ns after; case B:
12 late drops at each step of +5 us, -5 us and -300 us before, none after.
Item 4, words in per 1000 cycles over 30 groups of eight 4-word packets at
29 ns, by the due time of group 0 after its last word: at 0 ns 996.9 before
and 1000 after, at 12 ns 992.8 and 1000, at 15 ns 992.8 and 990.7, at
30 ns 978.6 and 974.6. At 15 and 30 ns the groups fall due more than one
group time (28.4 ns) after their last word, the buffer then holds more than
the 20 slots above the reserve, and fab_ready falls with 4 slots free, as
specification section 15.3 requires. Test row_phases therefore measures the
rate over the groups taken in before 20 packets are held, and asserts that
fab_ready is low only while 20 or more are held.

3 Hand-off extraction
=====================

The router's extraction and OpenROAD's, with the same rules file, were
compared on run Y1's final layout by ``scripts/spef_compare.py``:

.. code-block:: text

   nets          168555 hand-off, 168525 sign-off, 168525 common (100.00%)
   capacitance   269.339 pF hand-off, 248.483 pF sign-off (+8.393%)
   per net       median +19.565%, worst +219.73%
   spef_compare FAIL: total capacitance +8.393% beyond 0.5%; median per net +19.565% beyond 0.5%

The router's extraction, from which the views of releases 1.0 to 1.1.1 were
written, is 8.4% higher in all. The ECO now repairs on OpenROAD's
extraction of the balanced layout, and the hand-off SPEF and Liberty views
are written from OpenROAD's extraction of the final layout
(``flow/extract_rc.tcl``, ``flow/handoff.tcl``). On run Y1 the ECO found
hold at -7.29 ps on that extraction and left +5.08 ps, and sign-off's slack
group then read +5.07 ps, where release 1.1.1's ECO on the router's
extraction had left sign-off 2.1 ps.

4 Run Y3 layout
===============

Synthesis of the repaired RTL gave 142,358 instances and 43,242 flops
(release 1.1.1: 135,696 and 41,521), met 888.9 ps by its layout estimate
with 3 ps to spare, and placement filled 41% of the core by the router's
count. Routing ended with no violation. The figures of the later stages
are listed below.

=======================================  ===============  ===============
Stage figure                             Run Y1 (1.1.1)   Run Y3 (1.1.2)
=======================================  ===============  ===============
nets extracted at the final layout       168,729          177,678
clock spread after balance, SS           60.4 ps          71.3 ps
ECO hold before repair, SS and FF        -7.29 ps         -17.42 ps
ECO nets routed again                    242              252
ECO setup and hold after repair          +54.50, +5.08    +73.34, +5.07
=======================================  ===============  ===============

The routed DEF of run Y3 has the SHA-256 prefix 70c3bf63fece301c and the
synthesized netlist 3b295d616a47f4c2.

5 Whole sign-off of run Y3
==========================

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` on run Y3 (09256d4) took
8,670 s in sign-off and ended in SIGNOFF FAIL: 27 groups passed, 6 had
nothing to judge, and mutants failed. The record check wrote run Y3's 30
figures to ``runs/signoff.csv``.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2992 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  slack        36 of 36 items passed, 4013 s
   PASS  drc          3 of 3 items passed, 8670 s
   SIGNOFF FAIL dunedin_vxp (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ==================  ==================
Figure                        Release 1.1.1 (Q)   Release 1.1.2 (Y3)
============================  ==================  ==================
setup, func SS                +79.9 ps            +73.3 ps
setup, shift SS               +773.0 ps           +759.1 ps
hold, worst (FF)              +2.1 ps             +5.0 ps
IR drop, worst rail           2.20%               2.21%
power on the workload         169.4 mW            173.2 mW
synthesized cells             135,591             142,346
placed cells                  165,393             173,289
mutants, all / control        26/30, 18/20        24/30, 16/20
============================  ==================  ==================

The mutant draw moved with the new logic. Besides the four survivors of
release 1.1.1 (6, 7, 8 and the loaded-fraction mutant, now 23), mutant 22
(the reset value of flow 46's due valid bit) and mutant 30 (the wait-flag
compare of flow 110) survived. Three attempts followed. A case of heads
whose gap is never filled, on all 256 flows, catches mutant 30 (added to
test gap_wait). A top-level case with captures 50 us apart and PTP time
200 ppm off (test trim) catches control mutant 101 but not mutant 23, which
loads local time 4 fs off and left local_ns unchanged in all 194,215
cycles of the case. Mutant 22 sets flow 46's entry valid after a core_clk
reset, and its pick reaches a context that the clear has emptied, before
fab_ready rises. A partial run on the later bench (``--only
bench,coverage,mutants``) reached 25 of 30 and 17 of 20. The miss stands
in ``signoff/pending`` with the survivors argued in specification section
17.2.

6 Own checks and hand-off
=========================

The own checks that ``make signoff`` ran on run Y3 passed: skew 73.8, 62.9
and 58.5 ps and insertion 339.9, 262.1 and 219.3 ps at SS, TT and FF over
43,134 sinks, hold cells 5.74% of cell area, SLVT 3.3% of 173,289 cells,
57.3% over the L, the floorplan check, scan shift through 16 chains of 2,702
and 2,703 flops, and the four-state reset check. The hand-off views read
back with 956 LEF ports and 1,774 Liberty arcs within 5 ps of the flat
block at each corner, the worst 4.82 ps at mac_ready (TT setup). ``make
handoff-parasitics`` found each hand-off SPEF equal to sign-off's
parasitics of run Y3 (177,377 nets, +0.000%), and ``make
handoff-parasitics-bad`` refused the router's own extraction (+8.462% in
all, +19.394% median a net).

7 Run Y4: the pick's rotating priority and mutant 22
====================================================

Mutant 22 leaves flow 46's due entry valid over a core_clk reset. Traces of
the block's outputs, taken with and without it in the sign-off bench's
netlist of the mutants (all flops starting at 1, as sign-off starts them),
were equal in test core_reset. Probes in a copy of the RTL showed where it
acts: the stale entry is picked 5 cycles after the reset and its release
access issues in cycle 256, as the context clear ends, 4 cycles before
fab_ready rises, and is discarded. The pick moves the pick's pointer to
lane 7, so the first row whose flows fall due together after the reset
leaves from lane 7 instead of lane 0. No earlier case made a row due
together as the first picks after a reset: in test one_row the bursts are
due as they link, and are picked in their order of arrival.

Test one_row (0fa629a) now begins with three groups given one release time
each by their release contexts: every flow of row 0, then flow 2 alone, then
the row again. Each must leave in the order of the rotating priority that
specification section 7.3 states.

=============================  ==============================================
Run                            Result
=============================  ==============================================
RTL, 8 lanes                   BENCH PASS
RTL, 4 lanes (make lanes)      BENCH PASS
mutant 22, RTL copy            "pick rotation, group 0: packet 0 of row 0 is
                               of flow 7, and the rotating priority from lane
                               0 picks lane 0"
mutant 22, sign-off's netlist  the same line
speed grade's RTL at 0.8 ns    bench 17 of 17 items passed
=============================  ==============================================

Run Y4 is ``signoff run signoff/dunedin_vxp.toml --only
lock,design,bench,coverage,mutants -j 6`` on 0fa629a: lock, design, bench
(17 of 17 items), coverage and mutants passed, with 26 of 30 caught over all
modules (86.7%, bar 85%) and 17 of 20 in control logic (85%, bar 70%) in
813 s. Mutant 22 was caught by test one_row, and the survivors are 6, 7, 8
and 23 (94, 95 and 102 in control logic). The row of ``signoff/pending`` was
removed, and the list is empty.

8 Run Y5: release run from a clean clone
========================================

Run Y5 is a clean clone of main, built from an empty build folder outside
the working tree, with an empty HOME. ``make THREADS=8 final handoff`` on
d0ab163 rebuilt synthesis through the GDS and the hand-off views with their
read-back in 19 min 45 s. Its synthesized netlist (3b295d616a47f4c2) and
routed DEF (70c3bf63fece301c) are byte for byte those of run Y3, so every
layout figure of run Y3 holds for run Y5. The clone was then brought to
0fa629a (bench, specification and the emptied pending list only, nothing
that the layout stages read), and ``make THREADS=8 signoff
SIGNOFF_FLAGS=--release`` rebuilt nothing, ran ``signoff run
signoff/dunedin_vxp.toml -j 4 --release`` and the own checks. Sign-off took
8,762 s, and the whole make 157 min 57 s. In its first minutes the speed
grade's bench ran beside it on 2 cores, and later ``make model`` on 2 cores
for about 6 minutes, both within its first hour.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 931 s
   PASS  gatesim      24 of 24 items passed, 2313 s
   PASS  lvs          7 of 7 items passed, 3388 s
   PASS  slack        36 of 36 items passed, 4241 s
   PASS  mutants      2 of 2 items passed, 5114 s
   PASS  drc          3 of 3 items passed, 5147 s
   PASS  ir           2 of 2 items passed, 7951 s
   PASS  routing      5 of 5 items passed, 8762 s
   PASS  goals        18 of 18 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS dunedin_vxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals run Y3's in ``runs/signoff.csv``: setup +73.3
ps (func SS), hold +5.0 ps (FF), 173.2 mW, IR drop 2.21% (15.5 mV), cell
area 28,310.5 um2, 1,583,937 um of wire. Mutants reached 26 of 30 (86.7%)
and 17 of 20 in control logic (85%), coverage 98.8% of lines and 97.0% of
branches. The own checks passed with run Y3's figures: skew 73.8 ps and
insertion 339.9 ps at SS, hold cells 5.74% of cell area in 20,269 cells,
SLVT 3.3% of 173,289 cells, 57.3% over the L (highest tile 59.0%), the
floorplan check, scan shift through 16 chains of 2,702 and 2,703 flops, and
the four-state reset check. The hand-off views read back with 1,774 Liberty
arcs within 5 ps of the flat block at each corner, and ``make
handoff-parasitics`` on the clone found each hand-off SPEF equal to
sign-off's parasitics of run Y5 (177,377 nets, +0.000%).

Run Y3's whole run with --record and run Y5's release run judge the same
layout: --record and --release cannot be given to one run, and a release
run compares its figures with the record. Release 1.1.2 is commit 0fa629a
and tag v1.1.2.

Run Y3's whole run failed only in mutants, on the bench of its day. On the
final bench, ``signoff run signoff/dunedin_vxp.toml --only
bench,coverage,mutants --record -j 4`` (at 7910acc, after run Y5) passed
bench, coverage and mutants (26 of 30, 17 of 20) in 1,200 s and wrote its
17 bench figures to ``runs/signoff.csv``, where they are unchanged (1000
each). No whole run with --record was made on the final bench; it would
take about 2.5 hours more.

9 make model
============

The state count of the spacing trace (specification section 6.7) followed
the two verifier threads' interleaving: six runs of that verifier at two
threads found the failing state after 168, 242, 300, 300, 310 and 414
states, against 122 in the specification and 219 in an earlier run. With
one thread the verifier explores in breadth-first order, and three runs
gave the same 1,025 states and the same trace, the shortest: a flush issues,
a link arrives two cycles later and issues 3 cycles after the flush. 90668cf
builds the spacing verifier with one thread. The run of ``make model`` on
that rule, beside run Y5's sign-off, gave:

=====================  ==========  ======  ======================
Verifier               States      Time    Result
=====================  ==========  ======  ======================
reorder_messages       4,367,581   139 s   no error
rmw_pipeline           1,844,951   111 s   no error
rmw_pipeline_1_1       1,519,998   91 s    no error
rmw_pipeline_spacing   1,025       0 s     spacing check fails
=====================  ==========  ======  ======================

10 Not run or open
==================

- The speed grade was not laid out on the repaired RTL; its lock, design,
  bench and coverage passed on it at 0.8 ns.
- mac_ready's Liberty arcs differ from the flat block by up to 4.82 ps,
  near the 5 ps tolerance, against 0.92 ps on the router's extraction in
  release 1.0. The cause was not traced.
- The flow's own timing reports before the ECO still read the router's
  extraction.
- A frame whose datagram is too short for an RTP header has its RTP
  version checked on bytes past the IPv4 total length, so it can count
  0x013 where a length drop might be expected. The stated order allows
  this, and no case sends such a frame.
