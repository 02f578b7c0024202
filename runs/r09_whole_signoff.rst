==============================================================================
r09: frozen outline (run K) and the whole sign-off run
==============================================================================

1 Outline
=========

Until run J the floorplan sized the L from the cell area of the netlist it
was given, at 52% utilization, so a change of synthesis after the RTL freeze
would have moved the outline. The floorplan now holds the frozen L of
specification section 16 as constants (2c59aa8): a 456.84 x 228.42 um box
with its elbow at (228.42, 114.21). The floorplan check compares the die
with that polygon corner by corner, and its bad case must now show the
outline failure.

.. code-block:: text

   outline        FAIL  6 corners, 200.88 x 100.44 um (frozen L 456.84 x 228.42 um, elbow 228.42, 114.21)
   outline        pass  6 corners, 456.84 x 228.42 um (frozen L 456.84 x 228.42 um, elbow 228.42, 114.21)

Run K is ``make final`` from the committed flow of 2c59aa8 on the frozen
RTL (9709c13), with eight threads. It took 8.5 minutes. Its floorplan DEF
and its routed DEF are byte for byte those of run J, so the die, the
placement, the routing and every timing figure are unchanged. The own
checks of run K gave run J's figures exactly.

==================================  ======================  ===========
Check (make own-checks)             Run K (= run J)         Limit
==================================  ======================  ===========
core_clk skew, SS / TT / FF         73.0 / 62.2 / 59.6      80 ps
core_clk insertion, SS / TT / FF    326.2 / 249.3 / 210.0   350 ps
hold and delay cells                5.59%                   under 10%
SLVT share                          5.7% of 165,393         25%
utilization over the L              55.7%, tile 58.4%       -
floorplan, scan shift, reset        pass                    -
==================================  ======================  ===========

2 Memory
========

The whole run of run J was stopped by the out-of-memory killer in its DRC
step, when sign-off's own process held 39 GB beside a 10 GB timing process
on this 47 GB machine with no swap. For run K a 40 GB swap file was added
on the build disk, outside the checkout, which gives 87 GB of memory and
swap together. ``scripts/memory_sample.py`` sampled the run's process tree
once a minute. It assigns a tool's process to the group folder that its
command line or working folder names, and shows sign-off's own process on a
row of its own. The peak of each is given below, in GB.

==================  ===========  ==========  ========
Process or group    Resident     Swapped     At
==================  ===========  ==========  ========
sign-off process    37.7         4.7         05:30
mutants (proofs)    17.6         0.0         04:57
rtl                 16.3         0.0         05:00
routing             9.7          0.0         07:38
timing              6.0          0.0         05:45
gatesim             5.7          0.0         05:03
activity            4.7          0.0         05:09
power               4.0          0.0         05:52
ir                  3.6          0.0         06:32
grid                2.7          0.0         06:11
crossings           2.0          0.0         06:09
drc                 1.7          0.0         05:30
parasitics          1.0          0.0         05:17
whole run           44.1         4.4         07:38
==================  ===========  ==========  ========

The whole run's peak, 48.5 GB resident and swapped, came in the routing
group, whose tile checks ran beside sign-off's own process. Swap in use
peaked at 6.5 GB, and the memory still available fell to 0.06 GB at 05:12,
so the run would not have finished without swap. At four jobs a whole run
needs about 49 GB of memory and swap together. ``make
signoff`` runs at four jobs and refuses to start where memory and swap come
to less than 64 GB, which leaves a third in hand.

3 Tests
=======

The bench of e32d77a counts, at the pins, the passes in which each race
check reaches its case, and fails at 0: 6 of 6 flush passes raced a due
head, and 32 heads held a due entry when core_rst_n fell. ``+race_shift_ns``
moves both stimuli out of their windows, and both tests then failed as
below.

.. code-block:: text

   bench +test=config +race_shift_ns=-300          no flush met a due head within 15.0 ns
   bench +test=core_reset +seed=7 +race_shift_ns=1000
                                                   no waiting head held a due entry at a core reset

test=one_row now takes the lane count. At 4 lanes it sends flows 0 to 3,
one due-table row, and fails unless exactly those flows leave in each
burst. A copy that sent flows 4 to 7 at 4 lanes failed with "flow 4 left in
a burst of row 0 at 4 lanes".

The survivors of the default draw stayed at 6, 7, 8, 22 and 27. Mutant 7
turns the younger write-queue entry's valid bit to 1 where the input's
bank grant is decided. A scratch probe of all twelve bench runs counted no
load of that entry, against up to 3,345 loads of the older one. Reads start
packets at least two cycles apart, and each stream moves to the next bank
when it advances, so a queued write always finds its bank free on the next
cycle and the younger entry is never loaded under a specified input. No
directed run can therefore count a load of it, and the test that the plan
asked for was not added. Specification section 17.2 gives the argument for
each survivor.

4 Whole sign-off run
====================

``signoff run signoff/dunedin_vxp.toml -j 4 --record`` judged run K with the
bench of e32d77a, in build/signoff/dunedin_vxp. Nothing else ran beside it
but the writing of scripts and documents, with one session of the router at
a time and under 8 GB. The groups and their times are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 92 s
   PASS  bench        17 of 17 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  placement    4 of 4 items passed, 1522 s
   PASS  gatesim      24 of 24 items passed, 1952 s
   PASS  rtl          7 of 7 items passed, 1978 s
   PASS  lvs          7 of 7 items passed, 2310 s
   PASS  power        4 of 4 items passed, 3566 s
   PASS  crossings    5 of 5 items passed, 4589 s
   PASS  grid         7 of 7 items passed, 4682 s
   PASS  drc          3 of 3 items passed, 4927 s
   OPEN  mutants      1 of 2 items passed, 5017 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  electrical   13 of 13 items passed, 5881 s
   PASS  parasitics   3 of 3 items passed, 5883 s
   PASS  slack        36 of 36 items passed, 5892 s
   PASS  corners      11 of 11 items passed, 5892 s
   PASS  ir           2 of 2 items passed, 6073 s
   PASS  macros       11 of 11 items passed, 6073 s
   PASS  exceptions   3 of 3 items passed, 9411 s
   PASS  constrained  19 of 19 items passed, 9413 s
   PASS  clocks       13 of 13 items passed, 9413 s
   PASS  sdc          24 of 24 items passed, 9414 s
   PASS  routing      5 of 5 items passed, 9983 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dunedin_vxp (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 9,983 s (2 h 46 min) and ended in SIGNOFF OPEN: 27 groups
passed, 6 had nothing to judge, and mutants failed under its pending row
(25 of 30 against 26). It is the first run to give the verdict of every
group of the block together, so the pending row signoff_whole_run was
removed. Against the runs of run J, every group that had passed there
passed again with the same figures, and drc, routing, goals and mutants,
which run J judged only in runs of their own, now passed or stood open in
the same run.

The worst slack of each mode and corner is given below, in ps, as sign-off
gave it. Every figure equals run J's.

=====  ===============  ===============  ===============
Mode   SS setup / hold  TT setup / hold  FF setup / hold
=====  ===============  ===============  ===============
func   +79.9 / +10.8    +202.9 / +8.0    +252.8 / +2.1
shift  +773.0 / +10.8   +801.4 / +8.0    +818.5 / +2.1
=====  ===============  ===============  ===============

The ir group gave 2.06% on VDD and 2.20% on VSS with 169 mW on the
workload (record r11), drc judged 212 of the die's 1,058 windows, and the
rtl check rests 46 of 126,521 compare points (the parser's UDP checksum
stage) on 20,000 random cycles rather than a proof. ``runs/signoff.csv``
holds the figures that this run recorded.

5 Open and unchecked
====================

Mutants stand at 25 of 30 against the bar of 26 and remain in the pending
list with the argument for each survivor. The drc group judged 212 of the
die's 1,058 windows, and a second draw in section 6 another 212. LVS is by
tracing only, since the kit has no LVS deck, and the SRAMs have typical
timing and assumed power only, so the paths and the IR figures that rest on
them are estimates. The rtl check is not a full proof (46 compare points on
random cycles). Antenna rules do not exist in the kit and were not judged.

6 Second draw
=============

drc and mutants were run once more with another draw, as a review
(``signoff run signoff/dunedin_vxp.toml --only drc,mutants --seed 1 -j 8``,
build/signoff/K-seed1). drc judged 212 other windows of the die and passed 3
of 3, with no rule failed beyond the 14 that stock blocks also break.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1739 s
           note: 177095 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 1685 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (4 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Nine mutants survived that draw: 0, 2, 9, 12, 23, 33 and 34 over all
modules, and 92 and 106 in control logic. The bench of 6ac80bc adds cases
for six of them, written from the specification and checked at the pins:
plain templates before VLAN traffic with bit 19 of the SSRC clear (34),
two malformed requests and the length-drop counter (12), the offsets of all
256 flows across a core reset (23), template and offset accesses mixed into
heavy traffic (2), release-context writes swept against a waiting head's
notification (9), and a per-packet flow with four packets waiting behind
lost ones (92). Each was seen to fail on its mutant's netlist. The other
three (0, 33, 106) change no output under a specified input, as
specification section 17.3 gives. The same draw then passed, and the
default draw kept its score with the new bench.

.. code-block:: text

   seed 1 (build/signoff/K-seed1b)
   PASS  mutants      2 of 2 items passed, 780 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   default draw (build/signoff/K-bench5)
   PASS  bench        17 of 17 items passed, 62 s
   PASS  coverage     3 of 3 items passed, 64 s
   OPEN  mutants      1 of 2 items passed, 677 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The new bench raised line coverage from 98.6 to 98.7% and branch coverage
from 96.4 to 96.8%, and ``make lanes`` passed at 4 and 8 lanes with it. The
kill of mutant 2 depends on the traffic lining up to the cycle. It held at
the bench's seed and at six others, but a timing change elsewhere could
move it. These runs are a review, not sign-off: the whole run judged the
bench of e32d77a.
