==============================================================================
r18: the 1.25 GHz speed grade built and judged (runs T to X)
==============================================================================

1 What was built
================

The speed grade ``dunedin_vxp_1g25`` (specification section 18) is release
1.1's RTL with the speed grade's local-time patch (``1g25/rtl.patch``), the
constraints of ``constraints/1g25`` and release 1.x's layout scripts,
built in its own folder, build/1g25. The commands are

::

   make THREADS=8 1g25-layout 1g25-design
   make THREADS=8 signoff-1g25 SIGNOFF_FLAGS=--record
   make 1g25-paths
   make 1g25-hold-groups

``make signoff-1g25`` also writes the hand-off views (``make
handoff-1g25``) and ends with the own checks (``make 1g25-own-checks``).
Runs T to V were built before the ECO's extraction of section 6 was added;
from 8c35dbc on, ``make 1g25-layout`` builds run X.
Release 1.x's stage inputs are unchanged: after the speed grade's files were
added, ``make final eco-layout`` rebuilt nothing (at 88340bd to d40f927).
The later commits add only the speed grade's extraction stage, whose rule
release 1.x does not ask for; that was read in the Makefile, not rebuilt.

=====  ======================================  ==============================
Run    What                                    Outcome
=====  ======================================  ==============================
T      first layout at 800 ps, release 1.1's   layout closed; bench fails 8
       RTL without the local-time patch        of 12 runs, so discarded
U      the patched RTL at 800 ps, whole flow   setup and hold met at every
                                               stage by the router's timing
V      whole sign-off of run U with --record   SIGNOFF FAIL: hold in shift
                                               at FF, -3.0 ps at 7 ends
W      run U's ECO on an extraction with the   the same layout as run U
       kit's via resistances (132d9e8)
X      run U's ECO on OpenROAD's extraction    the layout of release 1.2;
       of the balanced layout (8c35dbc)        sign-off timing in section 7
=====  ======================================  ==============================

2 Run T and the local time
==========================

Run T built release 1.1's RTL unchanged at 800 ps. Synthesis met 800 ps by
its layout estimate with 3 ps to spare (136,351 cells), routing left setup
at +18.16 ps, and the ECO stage found hold at -17.09 ps before its repair,
290 nets to reroute, and +5.05 ps after it.

Sign-off's bench on that RTL at a core_clk period of 0.8 ns (``signoff run
signoff/dunedin_vxp_1g25.toml --only lock,design,bench,coverage``) failed 8
of its 12 runs: packets left 29.6 ns before their release time, and the
local time read back by the pacing and timestep cases lay out of range. The
local time counter adds a fixed 8/9 ns a cycle (specification section 7.1),
which at 1.25 GHz runs 11% fast, far outside the counter's trim of 0.03%.
This is review item G1. The speed grade's patch sets the nominal increment to
0.8 ns (13,421,773 units of 2^-24 ns) and the capture's load latency to
25.70 ns (specification section 18.4). With it the same command passed:
4 groups, 17 of 17 bench items, and all 17 line-rate figures at 1000 words
per 1000 cycles. Run T's layout was not used further.

3 Run U, stage by stage
=======================

Run U is the patched RTL through the whole flow at 800 ps. It was built
twice, first from d40f927 and then from f5869a3 into an empty build folder
on another machine, with the same figures at every stage; the second build
is the one judged in run V. Its netlist (build/1g25/synth/dunedin_vxp.v)
has the SHA-256 prefix 175c415e50b459c7 and its routed DEF
(build/1g25/pnr/6_final.def) 124656f668b5e3b4. Figures are the router's own
timing on the flow constraints at SS (setup) and FF (hold) unless named
otherwise.

==================  =========================================================
Stage               Result
==================  =========================================================
synthesis           136,105 cells, 41,521 registers, 36,475.7 um2; 800 ps
                    met with 1 ps to spare by the layout estimate (FLOW-040)
floorplan           the L of release 1.x, 76,788 um2 of core; planned
                    utilization 0.519
placement           worst setup 0 ps after repair (45 endpoints repaired,
                    331 buffers for slew and capacitance), hold +8.76 ps
                    with ideal clocks
clock tree          15,323 hold buffers at 8,680 endpoints; the scan_en tree
                    559 buffers in 25 levels; setup +35.65 ps
clock balance       197 cells changed, 275 nets routed again; spread of the
                    port registers' arrivals 83.8 ps before, 58.8 ps by the
                    routed estimate, 64.2 ps after routing
global route        setup +14.18 ps, no overflow
detailed route      0 DRC violations, setup +16.57 ps, TNS 0
ECO                 before: setup +16.52 ps, hold -2.25 ps; 200 nets
                    rerouted; after: setup +16.52 ps, hold +5.09 ps, no
                    limit missed, 0 DRC violations
final               TNS 0 in both checks; GDS merged; picture written
==================  =========================================================

The layout picture ``doc/layout_1g25.png`` is run X's, written by
``flow/picture.tcl`` through ``make 1g25-layout``; run U's looked the same. The macros, pins and L are release
1.x's, as the speed grade requires.

Setup closed at 800 ps on this first attempt, a new synthesis at 800 ps and
the whole flow: no RTL change for timing was needed, and none was made.

4 Worst paths by group
======================

``make 1g25-paths`` runs ``scripts/path_table.tcl`` on run U's placed
layout (estimated wires, ideal clocks) and on its routed layout with the
flow's extraction and the tree propagated, in func at SS. No endpoint
misses at either stage in any group.

==============  =====================  =====================
Group           Routed: missed, worst  Placed: missed, worst
==============  =====================  =====================
sram_in         0, +224.7 ps           0, +187.8 ps
sram_out        0, +264.5 ps           0, +240.3 ps
port in         0, +87.2 ps            0, +98.8 ps
port out        0, +139.2 ps           0, +191.6 ps
release_sched   0, +34.0 ps            0, +38.6 ps
repack          0, +27.9 ps            0, +25.0 ps
reorder         0, +37.1 ps            0, at least +61.3 ps
cross_module    0, at least +44.6 ps   0, +43.6 ps
all             0, +16.7 ps            0, +25.0 ps
==============  =====================  =====================

A worst figure is the first path of that group among the 50 worst; "at
least" marks a group with no path among them. The first ten paths after
routing and the release scheduler's first (excerpt of
``build/1g25/paths/1g25_route.log``, synthesis suffixes dropped):

::

     # group             slack cells bufs  wire%  data ps  start -> end
     1 ptp_time           16.7    17    3    0.4    648.2  u_ptp_time.divisor_48k[0]/QN -> u_ptp_time.remainder_48k[30]/D
     2 release_time       19.7    17    3    0.3    632.9  u_release_time.stage6[0]/QN -> u_release_time.stage7_margin[30]/D
     3 release_time       25.8    16    0    0.4    627.5  u_release_time.stage5_ticks[5]/QN -> u_release_time.stage6_low[31]/D
     4 release_time       26.2    18    3    0.3    627.2  u_release_time.stage6[0]/QN -> u_release_time.stage7_margin[31]/D
     5 release_time       27.2    15    1    0.4    635.5  u_release_time.stage5_ticks[5]/QN -> u_release_time.stage6_low[34]/D
     6 release_time       27.5    16    1    0.4    637.1  u_release_time.stage5_ticks[5]/QN -> u_release_time.stage6_low[26]/D
     7 repack             27.9    18    0    0.4    643.8  u_repack.template_data[64]/QN -> u_repack.stage5_ip_sum[17]/D
     8 release_time       28.1    15    1    0.4    625.4  u_release_time.stage5_ticks[5]/QN -> u_release_time.stage6_low[25]/D
     9 release_time       28.2    15    2    0.4    632.4  u_release_time.stage5_ticks[12]/QN -> u_release_time.stage6_high[33]/D
    10 release_time       29.8    16    0    0.4    623.8  u_release_time.stage5_ticks[5]/QN -> u_release_time.stage6_low[32]/D
    ...
    16 release_sched      34.0    17    1    1.7    623.0  u_release_sched.due_valid[227]/QN -> u_release_sched.check_select[2]/D

   worst of          slack cells bufs  wire%  data ps  start -> end
   sram_in           224.7     0    2   80.0    355.1  u_buffer.g_bank[2].wdata[58]/QN -> u_buffer.g_bank[2].g_macro[0].u_sram.u_macro/wd_in[58]
   sram_out          264.5     1    0   78.1    211.4  u_buffer.g_bank[2].g_macro[2].u_sram.u_macro/rd_out[68] -> u_buffer.g_bank[2].g_macro[2].u_sram.rdata[68]/D
   port_in            87.2     6    2    3.0    267.9  mac_ready -> u_egress_port.queue_count[2]/D
   port_out          139.2     0    4    5.8    239.4  u_egress_port.mac_side[10]/QN -> mac_side[10]

At placement the worst path is the repacker's UDP sum (stage4_udp_sum to
stage5_udp_sum, 18 cells, +25.0 ps), then the parser's header masks
(+33.3 ps) and release_time's adjust (+36.7 ps). The paths that missed in
release 1.1.1 at 800 ps (runs record r17) now meet: the release scheduler's
due check by +34.0 ps (17 cells, against 23 before) and the parser's
checksum (acc_ip) by +42.8 ps. Wires stay under 2% of every listed delay,
so the netlist, not the floorplan, sets the clock.

The script's refusal of a bad input was seen once: ``make paths
PATHS_DEF=build/1g25/pnr/missing.def`` stopped with ``path_table FAIL  no
file in CHECK_DEF`` and make's error.

5 Sign-off of run U (run V)
===========================

``make THREADS=8 signoff-1g25 SIGNOFF_FLAGS=--record`` from f5869a3 (run
V) took 2 h 34 min at four jobs and ended in SIGNOFF FAIL: 27 groups
passed, slack failed, and 6 had nothing to judge. Excerpt of its report:

::

   FAIL  slack        35 of 36 items passed, 4682 s
           fail hold/shift/FF: -0.003002 ns (at least 0), tod_time[57] to u_ptp_time.tod_seconds_port[25]$_DFF_P_/D; 7 of 84487 endpoints miss, by 0.01653 ns in all
   PASS  ir           2 of 2 items passed, 4976 s
   PASS  drc          3 of 3 items passed, 6296 s
   PASS  routing      5 of 5 items passed, 9207 s
   PASS  goals        18 of 18 items passed, 0 s
   SIGNOFF FAIL dunedin_vxp_1g25 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its other figures: setup +20.8 ps in func at SS (ptp_time's divisor_48k
to remainder_48k, the path table's first path), hold +3.3 ps in func at
FF and +7.4 ps in shift at TT; IR drop 2.16% on VDD and 2.32% on VSS;
182.9 mW on the workload; 13 of 13 electrical items; DRC on 212 of 1,058
windows, LVS by tracing, the 12 bench runs and 24 gate-level runs at
0.8 ns, equivalence, 26 of 30 mutants (survivors 6, 7, 8 and 22, as in
release 1.1.1) and all 18 goals, the 17 line-rate figures among them at
1000, passed. The 30 figures that ``--record`` wrote to
``runs/signoff.csv`` were not kept, since run V's layout is not the
release's.

The missing path runs from the tod_time pin, through four hold buffers and
an input buffer, to the ptp_clk register that captures it, in shift, where
the tester drives tod_time on scan_clk at the mean clock arrival of the
scan_clk registers. The capture clock reaches the register through the ptp
clock mux 35.5 ps after the reference register's clock at FF.

6 The cause, and runs W and X
=============================

The ECO stage had padded every hold end within 5 ps on its own
extraction, and left +5.09 ps. The same path, timed in the ECO's own way
(modes func and shift at SS and FF in one session) on run U's routed
layout, read +5.14 ps on the router's extraction (``6_final.spef``) and
-2.99 ps on sign-off's parasitics of the same layout: the parasitics, not
the timing session, make the 8 ps.

Run W took the first reading of the cause: the technology LEF gives the
cut layers no resistance, so an extraction might count the vias as 0 ohm.
``flow/extract_vias.tcl`` (132d9e8) gave V1 to V8 the kit's 6.3 to
17.2 ohm a cut and extracted the balanced layout with the router for the
ECO (ECO_SPEF_DIR). That extraction differed from the router's own at 4,141
of its lines, each by under 0.2%, and the ECO made run U's layout again
(routed DEF 124656f668b5e3b4). The vias were not the cause.

A comparison of the two files over their 171,798 common nets showed it:
sign-off's extraction has a median of 0.84 times the router's capacitance a
net (260.0 against 281.8 pF in all, 8% less) and 1.02 times its
resistance. Sign-off extracts with OpenROAD from the DEF, with the same
rules file; why the router's own extractor reads more was not traced. Less
capacitance makes the data paths faster, so sign-off sees less hold slack
(and more setup slack) than the flow.

Run X (8c35dbc) replaces run W's script with ``flow/extract_rc.tcl``, run
by OpenROAD: it reads the balanced DEF, gives the cut layers the kit's via
resistances and writes build/1g25/pnr/rc, which the speed grade's ECO reads.
Its capacitance and resistance equal sign-off's parasitics of run U within
0.05% in all over the common nets (median ratio 1.0000). On it the ECO
found:

::

   ECO parasitics: sign-off parasitics in build/1g25/pnr/rc
   ECO worst slack and limit misses before: setup 20.61 hold -10.35 limits 0
   ECO nets routed again: 250
   ECO worst slack and limit misses after: setup 20.61 hold 5.07 limits 0

(eco.tcl prints "sign-off parasitics" for any folder given in
ECO_SPEF_DIR; here it is the speed grade's own OpenROAD extraction, not a
file of a sign-off run. Its "after" line is timed on the router's
extraction of the repaired layout.) Detailed routing ended with 0
violations, the final stage with TNS 0 in both checks, and the routed DEF
of run X has the SHA-256 prefix 24dba52c8c279716. Release 1.x's ECO and
extraction are unchanged.

7 Run X: sign-off timing and own checks
=======================================

``signoff run signoff/dunedin_vxp_1g25.toml --only slack,electrical,clocks
-j 4 --out build/1g25/signoff_timing`` on run X (8c35dbc) timed both modes
at SS, TT and FF on sign-off's own extraction. Excerpt:

::

   PASS  electrical   13 of 13 items passed, 2413 s
   PASS  slack        36 of 36 items passed, 2418 s
   PASS  clocks       13 of 13 items passed, 5976 s
   SIGNOFF PARTIAL dunedin_vxp_1g25 (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics

=====  =====================  =====================
Mode   Setup, SS / TT / FF    Hold, SS / TT / FF
=====  =====================  =====================
func   +20.8 / +165.8 /       +10.3 / +7.4 / +5.1
       +208.0 ps              ps
shift  +658.5 / +700.1 /      +10.3 / +7.4 / +5.1
       +724.1 ps              ps
=====  =====================  =====================

The worst setup path is run U's (ptp_time's divisor_48k[0] to
remainder_48k[30], +20.8 ps), and the worst hold at FF is +5.1 ps in
both modes (the egress port's queue entries, the repacker's sequence
offsets), where run V had -3.0 ps. The time-of-day inputs are no longer
among the worst hold paths. This is a partial run: the other groups of a
whole run were not run on run X, and its figures are not recorded.

The path table after routing (``make paths`` on run X's routed DEF and
the router's extraction) is run U's to the tenth of a ps: no endpoint
missed, worst +16.7 ps, SRAM in and out +224.7 and +264.5 ps, pins in and
out +87.2 and +139.2 ps.

Own checks of run X (``make 1g25-own-checks``, on the router's
extraction ``6_final.spef``), all PASS:

=============================  ===========  ===========  ===========
core_clk, 41,413 sinks         SS           TT           FF
=============================  ===========  ===========  ===========
earliest arrival               268.9 ps     201.3 ps     162.9 ps
mean arrival                   299.5 ps     225.4 ps     184.3 ps
latest arrival (insertion)     333.8 ps     251.8 ps     207.9 ps
skew (limit 80 ps)             64.9 ps      50.5 ps      45.0 ps
=============================  ===========  ===========  ===========

- hold and delay cells: 6.07% of standard-cell area in 20,019 cells (run U:
  6.06% in 19,993)
- SLVT share: 5.3% of 167,826 cells
- utilization over the L: 56.0%, highest tile 57.9%
- floorplan check, scan trace (16 chains, 41,521 flops), scan shift
  through all 16 chains and the four-state reset check: pass

``make 1g25-hold-groups`` on run X passed in both modes at SS, TT and FF.
Hold and delay cells by endpoint group, and the worst hold slack of each
group on the final layout (router's extraction, ps):

::

   endpoint group           cells   area um2  share %
   SRAM input pins           2488     212.05     0.78
   scan, across domains         0       0.00     0.00
   scan, one domain         13410    1092.68     4.00
   functional paths          4121     352.82     1.29
   all hold cells           20019    1657.56     6.07

   group          func_SS   func_TT   func_FF  shift_SS  shift_TT  shift_FF
   sram              59.0      25.2       6.0      59.0      25.2       6.0
   scan_cross        47.6      30.0      18.2      47.6      30.0      18.2
   scan_within       12.3       7.4       5.0      12.3       7.4       5.0
   functional        11.4      10.4       5.3      11.4      10.4       5.3

Run U had 19,993 cells (6.06%): 2,483 at SRAM inputs (54.4 / 25.0 /
6.0 ps), 13,398 in-domain scan (13.7 / 7.8 / 5.1 ps in func) and 4,112
functional (5.1 ps in shift at FF).

8 Hand-off views
================

``make 1g25-handoff`` on run X wrote the views into build/1g25/handoff and
read them back: the abstract passed with 956 ports, the pins of the DEF and
456.84 x 228.42 um, and the Liberty views at SS, TT and FF each passed with
1,774 port arcs within 5 ps of the flat block. ``make 1g25-equiv`` proved
run X's routed netlist equal to the speed grade's RTL (verdict EQUIVALENT,
with scan_en held at 0, as for release 1.x).

9 Open
======

- Release 1.2 is not signed off. Run X has passed sign-off's slack,
  electrical and clocks groups in a partial run only (SIGNOFF PARTIAL); a whole run of run X
  with ``--record``, then a release run from a clean checkout, are still to
  be made, and the tag v1.2 waits for them. Run V's figures for the other
  groups (IR, power, DRC, LVS, routing, goals, mutants and the rest) are of
  run U's layout, which run X changes by 250 rerouted nets and 26 hold
  cells.
- The flow's own timing (ECO, final stage, path tables, own checks) still
  reads the router's extraction, which is 8% heavier in capacitance than
  sign-off's: setup figures there are pessimistic and hold figures
  optimistic by up to about 8 ps. Only the speed grade's ECO repairs on
  OpenROAD's extraction. Release 1.x, signed off in its own runs, keeps its
  flow.
- The cause of the router's higher capacitance was not traced.
- The commit 132d9e8 states the via resistances as the cause; run W showed
  that they were not, and 8c35dbc replaced that stage.
