==================================================================================
r21: the due table packed, and a whole sign-off run within 47 GB (runs AA0 to AA3)
==================================================================================

1 Cause
=======

``make signoff`` at 9b4ff84 refused to start on machines with 47 GB of
memory and no swap, because its memory guard asked for 64 GB of memory and
swap together. The guard was right for that RTL: whole runs at four jobs had
held 48.5 to 49.9 GB with swap (runs records r09 to r16), and run J was
killed in its DRC step on a 47 GB machine without swap.

Most of that memory went to sign-off's rtl check. The check reads the RTL
with every register array turned into a memory and every memory port into
gates, and its own process held 31 GB while it loaded the 5.8 GB netlist of
10.7 million gates that the read wrote (runs record r13). A read of the RTL
of 9b4ff84 through Yosys's memory collection, with the same reader
(read_slang), counts each memory's words x width x ports:

===========================  ======  =====  ==========  ===========  ==========
Array                        Words   Bits   Read ports  Write ports  Bit-ports
===========================  ======  =====  ==========  ===========  ==========
release_sched.due_time       256     32     256         256          4,194,304
repack.seq_offset            256     16     1           257          1,056,768
release_sched.due_slot       256     5      256         256          655,360
release_sched.due_valid      256     1      512         768          327,680
release_sched.due_wait       256     1      256         512          196,608
release_sched.due_now        256     1      256         256          131,072
all others                   -       -      -           -            101,071
whole RTL                    -       -      -           -            6,662,863
===========================  ======  =====  ==========  ===========  ==========

Each access to the due table uses a constant index: the writes loop over the
256 flows, and the row read ANDs each entry with its row select. An unpacked
array therefore reads as a memory with one port for each access.

2 Change and its choice
=======================

fc21505 declares the five arrays of the due table packed
(``logic [FLOWS-1:0][31:0] due_time`` and so on). No statement that reads or
writes them changed. The same count then gives 1,157,839 bit-ports, most of
them the offset table's.

Three forms were synthesized with the committed script:

========================================  ==========  ==========  ==================
RTL                                       Instances   Cell area   Netlist
========================================  ==========  ==========  ==================
9b4ff84 (unpacked)                        144,514     22,451.3    fd096f5af7d9783d
due table packed (fc21505)                144,514     22,451.3    fadc7c9cb41e560d
due table and offset table packed         142,597     22,366.4    4756c367d7889cb4
========================================  ==========  ==========  ==================

With the due table packed the netlist differs from 9b4ff84's only in the
names of the 9,472 flip-flops of the due table's time and slot arrays, which
go by flat bit (``due_slot[1240]``) instead of entry and bit
(``due_slot[248][0]``). The names set the order of the layout database, so
the flow places the block differently: the global placement of the packed
form, with the names mapped back, differs from that of 9b4ff84 in its scan
order and buffers. The block was therefore laid out anew.

Packing the offset table as well changes the netlist's structure (1,917
fewer cells). Its layout, run AA0 on a copy of the working tree, routed with
no violation and ended the ECO at +45.66 ps setup and +5.06 ps hold, but its
core_clk insertion delay at SS was 353.0 ps against the limit of 350 ps
(skew 70.0 ps). That form was not taken, and the offset table stays
unpacked.

Partial sign-off runs on a copy of the working tree with the due table
packed, each sampled by ``scripts/memory_sample.py``:

- ``--only rtl,equiv,structure -j 4`` held 6.2 GB at its peak: 4.5 GB in the
  RTL read, 2.1 GB in sign-off's process. The same run on 9b4ff84 was
  stopped after 13 minutes, when its RTL read held 17.4 GB and had not
  ended.
- ``--only lock,design,bench,coverage,mutants -j 4`` passed design, bench,
  coverage and mutants (lock had no locked files to compare in that copy)
  and held 6.1 GB. The mutant draw reached 26 of 30 and 17 of 20 in control
  logic, as in release 1.1.3, with the same survivors over all modules (6,
  7, 8 and 23) and 93, 94 and 101 in control logic.

3 Run AA1: layout
=================

On a clean clone of fc21505 with an empty build folder and HOME, ``make
THREADS=8 final handoff`` took 50 min 43 s, while a layout of the same
netlist and partial sign-off runs shared the machine. Its routed DEF
(7803c58efc7baa86) is byte for byte that of the working-tree layout of the
same netlist. Routing ended with no violation.

=======================================  ===============  ===============
Stage figure                             Run Z1 (1.1.3)   Run AA1
=======================================  ===============  ===============
synthesized instances                    144,514          144,514
utilization after placement              41.3%            41.3%
clock spread after balance, SS           63.9 ps          61.9 ps
ECO hold before repair                   -5.07 ps         -4.95 ps
ECO nets routed again                    276              292
ECO setup and hold after repair          +93.88, +5.09    +83.20, +5.07
=======================================  ===============  ===============

The hand-off read-back failed at mac_ready's setup arc at SS, by 6.86 ps
against 5 ps (release 1.1.3: 6.93 ps), as listed open since release 1.1.2.

4 Run AA2: a whole sign-off run that was stopped
================================================

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran on the clean clone of
run AA1, brought to d3f2795 (which adds the sampled run and the guard of 40
GB, and nothing that the layout stages read), on a machine of 47 GB with no
swap and an empty HOME. The memory guard let it start ("signoff: 47 GB of
memory and swap"), nothing was rebuilt, and sign-off started at 02:30.
``make ci`` ran beside it on another clean clone of d3f2795 for its first 58
minutes and passed 14 of 14 steps.

The machine stopped some time after 07:14, and the run with it. Its last
line, at 17,039 s, was the 21st group to pass, and none had failed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  size         2 of 2 items passed, 135 s
   PASS  structure    7 of 7 items passed, 260 s
   PASS  bench        17 of 17 items passed, 505 s
   PASS  coverage     3 of 3 items passed, 545 s
   PASS  equiv        6 of 6 items passed, 1157 s
   PASS  lvs          7 of 7 items passed, 1670 s
   PASS  rtl          7 of 7 items passed, 3097 s
   PASS  placement    4 of 4 items passed, 3381 s
   PASS  crossings    5 of 5 items passed, 7909 s
   PASS  gatesim      24 of 24 items passed, 9979 s
   PASS  power        4 of 4 items passed, 11411 s
   PASS  grid         7 of 7 items passed, 12604 s
   PASS  electrical   13 of 13 items passed, 13507 s
   PASS  parasitics   3 of 3 items passed, 13512 s
   PASS  corners      11 of 11 items passed, 13533 s
   PASS  slack        36 of 36 items passed, 13533 s
   PASS  mutants      2 of 2 items passed, 14143 s
   PASS  drc          3 of 3 items passed, 14239 s
   PASS  macros       11 of 11 items passed, 17039 s

ir, routing, clocks and the groups after them had not reported, so the run
has no verdict and wrote no figures.

5 Run AA3: whole sign-off run with --record
===========================================

The same clone, brought to 0923c89 (which adds documents only), ran ``make
THREADS=8 signoff SIGNOFF_FLAGS=--record`` again on the machine of 47 GB with
no swap, with an empty HOME and nothing heavy beside it. The guard let it
start, nothing was rebuilt, and sign-off started at 09:16. It took 21,512 s
and ended in SIGNOFF PASS, and wrote its 30 figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 111 s
   PASS  design       14 of 14 items passed, 192 s
   PASS  structure    7 of 7 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 514 s
   PASS  equiv        6 of 6 items passed, 743 s
   PASS  bench        17 of 17 items passed, 747 s
   PASS  placement    4 of 4 items passed, 1447 s
   PASS  rtl          7 of 7 items passed, 3264 s
   PASS  crossings    5 of 5 items passed, 3609 s
   PASS  gatesim      24 of 24 items passed, 9946 s
   PASS  power        4 of 4 items passed, 11301 s
   PASS  lvs          7 of 7 items passed, 11671 s
   PASS  electrical   13 of 13 items passed, 12980 s
   PASS  parasitics   3 of 3 items passed, 12994 s
   PASS  slack        36 of 36 items passed, 13011 s
   PASS  corners      11 of 11 items passed, 13011 s
   PASS  mutants      2 of 2 items passed, 14873 s
   PASS  drc          3 of 3 items passed, 15724 s
   PASS  exceptions   3 of 3 items passed, 19711 s
   PASS  constrained  19 of 19 items passed, 19716 s
   PASS  clocks       13 of 13 items passed, 19717 s
   PASS  sdc          24 of 24 items passed, 19718 s
   PASS  grid         7 of 7 items passed, 20053 s
   PASS  ir           2 of 2 items passed, 20550 s
   PASS  macros       11 of 11 items passed, 21018 s
   PASS  routing      5 of 5 items passed, 21512 s
   PASS  goals        18 of 18 items passed, 0 s
   SIGNOFF PASS dunedin_vxp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that moved against run Z3 (release 1.1.3) are below, from the
run's report.

============================  ==================  ==================
Figure                        Release 1.1.3 (Z3)  Run AA3
============================  ==================  ==================
setup, func SS                +94.1 ps            +83.3 ps
setup, shift SS               +740.1 ps           +758.6 ps
hold, worst (FF)              +5.1 ps             +5.06 ps
IR drop, worst rail           2.24%               2.25%
power on the workload         173.1 mW            173.1 mW
synthesized cells             144,502             144,502
cell area                     28,189.1 um2        28,406.2 um2
wire                          1,598,743 um        1,619,553 um
mutants, all / control        26/30, 17/20        26/30, 17/20
coverage, lines / branches    98.7%, 96.8%        98.7%, 96.8%
============================  ==================  ==================

Where the time goes, from the run's logs: gatesim runs each of 12 bench
cases on the synthesized and the final netlist from all ones and from three
random starts, 96 simulations of several minutes each, and held all four
jobs for most of its 9,946 s (9,979 s in run AA2), so that most groups after
it started only then. The SDC audits at SS then ran alone on one thread,
shift mode from 12:54 to 13:50 and func from 13:50 on, while the routing
group's tile checks and the macros group waited. Run Z3 of release 1.1.3
passed gatesim at 2,880 s and ended at 9,702 s.

6 Memory
========

``make signoff`` sampled each run's process tree every 10 seconds. The
peaks of each group are below, in GB; no swap was in use, since the machine
has none. Run AA2's column ends at 07:15, when it was stopped.

.. code-block:: text

   group               AA2 GB  AA3 GB
   netlist                1.3     1.1
   layout                 3.2     3.2
   coverage               1.0     0.9
   placement              2.8     2.9
   bench                  0.6     0.8
   mutants                5.3     4.4
   rtl                    4.7     4.6
   parasitics             1.2     1.2
   equiv                  0.1     0.1
   crossings              2.5     2.5
   activity               6.1     6.2
   gatesim                5.1     5.0
   grid                   2.9     2.9
   power                  4.2     4.2
   drc                    1.7     1.7
   ir                      -      4.3
   timing                 6.2     6.1
   routing               10.2    10.2
   macros                 0.1     0.8
   sign-off process      25.6    26.5
   whole run             30.9    27.8
   least available       13.4    18.8

Run AA2's peak came at 02:54:45 in the rtl check, while the CI run beside it
left 13.4 GB available at its lowest (03:18:19). Run AA3's came at 12:27:53,
after the timing groups, when sign-off's own process held 26.5 GB, and at
least 18.8 GB stayed available over the whole run. Whole runs of the unpacked
table held 48.5 to 49.9 GB with swap, their sign-off process 37.7 to 46.4 GB
(runs records r09 to r16), and the mutants group's proofs 17.5 to 18.2 GB.

The guard of ``make signoff`` asks for 40 GB of memory and swap together
(d3f2795), 1.4 times the peak of the whole run AA3 and 1.3 times run AA2's
peak with the CI run beside it.

7 Own checks
============

The own checks were run on the working-tree layout of the same netlist,
whose routed DEF equals run AA1's byte for byte:

.. code-block:: text

   clock_report PASS  SS  skew 64.0 ps, insertion 318.4 ps
   clock_report PASS  TT  skew 55.5 ps, insertion 246.2 ps
   clock_report PASS  FF  skew 53.5 ps, insertion 207.7 ps
   hold_share PASS  5.18 % of standard-cell area in 18026 cells (limit under 10 %)
   vt_share PASS  SLVT 3.0 % of 175877 cells (limit 25 %)
   utilization PASS  57.4 % over the L core, highest tile 59.3 % (limit 100 %)
   check_floorplan: all checks passed
   scan_shift PASS  16 chains
   reset_check PASS  control outputs known in all 1000 cycles after reset (fab_ready 1, mac_valid 0)

8 Not done and unchecked
========================

- No release run (``--release``) was made, and no tag marks the change.
- The repacker's offset table is still an unpacked array with 257 write
  ports (1,056,768 bit-ports in the reader); packing it changes the
  netlist's structure, and that layout (run AA0) missed the insertion limit.
- The hand-off Liberty read-back at mac_ready's setup arc misses at SS by
  6.86 ps against 5 ps, so ``make signoff`` ends with exit 1 after its
  sign-off run; TT and FF were not read back in run AA1, since make stops
  at the first corner that fails.
- The items open in release 1.1.3 (README) stay open.
