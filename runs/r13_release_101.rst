==============================================================================
r13: rtl check time-out and release 1.0.1 (run M)
==============================================================================

1 Failure
=========

A clean clone of release 1.0 (53a651b), built from an empty build folder
with ``make signoff THREADS=8`` on a second machine of the same kind, ended
in SIGNOFF FAIL after 12,917 s of sign-off. Every other group passed with
release 1.0's figures.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 1024 s
           error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out); see build/signoff/dunedin_vxp/rtl/read_slang-written/read.log; read_verilog: yosys exited with 1: rtl/vxp_ingress_port.sv:7: ERROR: syntax error, unexpected TOK_IMPORT, expecting '#' or '(' or ';'
   SIGNOFF FAIL dunedin_vxp (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The rtl check reads the RTL into a gate netlist of its own before it
compares it with the final netlist. That read had written a 5.8 GB netlist
13 minutes after it started and was stopped at the 15-minute time-out. The
second reader named in the message refuses a package import in a module
header, which is that reader's limit and not a fault of the RTL. The
release run of run L had passed the same check, so the read lies within a
few minutes of its time-out and passes or fails with the load of the
machine.

2 Read time and size
====================

The read was timed three ways. The times run from the read script's
creation to the exit of the reading process, which the memory sampler saw
once a minute, so the whole-run figures are good to a minute.

==========================================  ===========  ===========  =========
Run                                         Read         Netlist      Peak
==========================================  ===========  ===========  =========
``--only rtl -j 4`` alone (M-rtl)           11 min 43 s  5.78 GB      16.3 GB
whole run at -j 4, run L (release 1.0)      11.6-12.6    5.8 GB       16.1 GB
whole run at -j 4, run M (busy machine)     16.8-17.8    5.8 GB       15.5 GB
whole run, second machine (report above)    over 15      5.8 GB       -
==========================================  ===========  ===========  =========

In M-rtl the netlist was written between 9 min 21 s and 11 min 43 s, and the
process then took 2 minutes more to end. Sign-off's own process held
31 GB while it loaded the netlist. The whole check passed in 2,057 s, with
46 of 126,521 compare points resting on random cycles, as in run K. For its
first 8 minutes a second read of the same size (the analysis below) ran
beside it. Run M's read shared the machine with the last 7 minutes of
M-rtl, a mutant run of the release 1.1 bench and simulations.

3 Cause
=======

The check reads the RTL with every register array turned into a memory
and every memory port into gates, with no optimization between. A read of
the same RTL with the module hierarchy kept, stopped after that mapping,
counted 10,692,810 gate cells. Synthesis of the same RTL gives 136,040
cells, so the size comes from the read alone.

=====================  ===========  =====  =================================================
Module                 Gate cells   Share  Construct
=====================  ===========  =====  =================================================
vxp_release_sched      8,147,188    76.2%  due table, 256 entries of due_time (32 bits),
                                           due_slot (5), due_now (1) and due_valid (1)
vxp_repack             2,195,859    20.5%  seq_offset, 256 entries of 16 bits
all other modules      349,763      3.3%   -
=====================  ===========  =====  =================================================

Each due-table array is written in a loop over all 256 flows, with a
compare of the flow number in every pass, and read by the row mux at 256
fixed indices (512 for due_valid, which the occupancy sweep also reads).
The read takes every loop pass as a port of its own, so each array becomes
a memory of 256 write ports and 256 read ports, and each port becomes a
256-entry decoder and mux. The offset table of repack is cleared in a loop
on reset, which gives it 257 write ports in the same way. The RTL is frozen
at release 1.0, and a read time is no functional reason to change it.

4 Fix
=====

Sign-off's ``patience`` setting multiplies every tool's time-out. Release
1.0.1 sets ``patience = 3`` in ``signoff/dunedin_vxp.toml`` (3832da6), which
gives the read 45 minutes, 2.5 times the slowest read that finished (17.8
minutes in run M). Nothing else changed in the configuration, the RTL or
the flow.

5 Release run
=============

Run M is a clean clone of 3832da6 built from an empty build folder with
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. Its synthesized netlist
and routed DEF are byte for byte those of runs K and L, and the hand-off
views were read back as before. make then ran ``signoff run
signoff/dunedin_vxp.toml -j 4 --release``, which ended in SIGNOFF PASS after
9,931 s. The whole of ``make signoff``, build and own checks included, took
194 minutes.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 52 s
   PASS  bench        17 of 17 items passed, 82 s
   PASS  structure    7 of 7 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  crossings    5 of 5 items passed, 1447 s
   PASS  gatesim      24 of 24 items passed, 2805 s
   PASS  rtl          7 of 7 items passed, 2862 s
   PASS  grid         7 of 7 items passed, 3285 s
   PASS  placement    4 of 4 items passed, 3852 s
   PASS  power        4 of 4 items passed, 5112 s
   PASS  lvs          7 of 7 items passed, 5326 s
   PASS  electrical   13 of 13 items passed, 5770 s
   PASS  parasitics   3 of 3 items passed, 5773 s
   PASS  drc          3 of 3 items passed, 5786 s
   PASS  slack        36 of 36 items passed, 5788 s
   PASS  corners      11 of 11 items passed, 5788 s
   PASS  mutants      2 of 2 items passed, 5832 s
   PASS  exceptions   3 of 3 items passed, 9178 s
   PASS  constrained  19 of 19 items passed, 9179 s
   PASS  clocks       13 of 13 items passed, 9180 s
   PASS  sdc          24 of 24 items passed, 9180 s
   PASS  ir           2 of 2 items passed, 9460 s
   PASS  macros       11 of 11 items passed, 9652 s
   PASS  routing      5 of 5 items passed, 9931 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dunedin_vxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rtl check now passed in a run where its read took 16.8 to 17.8 minutes.
Mutants gave 26 of 30 and 18 of 20 in control logic, coverage 98.7% of
lines and 96.8% of branches, and the record check found all 17 figures
equal to ``runs/signoff.csv`` (run K). Setup is +79.9 ps and hold +2.1 ps
(FF, both modes), IR drop 2.06% on VDD and 2.20% on VSS at 169.4 mW, as in
runs K and L. The own checks that make ran next passed with the same
figures.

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

The memory sampler gave the peaks below, in GB. The run held 48.4 GB with
swap, about as runs K and L did (48.5 and 48.8 GB).

==================  ===========  ==========  ========
Process or group    Resident     Swapped     At
==================  ===========  ==========  ========
sign-off process    31.8         12.0        20:06
mutants (proofs)    17.5         1.2         18:58
rtl                 16.1         0.1         19:04
routing             9.4          0.0         21:35
timing              5.9          0.0         19:43
whole run           37.4         11.0        21:35
==================  ===========  ==========  ========

6 Not done and unchecked
========================

The read was timed to the minute by the sampler, and its cause was found in
a read that stopped after the gate mapping, not in the check's own run. The
time-out of every other tool is also three times longer now, so a tool that
hangs takes three times as long to fail. No whole run with ``--record`` was
made, since release runs may not write the record, and ``runs/signoff.csv``
stays run K's. The limits of release 1.0 listed in runs record r12 (drc on
212 windows, LVS by tracing, SRAM estimates, 46 registers on random runs)
hold unchanged.
