==============================================================================
Dunedin-VXP runs
==============================================================================

1 Table of runs
===============

The table below lists every run that decided something, in order. Setup and
hold are the worst slack at SS and FF, in ps, from the router's own timing on
the flow constraints unless the record says sign-off. Area is standard-cell
area, with utilization over the L where the layout was placed.

=====  ========  ===============  ======  ===  =======  ========  ===  ======================  ==================
Run    RTL at    Stage reached    Setup   TNS  Hold     Overflow  DRC  Area                    Record
=====  ========  ===============  ======  ===  =======  ========  ===  ======================  ==================
S1     10f0a82   synthesis        -124    -    -        -         -    21,231 um2, 135,153     r01_synthesis
S2     74cf9b8   synthesis        -77     -    -        -         -    -                       r01_synthesis
S3     9709c13   synthesis        -       -    -        -         -    21,345 um2, 136,040     r01_synthesis
P1     10f0a82   placement        +28.9   0    -10      0         -    53.6% of the L          r02_placement
A      74cf9b8   clock tree       +39     0    +5       -         -    26,800 um2              r03_clock_tree
B      74cf9b8   routing (fill)   +46.7   0    +5.2     1,970     0    -                       r04_routing
C      74cf9b8   routing          +66.0   0    +6.3     18        0    43,011 um2 with macros  r04_routing
D      74cf9b8   GDS              +65.8   0    +3.0     1         0    55.5% of the L          r04_routing
E      74cf9b8   GDS, ECO         +67.0   0    -2.4/0   1         0    -                       r04_routing
F      74cf9b8   GDS, ECO         -       0    -11.8/0  0         0    55.6% of the L          r05_eco_modes
G      74cf9b8   GDS, ECO         +75.6   0    +2.7     0         0    55.6% of the L          r05_eco_modes
H      9709c13   GDS, ECO         +43.9   0    +2.5     0         0    -                       r06_signoff
I      9709c13   GDS, ECO         +12.9   0    +1.5     0         0    55.7% of the L          r06_signoff
J      9709c13   GDS, balance     +79.9   0    +2.1     0         0    55.7% of the L          r08_clock_balance
K      9709c13   GDS, sign-off    +79.9   0    +2.1     0         0    55.7% of the L          r09_whole_signoff
L      9709c13   GDS, release     +79.9   0    +2.1     0         0    55.7% of the L          r12_release
M      9709c13   GDS, release     +79.9   0    +2.1     0         0    55.7% of the L          r13_release_101
N      4c453ed   GDS, ECO 1.1     +79.9   0    +2.1     0         0    55.7% of the L          r14_eco_issue_rule
O      4c453ed   GDS, sign-off    +79.9   0    +2.1     0         0    55.7% of the L          r15_release_11
P      4c453ed   mutants          -       -    -        -         -    -                       r16_release_111
Q      4c453ed   GDS, release     +79.9   0    +2.1     0         0    55.7% of the L          r16_release_111
R      4c453ed   timing, 800 ps   -12.5   -21  -        -         -    -                       r17_1g25_paths
T      4c453ed   GDS, ECO         +18.2   -    +5.1     -         -    -                       r18_1g25_layout
U      d40f927   GDS, ECO         +16.5   0    +5.1     0         0    56.0% of the L          r18_1g25_layout
V      d40f927   GDS, sign-off    +20.8   0    -3.0     0         0    56.0% of the L          r18_1g25_layout
W      d40f927   GDS, ECO         +16.5   0    +5.1     0         0    56.0% of the L          r18_1g25_layout
X      d40f927   GDS, ECO         +20.8   0    +5.1     0         0    56.0% of the L          r18_1g25_layout
Y1     934afbe   GDS, ECO         +55.8   0    +5.1     0         0    -                       r19_release_112
Y2     007e560   GDS, ECO         +56.0   0    +5.1     0         0    -                       r19_release_112
Y3     de39b1d   GDS, sign-off    +73.3   0    +5.0     0         0    57.3% of the L          r19_release_112
Y4     de39b1d   function run     -       -    -        -         -    -                       r19_release_112
Y5     de39b1d   GDS, release     +73.3   0    +5.0     0         0    57.3% of the L          r19_release_112
Z1     26d191c   GDS, ECO         +93.9   0    +5.1     0         0    57.1% of the L          r20_release_113
Z2     26d191c   function run     -       -    -        -         -    -                       r20_release_113
Z3     26d191c   GDS, sign-off    +94.1   0    +5.1     0         0    57.1% of the L          r20_release_113
Z4     26d191c   GDS, release     +94.1   0    +5.1     0         0    57.1% of the L          r20_release_113
AA0    fc21505   GDS, ECO         +45.7   0    +5.1     0         0    -                       r21_due_table
AA1    fc21505   GDS, ECO         +83.2   0    +5.1     0         0    57.4% of the L          r21_due_table
AA2    fc21505   sign-off, part   -       -    -        -         -    -                       r21_due_table
AA3    fc21505   sign-off         +83.3   0    +5.1     0         0    57.4% of the L          r21_due_table
=====  ========  ===============  ======  ===  =======  ========  ===  ======================  ==================

Runs P1 to H used layout scripts from the working tree before they were
committed in 2a7ba6e, and P1 to E added input delays on the two reset pins to
the flow constraints, which 79c467a then committed. Run H is the first made
entirely from committed scripts (RTL 9709c13, flow 2a7ba6e), and run I adds
the scan_out gates of 0bcd76c. Run J adds the clock balance stage, the ECO's
hold margin and denser M8 straps (flow of 7fd9028), and its setup and hold
are sign-off's. Run K is run J built again with the frozen outline written
into the floorplan (flow of 2c59aa8), and its routed DEF is byte for byte
run J's. Its figures come from the first whole sign-off run of the block.
Run L is release 1.0, a clean checkout of a2a103e rebuilt by ``make
signoff``. Its netlist and routed DEF are byte for byte run K's, and it was
judged by sign-off at the release bars with the bench of a2a103e. Run M is
release 1.0.1, a clean checkout of 3832da6 built and judged the same way,
with sign-off's patience raised to 3. Its netlist and routed DEF are again
run K's.
Run N is the release 1.1 ECO: the frozen RTL with the issue-rule patch of
4c453ed, taken into run K's routed database by ``make eco-layout``. Its
setup and hold are sign-off's, from partial runs of the ECO's own
configuration.
Run O is release 1.1, a clean checkout of 48d32e8 rebuilt by ``make
signoff`` with the ECO, and judged by the ECO's configuration in a whole run
with ``--record``.
Run P ran sign-off's function groups of the ECO's configuration, mutants
included, with the bench case of 6e4f2b2 that catches mutant 27. Run Q is
release 1.1.1, a clean checkout of 6e4f2b2 rebuilt by ``make signoff`` and
judged by the ECO's configuration at the release bars. Its netlists and
routed DEFs are byte for byte run O's.
Run R times release 1.1.1's placed and routed layouts, rebuilt from 6f80340
with run Q's hashes, against the 1.25 GHz speed grade's constraints: the
path table from which the speed grade's closure works.

Runs T to X are the 1.25 GHz speed grade, built in build/1g25 with core_clk
at 800 ps. Run U was built from f5869a3 (and first from d40f927), run W
from 132d9e8 and run X from 8c35dbc. Run T is release 1.1's
RTL without the speed grade's local-time patch, discarded since its bench
fails at 0.8 ns. Run U is the patched RTL through the whole flow, and run V
its whole sign-off with ``--record``, which failed hold in shift at FF by
3.0 ps; its setup and hold are sign-off's. Run W repeated run U's ECO on an
extraction with the kit's via resistances and made the same layout. Run X
repeats it on OpenROAD's extraction of the balanced layout, and its setup
and hold are sign-off's, from a partial run (slack, electrical, clocks).

Runs Y1 to Y3 are release 1.1.2, laid out anew from rtl/ by the whole flow
with the ECO on OpenROAD's extraction. Run Y1 is release 1.1.1's RTL, with
sign-off's setup and hold from a partial run. Run Y2 holds the repairs
without the trim loop, with the router's ECO figures. Run Y3 is the
repaired RTL, judged by a whole sign-off run with --record. Run Y4 is a
function run (lock, design, bench, coverage, mutants) on the bench that
catches mutant 22, and run Y5 the release run of run Y3's layout, rebuilt
byte for byte from a clean clone.

Runs Z1 to Z4 are release 1.1.3, whose trim of local time keeps a step of
PTP time out of the increment, laid out anew by the whole flow in a clean
clone. Run Z1 gives the router's ECO figures on OpenROAD's extraction, run
Z2 is a function run on the new bench, run Z3 the whole sign-off run with
--record and run Z4 the release run of the same layout.

For S1 and S2, setup is the synthesis report with ideal clocks and no wire
buffering, and area gives cells and instances. For E and F, hold is before
and after the ECO stage (shift mode at FF).

Run AA0 is a working-tree layout of fc21505 with the repacker's offset table
packed as well, which was not taken. Run AA1 is a clean clone of
fc21505, whose due table is packed, laid out by ``make final handoff``. Run
AA2 is ``make signoff SIGNOFF_FLAGS=--record`` on that clone at d3f2795, on
a 47 GB machine without swap, stopped with the machine after 21 groups had
passed. Run AA3 is the same at 0923c89 with nothing beside it, which ended in
SIGNOFF PASS and wrote the record; its setup and hold are sign-off's.

``runs/signoff.csv`` is written by ``signoff run --record``. It holds the
figures that sign-off recorded in the whole run AA3 (record r21, section 5),
and those of release 1.1 under the name dunedin_vxp_eco from run O (record
r15), a configuration that only tag ``v1.1.1`` builds.

Two records are not runs of the flow but read the final layout of run K.
Record r10 gives the hold and delay cells by endpoint group, with the worst
hold slack before hold repair and after the ECO, and record r11 the static
IR drop per rail and the power per supply.

2 Records
=========

Each record below holds the failing paths or report lines, the cause, the
fix that followed and the figures before and after.

.. toctree::

   r01_synthesis
   r02_placement
   r03_clock_tree
   r04_routing
   r05_eco_modes
   r06_signoff
   r07_bench
   r08_clock_balance
   r09_whole_signoff
   r10_hold_buffers
   r11_ir_power
   r12_release
   r13_release_101
   r14_eco_issue_rule
   r15_release_11
   r16_release_111
   r17_1g25_paths
   r18_1g25_layout
   r19_release_112
   r20_release_113
   r21_due_table
