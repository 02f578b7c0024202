===============================================================================
r20: release 1.1.3, a step of PTP time kept out of the local-time trim (runs Z1 to Z4)
===============================================================================

1 Cause and repair
==================

In release 1.1.2 each capture's whole load error, divided by the cycles
since the previous load, was added to the increment whenever the quotient
was under 4,096 units of 2^-24 ns a cycle, 275 ppm of the interval. One
load error cannot tell a step of PTP time from a frequency offset, so a
step between 2 ns and 275 ppm of the interval was trimmed in full, and
local time drifted by the step again over the next interval. The counter
and both media phase accumulators add the same increment, so media time
drifted with it. Release 1.1.1 had clamped each trim to 63 units, which
bounded the drift but left its own limit cycle at long intervals.

The trim now takes only the rate that two consecutive captures agree on,
the smaller of this capture's rate and the rate left over from the previous
capture when both have the same sign (26d191c, specification section 7.1).
A step is measured once and never trimmed, and an offset is removed at the
second capture that measures it. The add moved one stage later, so the new
increment applies 27 cycles after the load. The block was laid out anew by
the whole flow, since the repair adds 43 flops to ptp_time. The
commands are

::

   make THREADS=8 final handoff
   make THREADS=8 signoff SIGNOFF_FLAGS=--record
   make THREADS=8 signoff SIGNOFF_FLAGS=--release

The ECO scripts of release 1.1 still leave the build and CI and run at tag
``v1.1.1``. Release 1.1.2 needed no ECO of its own, and release 1.1.3 none
either.

=====  ======================================  ==============================
Run    What                                    Outcome
=====  ======================================  ==============================
Z1     26d191c through the whole flow in a     routed with no violation, ECO
       clean clone, with the hand-off views    setup +93.88 ps, hold +5.09 ps
Z2     function part on the bench of the       26 of 30, 17 of 20 mutants
       mend (before b50513e)
Z3     whole sign-off of run Z1 with --record  section 5
Z4     release run of run Z1's layout from a   section 6
       clean clone
=====  ======================================  ==============================

2 Bench cases
=============

Each case below fails on release 1.1.2's vxp_ptp_time (0fa629a) and passes
on the repaired RTL, unless the table says otherwise.

===============================  ===========================  ==========================
Case                             Release 1.1.2's RTL          Repaired RTL
===============================  ===========================  ==========================
trim (+then of timestep), 8 and  "untrimmed local time        intervals 1 and 2 -9.84 ns,
4 lanes                          drifted only 0.16 ns"        then 0.16 and 0.05 ns
trim at 0.8 ns (speed grade's    "drifted only 0.38 ns"       -9.62, -9.62, then 0.38 ns
patch)
trim with the interval-2 check   the -10 ns step: "local      pass
left out (a scratch copy)        time drifted -9.95 ns"; the
                                 +10 ns step only +3.05 ns
time_step +40 ns, 8 and 4 lanes  27.98 ns off at 190.3 us     1.02 ns worst
time_step -40 ns, 8 and 4 lanes  -40.66 ns at 180.3 us, then  1.02 ns worst
                                 the model's read check
time_step +-1000 ns              0.86 ns, pass                1.02 ns worst
ptp-time 1ms_step                +200.3 ns                    +0.3 ns
ptp-time 10ms_small_step         +2000.3 ns                   +0.3 ns
ptp-time 100ms_step              +20000.3 ns                  +1.3 ns
ptp-time 10ms_slow_ahead         +1500.2 ns at capture 5      +0.2 ns
ptp-time 10ms_slow_late          -1499.8 ns                   +0.2 ns
ptp-time 10ms_slow_back          pass                         pass, checked from 7
===============================  ===========================  ==========================

The steps of 1,000 ns are 500 ppm of the 200 us interval, taken as steps by
both RTLs, so those runs do not tell the two apart. In 10ms_slow_back the
step of -1,500 ns falls against the slow core_clk's error before the offset
is removed. Capture 4's rate then has the other sign, capture 5 does not
agree with its rate left over either, and the offset is removed at capture
6. Checked from capture 5, as the other cases are, the case fails on the
repaired RTL with -999.8 ns, so it is checked from the interval after
capture 6 and passes on both RTLs. The delay is a property of the agreement
rule, stated in section 7.1. Steps of alternating sign at every capture
would hold off the trim as long as they last; no case sends them.

``make ptp-time`` passed 20 cases in 692 s at 4 threads, with 1.3 ns worst
(100 ms). On release 1.1.2's RTL 5 of 20 failed, and the earlier 1 s case
failed on the repaired RTL with capture 4 checked (+7.3 ns), since the
offset is now removed one capture later. ``make time-step`` took 80 to 96 s
at 3 threads. The twelve sign-off bench runs took 10.8 s together on the
repaired RTL.

3 Run Z1 layout
===============

A clean clone of 26d191c, with an empty build folder and an empty HOME,
ran ``make THREADS=8 final handoff`` in 20 min 29 s. Synthesis gave 144,514
instances and 43,285 flops (run Y3: 142,358 and 43,242). Routing ended with
no violation, and the ECO added 138 hold buffers. The figures of the later
stages are listed below.

=======================================  ===============  ===============
Stage figure                             Run Y3 (1.1.2)   Run Z1 (1.1.3)
=======================================  ===============  ===============
utilization after placement              41%              41.3%
nets extracted at the final layout       177,678          176,980
clock spread after balance, SS           71.3 ps          63.9 ps
ECO hold before repair                   -17.42 ps        -5.07 ps
ECO nets routed again                    252              276
ECO setup and hold after repair          +73.34, +5.07    +93.88, +5.09
=======================================  ===============  ===============

The synthesized netlist has the SHA-256 prefix fd096f5af7d9783d and the
routed DEF 499e18f08b1a5016.

4 Run Z2: function part
=======================

``signoff run signoff/dunedin_vxp.toml --only
lock,design,bench,coverage,mutants -j 4`` on a copy of the working tree with
the repaired RTL and the new test trim passed lock, design, bench (17 of 17
items), coverage and mutants in 1,137 s. The draw reached 26 of 30 and 17 of
20 in control logic, with the survivors of release 1.1.2: 6, 7, 8 and 23,
and 94, 95 and 102 in control logic. Its bench still lacked the final form
of test time_step, which no sign-off run calls.

5 Run Z3: whole sign-off with --record
======================================

``signoff run signoff/dunedin_vxp.toml -j 4 --record``, the command that
``make signoff`` runs, judged run Z1 on the clean clone at b50513e, with an
empty HOME. It was started without make's wrapper, so the own checks and
the hand-off read-back of section 7 ran on their own. It took 9,702 s and
ended in SIGNOFF PASS, and wrote its 30 figures to ``runs/signoff.csv``.
Other work shared the machine in its first hour (the unit bench, the speed
grade's function checks and the hand-off read-back, 4 threads at most).

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2880 s
   PASS  slack        36 of 36 items passed, 4434 s
   PASS  mutants      2 of 2 items passed, 5802 s
   PASS  drc          3 of 3 items passed, 5841 s
           note: 174837 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 7054 s
   PASS  ir           2 of 2 items passed, 7249 s
   PASS  routing      5 of 5 items passed, 9702 s
   SIGNOFF PASS dunedin_vxp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that moved against run Y3 are listed below.

============================  ==================  ==================
Figure                        Release 1.1.2 (Y3)  Release 1.1.3 (Z3)
============================  ==================  ==================
setup, func SS                +73.3 ps            +94.1 ps
setup, shift SS               +759.1 ps           +740.1 ps
hold, worst (FF)              +5.0 ps             +5.1 ps
IR drop, worst rail           2.21%               2.24% (VSS)
power on the workload         173.2 mW            173.1 mW
synthesized cells             142,346             144,502
placed cells                  173,289             172,927
cell area                     28,310.5 um2        28,189.1 um2
wire                          1,583,937 um        1,598,743 um
mutants, all / control        24/30, 16/20        26/30, 17/20
coverage, lines / branches    98.8%, 97.0%        98.7%, 96.8%
============================  ==================  ==================

The mutant draw is that of release 1.1.2: the survivors are 6, 7, 8 and 23,
and 94, 95 and 102 in control logic. None lies in the new trim logic.

6 Run Z4: release run from the clean clone
==========================================

The clean clone of run Z1 was brought to 251392a, which adds the record of
run Z3 and nothing that the layout stages read, and ``make THREADS=8 signoff
SIGNOFF_FLAGS=--release`` rebuilt nothing and ran ``signoff run
signoff/dunedin_vxp.toml -j 4 --release``. Sign-off took 9,756 s with
nothing heavy beside it.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1137 s
   PASS  lvs          7 of 7 items passed, 1582 s
   PASS  gatesim      24 of 24 items passed, 2970 s
   PASS  slack        36 of 36 items passed, 4477 s
   PASS  drc          3 of 3 items passed, 5205 s
   PASS  mutants      2 of 2 items passed, 5493 s
   PASS  ir           2 of 2 items passed, 9148 s
   PASS  routing      5 of 5 items passed, 9756 s
   PASS  goals        18 of 18 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS dunedin_vxp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure lies within the record of run Z3 (32 of 32 items).
``make handoff-parasitics`` on the clone found each hand-off SPEF equal to
run Z4's parasitics (176,950 nets, +0.000% at SS, TT and FF). Release 1.1.3
is commit 251392a and tag ``v1.1.3``.

7 Own checks and hand-off views
===============================

``make own-checks`` on run Z1's layout passed: skew 64.9, 54.9 and 54.5 ps
and insertion 313.0, 241.3 and 205.0 ps at SS, TT and FF over 43,177 sinks,
hold cells 4.89% of cell area in 17,262 cells, SLVT 3.9% of 172,927 cells,
57.1% over the L (highest tile 58.6%), the floorplan check, scan shift
through 16 chains of 2,705 and 2,706 flops, and the four-state reset check.

The hand-off views were written by ``make handoff`` and read back. The LEF
read back with its 956 ports and pins as in the DEF. The Liberty read-back
failed at SS and TT on one arc, mac_ready's setup, and passed at FF:

.. code-block:: text

   port               arc                     flat       view view-flat
   mac_ready          setup                 815.31     808.38     -6.93  off by more than 5 ps
   handoff_check_timing FAIL  SS: 1 of 1776 port arcs differ from the flat block by more than 5 ps
   mac_ready          setup                 837.85     832.63     -5.22  off by more than 5 ps
   handoff_check_timing FAIL  TT: 1 of 1776 port arcs differ from the flat block by more than 5 ps
   handoff_check_timing PASS  FF: 1774 port arcs within 5 ps of the flat block

Every other arc lies within 0.5 ps. The flat side is timed in the open
timer and the views are written by the router's timer. Timed in the
router's own timer, the flat block reads 808.38 ps at mac_ready, the view's
figure. Along mac_ready's worst path (ten cells from the port to
u_egress_port.resp_outstanding) the two timers differ only at an AO331x1
(51.99 against 55.29 ps) and an AO32x1 (26.09 against 29.80 ps), so the
view is pessimistic by 6.93 ps. mac_ready has the only deep combinational
input path of the block, which is why no other arc shows it. Release
1.1.2's views differed there by up to 4.82 ps. Removing the reference pins from
the views SDC, or its derates, left the difference unchanged, and the open
timer's own timing model, written from the routed netlist, gave scalar arcs
without the derates, so it was not taken. The miss stands, and ``make
signoff`` now writes and reads back the views after sign-off, so that it
fails make without holding back the sign-off run (0cbb138).

8 Not run or open
=================

- The Liberty read-back fails at mac_ready's setup at SS and TT (section 7).
  The view is pessimistic, and the cause is the difference between the
  router's timer and the open timer on two AND-OR cells; it was not
  removed.
- A step of PTP time against the error of a frequency offset not yet
  removed delays the offset's removal to the second capture after the step
  (section 2), and steps of alternating sign at every capture hold off the
  trim while they last.
- The flow's own timing reports before the ECO still read the router's
  extraction.
- A frame whose datagram is too short for an RTP header has its RTP version
  checked on bytes past the IPv4 total length, so it can count 0x013 where
  a length drop might be expected. No case sends one.
- The speed grade was not laid out on the repaired RTL; its lock, design,
  bench and coverage passed on release 1.1.3's RTL at 0.8 ns.
