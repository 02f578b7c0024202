==============================================================================
r14: release 1.1 ECO, the issue rule (run N)
==============================================================================

1 Cause
=======

Release 1.0 misses line rate with 4-word packets over eight flows when 10 to
30% of them are late copies. A link that waits for its last word in the
buffer's write queue, and then issues in the free write-back cycle of an
access that wrote nothing, stands 3 cycles behind that access. From then on
every write-back falls on the next issue cycle, and the receive-context port
serves one access every 3 cycles until the pattern breaks (specification
section 15.2). The RTL and layout of release 1.0 are frozen, so release 1.1
fixes the miss by a functional ECO on release 1.0's routed database.

2 Rule
======

Three issue rules were simulated on copies of the RTL, with 4-word packets
at seeds 1 to 10 and test one_row at 8 release lanes. The table below gives
the term each adds to the issue gate and the figures that decided between
them, in words per 1000 cycles.

==========================  ============================  =====  ==========  =======
Rule                        Added term                    Flops  4 words     one_row
==========================  ============================  =====  ==========  =======
release 1.0                 none                          0      948-1000    1000
one parity                  ``issue_phase``               1      1000        986
3 cycles after any access   ``!stage_valid[3]``           0      1000        1000
==========================  ============================  =====  ==========  =======

The parity rule delays a request that reaches an idle port in the wrong
parity, which costs each 9-word burst of one_row a cycle. A rule that
refuses the issue only behind an access that will write back would need the
decoded row of stage 4 in front of the issue gate, a long new path at
1.125 GHz. The third rule refuses the issue 3 cycles after every access, so
two accesses are never 3 cycles apart and a request at an idle port still
issues at once. It is ``eco/rtl.patch``, one term on a gate fed by stage
registers. A reading of the patch by a reviewer who had no part in it found
no case of wrong data, loss or deadlock (review rows D1 to D5).

3 Rates before and after
========================

The rates below come from the release 1.1 bench on both RTLs, at seed 1,
with the top at 8 release lanes, in words per 1000 cycles. Seeds 2 to 5 of
the sweep gave the same verdicts. Release 1.1's figures are sign-off's bench
figures of run N (bench group of build/signoff/N-early), and ``make
eco-late-copies``, ``make eco-row-bursts`` and ``make eco-lanes`` on run N
gave the same.

==========================  ===========  ===========
Case                        Release 1.0  Release 1.1
==========================  ===========  ===========
4 words, 0% late copies     1000         1000
4 words, 10% late copies    959          1000
4 words, 20% late copies    978          1000
4 words, 30% late copies    989          1000
4 words, 50% late copies    998          1000
8 words, 0 to 50%           1000         1000
27 words, 0 to 50%          1000         1000
row bursts, 4 and 6 words   1000         1000
row bursts, 5 words         952-990      1000
one_row, 4 and 8 lanes      1000         1000
workload, in and out        1000         1000
==========================  ===========  ===========

A released packet's first word still leaves at most 9 cycles after its
release decision, as before (worst 9 cycles over 4,514 packets of the twelve
tests, read in a probed copy of the RTL).

4 The ECO
=========

``make eco-layout`` applies both patches to copies under build/eco,
synthesizes the patched RTL and takes it into a copy of release 1.0's
``6_final.odb``. Synthesis builds each operator as the release run did,
from that run's record of choices, because a trial patch synthesized
without it came out with other multipliers in ``u_release_time``, which the
router then partly rebuilt. The target netlist carries release 1.0's scan
chains, every standing cell is locked, and the router replaces only the
logic whose function changed. It placed, routed and repaired as below.

.. code-block:: text

   Note: [FLOW-063] 153 of 153 operators are built as the file of -like tells
   ECO slack release  func_SS   setup    76.40 ps  hold    9.24 ps
   ECO slack release  func_FF   setup   253.48 ps  hold    5.13 ps
   ECO cells netlist: added 1 removed 1 resized 0 moved 0
   ECO nets routed again: 5
   ECO DRC markers: 0
   ECO wiring faults: 0
   ECO slack netlist  func_SS   setup    76.40 ps  hold    9.24 ps
   ECO slack netlist  func_FF   setup   253.48 ps  hold    5.13 ps
   ECO worst slack and limit misses before: setup 76.40 hold 5.13 limits 0
   ECO nets routed again: 0

The AND3 that formed the old issue gate (``_197069_``) is removed and an
AND4 takes its place. No flop was added, so no scan chain changed. No setup,
hold or electrical repair was needed, since the router's slack in both
modes at SS and FF equals release 1.0's. The whole of ``make eco-layout``,
both syntheses included, took 6 min 27 s at 4 threads.

Sign-off's frozen check compared the ECO's final DEF with release 1.0's and
passed 7 of 7 items, with the figures below against the ECO's goals.

=================  =====  =====
Figure             Run N  Bound
=================  =====  =====
cells_added        1      2
cells_removed      1      2
cells_resized      0      2
cells_moved        0      0
nets_rerouted      5      10
=================  =====  =====

Ports, pins, pin order, outline, placement and clock tree are kept, with
the removed AND3 as the one exception of placement.

5 Checks of the ECO layout
==========================

Sign-off's ECO configuration judged run N in three partial runs, each with
its own output folder. The table below gives their groups and verdicts.

=================  ====================================================  ===================
Run                Groups                                                Result
=================  ====================================================  ===================
N-early            lock, design, bench, frozen, goals                    all passed but one
                                                                         goal (die area)
N-slack            slack, electrical                                     36 of 36, 13 of 13
N-groups           size, design, structure, bench, coverage, placement,  12 groups passed,
                   equiv, frozen, crossings, grid, lvs, macros           then cut off
=================  ====================================================  ===================

In N-early the bench passed 17 of 17 items, the frozen check 7 of 7 with the
figures of section 4, and 22 of 23 goals. The die-area goal needs the
placement group, which that run left out, and it passed in N-groups. The
line-rate goals all read 1000 words per 1000 cycles. In N-slack the worst
setup slack was +79.9 ps (func, SS) and the worst hold slack +2.1 ps (FF,
both modes), as in release 1.0. The only figure of the slack group that
moved is the shift-mode hold at TT, +7.7 ps against +8.0 ps.

The machine stopped while N-groups was still running mutants, routing and
the timing groups, so its result for those groups was lost. The function
checks of CI on the patched RTL and bench (lock, design, bench and coverage)
passed on the same commit. The whole run of the ECO's configuration, with
every group, is run O (runs record r15).

6 Hold cells by endpoint group
==============================

``make hold-groups`` ran on the ECO's final DEF with its own extraction
(``build/eco/pnr/6_final.spef``), each mode alone, one corner at a time, as
in runs record r10. The ECO added no hold cell, and the area of each group
is release 1.0's.

======================  ======  ============  ==================
Group                   Cells   Area          Share of cell area
======================  ======  ============  ==================
SRAM input pins (est)   1,982   172.31 um2    0.64%
cross-domain scan       0       0             0%
scan, one domain        13,438  1,064.85 um2  3.93%
functional              3,351   276.66 um2    1.02%
all hold cells          18,771  1,513.81 um2  5.59%
======================  ======  ============  ==================

Every hold cell was assigned to exactly one group (0 unassigned, 0 doubly
assigned). The worst hold slack of each group after the ECO is given below
in ps, func / shift. No end fails, and every figure equals release 1.0's
after its own ECO stage (runs record r10). The SRAM row is an estimate.

======================  ===============  ===============  ===============
Group                   SS               TT               FF
======================  ===============  ===============  ===============
SRAM inputs (est)       +51.4 / +51.4    +24.8 / +24.8    +5.5 / +5.5
cross-domain scan       +49.9 / +49.9    +30.5 / +30.5    +18.9 / +18.9
scan, one domain        +9.4 / +9.4      +8.6 / +8.6      +5.1 / +5.1
functional              +20.2 / +16.3    +11.6 / +9.8     +5.8 / +5.8
======================  ===============  ===============  ===============

7 Not done and unchecked
========================

The runs of this record judged neither gatesim, rtl, power, ir nor drc on
the ECO. Run O, the whole run of runs record r15, judges them. A release run
of release 1.1 fails on mutants in any case: mutant 27 survives under the
new rule, the draw reaches 25 of 30 against 26, and the miss stands in the
pending list (specification section 17.2, review row D2).

The ECO's [frozen] exception names the one gate that this patch removes.
Another patch needs its own list, which the router's cell report gives. The
path for a patch that adds a flop (its scan insertion and clock hookup) was
exercised only with a trial patch on a scratch copy, whose layout was not
kept. The first-word latency was read in a probed copy of the RTL, which no
check runs, and the row-burst figures of release 1.0 come from the release
1.1 bench run on the frozen RTL. The pipeline model holds one flow, so the
forwarding between flows and the port's rate are checked only by
simulation (specification section 6.7).
