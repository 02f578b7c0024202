==============================================================================
r03: clock tree
==============================================================================

1 Runs
======

The first tree (run A: LVT BUFx12-class buffers, clusters of 24 within 30 um,
trunks on M4 to M7) reached 351 to 372 ps of insertion at SS by the router's
estimate, against the 300 ps design target and the 350 ps limit, with 9 to
12 levels. The SRAM clock pins, left on the leaf nets, landed at 473 ps. The
tree-only trials below ran on the same placement; latency is raw, at SS.

==========================================  ==========  =========
Setting                                     Latency ps  Skew ps
==========================================  ==========  =========
LVT, clusters 24 within 30 um               351-372     21.5
LVT, 32 within 40 um, slew 55               313-347     33
SLVT, 32 within 40 um, slew 55              299-321     21.5
SLVT, trunks on M6-M7                       276-300     23.4
SLVT, trunks on M5-M7                       293-317     23.5
SLVT, M6-M7, 40 within 50 um, slew 60       264-294     30.6
SLVT, M6-M7, 24 within 30 um, slew 45       293-312     19.5
==========================================  ==========  =========

2 Decisions
===========

The tree uses SLVT buffers with trunks on M6 and M7 (12 ohm/um against 19 on
M5), and clusters of 32 sinks within 40 um at 55 ps slew. Routed and
extracted, this setting had the lowest skew of its neighbours.

=================================  =========  ============
Setting                            Skew SS    Insertion SS
=================================  =========  ============
32 within 40 um, slew 55 (kept)    65.7 ps    318.1 ps
40 within 50 um, slew 60           69.7 ps    315.1 ps
24 within 25 um, slew 45           74.9 ps    320.5 ps
=================================  =========  ============

Each SRAM clock pin now has its own BUFx12 fed from the net above its nearest
leaf, which lands it 1 to 20 ps after the register mean; on the leaf net it
was 473 ps, and fed one level higher it was 40 to 60 ps early. Each lockup
latch rides the leaf of the register it follows: on a leaf of its own it was
the earliest sink, 41 ps ahead of the mean, and skew was 79.1 ps (run D). The
core_clk mux is moved to the centre of the scan flops before the tree, which
took 24 ps off the insertion when the placer had put it at the elbow pin.

About 29 ps of every skew figure is the 5% derate on both edges, which the
project's clock script counts; the routed tree itself spreads about 37 ps.

3 Open
======

Insertion at SS stays 12 to 26 ps above the 300 ps design target, because the
die is 457 by 228 um instead of the planned 362 by 181, so the farthest sink
is about 342 um from the root. It is within the 350 ps limit. Skew at SS is
within the 80 ps limit on run G (69.4 ps) but not the 60 ps target, and run H
measured 80.3 ps (r06).
