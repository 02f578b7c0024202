==============================================================================
r10: hold buffers by endpoint group (run J)
==============================================================================

1 Hold repair in the flow
=========================

Hold is repaired three times on dunedin_vxp. The clock tree stage and the
routing stage repair it on the flow constraints, which time modes func and
shift together at SS and FF, with a margin of 5 ps. The ECO repairs it in
sign-off's modes as scenes at SS and FF, and pads only the ends within its
5 ps margin. The router's setup repair also inserts hold buffers of its
own, so each of the first two stages adds them twice.

The counts below are from the logs of run K, whose routed DEF and SPEF are
byte for byte those of run J, and from run J's ECO.

===========================  ==================  ================  ===========
Stage                        In setup repair     Hold repair       Total
===========================  ==================  ================  ===========
clock tree                   183                 14,333            14,516
routing                      569                 3,562             4,131
ECO                          -                   124               124
all stages                   752                 18,019            18,771
===========================  ==================  ================  ===========

The 18,771 cells are those of run J's final layout: 13,600 BUFx2 and 5,047
BUFx4 in LVT from the first two stages, and 124 HB delay cells from the ECO.
The ECO reads no flow constraints and so does not inherit their don't-use
list, which bars the HB cells everywhere else.

2 Endpoint groups
=================

2.1 Assignment
--------------

A hold cell is an instance named holdN by the repair, or any HB delay cell.
Each input of a register, latch, clock gate or macro, and each output port,
is an end of one of the groups below.

======================  ===================================================================
Group                   Ends
======================  ===================================================================
SRAM input pins         every signal input of the twelve macros
cross-domain scan       the D pin of a lockup latch, and a scan input whose launching
                        register is a lockup latch or is clocked from the other clock port
scan, one domain        every other scan input, including the chain heads fed from scan_in
functional              every other register, latch and clock gate input, and output ports
======================  ===================================================================

The launching register of a scan input is found behind buffers and hold
cells, and its domain by tracing its clock pin through the tree, clock gates
and clock muxes to core_clk or ptp_clk. A hold cell's fanout is followed
through buffers and logic to the first register, macro pin or output port.
The cell belongs to the group of the ends that it reaches. Where these fall
in more than one group, the first group in the order of the table takes it,
which runs from the largest hold requirement down (the SRAMs need 50 ps).
In run J, 417 of the 18,771 cells reach two groups: 354 reach functional
and SRAM ends, 53 functional and scan ends, and 10 scan and SRAM ends.

The check ``scripts/hold_groups.tcl`` writes each group's test on its own,
counts the hold cells that no test or two tests claim, and fails when
either count is not 0 or when hold cells reach 10% of the standard-cell
area. Both counts were 0 on run J. A cell that reaches no end stays
unassigned. A copy of ``tests/cases/tiny_block.def`` with one more hold cell
that drives nothing was refused as below, as was the small layout itself
for its 18.54% of hold cells. The tests are exclusive by their order, so no
layout can give a doubly assigned cell, and that count guards the rule
against an edit.

.. code-block:: text

   unassigned                   1
   doubly assigned              0
   unassigned hold cell hold6
   hold_groups FAIL  1 hold cells in no group, 20.65 % of standard-cell area (limit under 10 %)

2.2 Area
--------

The area of each group on run J's final layout is given below, against the
10% limit of specification section 13. The SRAM row rests on the macros'
typical view, which gives their 50 ps of hold at every corner, and is an
estimate.

======================  ======  ============  ==================  ====================
Group                   Cells   Area          Share of cell area  Before hold repair
======================  ======  ============  ==================  ====================
SRAM input pins (est)   1,982   172.31 um2    0.64%               148 cells, 12.89 um2
cross-domain scan       0       0             0%                  0
scan, one domain        13,438  1,064.85 um2  3.93%               35 cells, 3.22 um2
functional              3,351   276.66 um2    1.02%               0
all hold cells          18,771  1,513.81 um2  5.59%               183 cells, 16.11 um2
======================  ======  ============  ==================  ====================

The standard-cell area is 27,084.99 um2 without taps, fill and macros, and
the figures equal those of the hold share check of the own checks.

3 Hold slack before and after
=============================

3.1 Method
----------

The clock tree stage saves no database ahead of its hold repair. Its script
was therefore run again from run K's ``2_place.odb`` with the same settings
(8 threads, -max_skew 30 -max_slew 55) and stopped just before
``repair_timing -hold``, where it wrote the database. Its log matched run
K's line for line up to that point. The replayed script is the stage's own
script cut off before that line and ended with ``write_stage 3_cts_before``,
run by the router with the environment of the stage and RESULTS_DIR set to
the build folder. By then the setup repair had already inserted 183 hold
buffers. That layout was timed with wires estimated from placement, as the
stage itself sees them.

The final layout was timed with the router's extraction (``6_final.spef``),
which is one extraction read at every corner, as the own checks do. The ECO
reads its own extraction in the same way at SS and FF.

Each mode was timed alone, one corner at a time, with its own constraints.
In mode shift the constant on scan_en is taken off again after the
constraints are read, because the timer passes no clock through a clock gate
whose test enable is held at 1, and the gated registers would otherwise go
untimed. scan_en has no input delay in shift and launches nothing.

3.2 Results
-----------

The worst hold slack of each group is given below in ps, before hold repair
and on the final layout, with the number of ends below 0 before repair. The
need is the mode and corner with the least slack before repair. The SRAM
rows are estimates.

======================  =====  ===============  ===============  ===============  ==================
Group                   Mode   SS               TT               FF               Ends below 0
======================  =====  ===============  ===============  ===============  ==================
SRAM inputs (est)       func   -2.9 / +51.4     -25.5 / +24.8    -39.0 / +5.5     2 / 266 / 696
                        shift  -2.9 / +51.4     -25.5 / +24.8    -39.0 / +5.5     2 / 266 / 696
cross-domain scan       func   +48.9 / +49.9    +29.3 / +30.5    +15.1 / +18.9    0 / 0 / 0
                        shift  +48.9 / +49.9    +29.6 / +30.5    +18.5 / +18.9    0 / 0 / 0
scan, one domain        func   -26.1 / +9.4     -28.6 / +8.6     -36.0 / +5.1     544 / 1,689 / 3,405
                        shift  -30.1 / +9.4     -28.6 / +8.6     -36.0 / +5.1     546 / 1,690 / 3,406
functional              func   -65.0 / +20.2    -56.1 / +11.6    -51.8 / +5.8     465 / 466 / 512
                        shift  -74.4 / +16.3    -62.6 / +9.8     -55.0 / +5.8     466 / 476 / 527
======================  =====  ===============  ===============  ===============  ==================

The need is set at FF in both modes for the SRAM inputs and for scan within
one domain, whose worst ends are the same in func and shift because
core_clk and scan_clk share the tree below the clock muxes. The functional
group's worst ends are the fabric inputs (u_ingress_port.word_data and
word_side), set in shift at SS, where the tester's budgets count from the
mean scan_clk arrival. The worst ends of the final layout are given below.

.. code-block:: text

   hold slack in mode shift at FF, parasitics extracted (6_final.spef)
   endpoint group            ends failing   worst ps  end
   SRAM input pins           3068       0        5.5  u_buffer.g_bank[1].g_macro[1].u_sram.u_macro/addr_in[4]
   scan, across domains         4       0       18.9  scan_lockup_14_0/D
   scan, one domain         41519       0        5.1  u_parser.f1_seq[3]$_DFFE_PP_/SI
   functional paths         41811       0        5.8  u_ingress_align.st1_seq[11]$_DFF_P_/D

The tables were made by the make target ``hold-groups``, which runs the
check once for each mode and corner and then gathers the slack into one
table. Without settings it times the final layout with its extraction.
The replayed layout was timed with estimated wires as below.

.. code-block:: text

   make hold-groups HOLD_GROUPS_DIR=build/records/before \
     HOLD_GROUPS_DEF=build/records/3_cts_before.def HOLD_GROUPS_SPEF=

Across all groups the final layout has its least slack, +5.1 ps on a scan
input, in both modes at FF. Sign-off read +2.1 ps there (record r08, section 4) with its
own extraction, so this timing sits about 3 ps above sign-off's.

4 Cause
=======

Scan within one domain takes 13,438 of the 18,771 cells, although its ends
are only 3,405 of the 4,613 that miss at FF before repair. The chains are
stitched along a Hilbert curve after global placement, before any clock tree
exists, and each scan input is driven straight from the QN of the flop
before it, a few microns away. That path holds no logic, so its delay is
about one clock-to-output, while the two flops may sit on different leaves
or behind different clock gates and the capturing one is clocked later by
up to the tree's skew (73 ps at SS and 60 ps at FF in run J). The worst end
misses by 36 ps at FF, or 41 ps with the stages' 5 ps margin, and a buffer
gives the least delay there, so the repair puts about four cells on each
end that misses. Functional ends mostly pass through logic, and only 512
miss at FF. The SRAM inputs need 50 ps of hold at every corner, and 696 of
their 3,068 pins miss at FF, which takes 1,982 cells.

The cross-domain scan group needs nothing in either mode at any corner. Its
only lockup latches, scan_lockup_14_0 and scan_lockup_14_1, carry chain 14
into and out of the ptp_clk run. Each is clocked from the leaf net of the
register that launches into it, so its D pin sees almost no skew, and the
group keeps 15 to 49 ps before any repair. The latch is open while that
clock is low, so the first flop of the other domain receives its bit half a
period after the launching edge.

An area recovery could try the following, none of which was run.

* Stitch or reorder the chains after the clock tree, so that each scan input
  is fed from a flop on the same leaf, or from one clocked no earlier than
  the flop it feeds. This goes to the cause of the largest group.
* Let the clock tree and routing repairs use the HB delay cells. The
  don't-use pattern ``*xp*`` bars them there, while the ECO already places
  them. HB1xp67 is 0.058 um2 against 0.073 um2 for BUFx2 and is made for
  delay.
* Repair hold in the clock tree stage with a smaller margin, or at ends that
  miss only, and leave the margin to the routing stage and the ECO, which
  see real wires. The 5 ps is spent on estimated wires at the first stage.
* Size the 5,047 BUFx4 hold cells down where slew allows.

Timing SI only in mode shift would save nothing, because func and shift set
the same need at FF.

5 Unchecked
===========

The slack of the final layout rests on the router's extraction read at
every corner and on the flow's timer, which sits about 3 ps above sign-off
at FF. Sign-off's own extraction was not read. In shift mode this check
frees scan_en so that the gated registers are timed, and how sign-off times
them was not compared. The replay started from run K's placement, which is
the same as run J's in every later file that was compared but was not
itself compared with a saved copy of run J's. The SRAM rows rest on the
macros' typical view, in timing and in the 50 ps of hold, and are
estimates. The need of each group was not repaired group by group, so the
area that each mode and corner alone would cost is not known.
