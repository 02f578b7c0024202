==============================================================================
r06: whole sign-off of run H, and the final layout of run I
==============================================================================

1 Run H
=======

Run H was the first layout built entirely from committed scripts, on the RTL
of 9709c13: clock tree, routing with no overflow and no router markers, and
the ECO stage in sign-off's modes, which found nothing to repair. A whole
sign-off run judged it, with a saved copy of its database, DEF, GDS and
netlist. The kernel's out-of-memory killer stopped it at its DRC step, where
the sign-off process held 38 GB, while a CI test ran beside it, so a whole
run at this size needs the machine to itself. The checks it had finished are
below.

.. code-block:: text

   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail latch: 2 latches not listed under [[allow]] what = "latch":
           scan_lockup_14_0, scan_lockup_14_1
           fail unread_input: 30 unread inputs not listed under [[allow]]
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed, 800 s
   PASS  placement    4 of 4 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  crossings    5 of 6 items passed
           fail other/core_rst_n: core_rst_n, ptp_rst_n: matches no crossing
           that an earlier entry has not taken

Both failures were in the configuration, not the design. The two lockup
latches and the reserved input bits (fab_side bits 31 to 18, time-of-day
bits 79 to 64) are now listed with their reasons, and the crossing entry for
the reset pins in mode shift was removed, because sign-off searches crossings
in mode func only. Every crossing of mode func matched its listed scheme.

2 Run I
=======

In mode func the scan chains' last flops drove scan_out directly, with no
output delay, and the early sign-off of the placed layout refused it (16
outputs with no set_output_delay). Each chain now ends in an AND with
scan_en, so scan_out is a constant 0 in mode func, as in the RTL. Run I is
run H's flow with that change, and the early sign-off of its placed layout
then passed constrained (19 of 19), sdc (24 of 24) and exceptions (3 of 3).

The project's own checks on run I's extracted layout gave the figures below.

=================================  ===========================  ===========
Check                              Result                       Limit
=================================  ===========================  ===========
core_clk skew, SS / TT / FF        90.1 / 71.8 / 61.6 ps         80 ps
core_clk insertion, SS / TT / FF   328.1 / 249.6 / 206.3 ps      350 ps
hold and delay cells               5.55% of cell area           under 10%
SLVT share                         5.8% of 165,263 cells        25%
utilization over the L             55.7%, highest tile 58.4%    -
floorplan check                    all checks passed            -
scan trace and shift               16 chains, 41,521 flops      -
four-state reset check             control outputs known        -
=================================  ===========================  ===========

Hold cells by endpoint group: SRAM input pins 0.63%, scan paths within one
domain 3.89%, functional paths 1.03%, cross-domain scan paths 0%.

Sign-off then judged run I by groups, because a whole run needs the machine
to itself. The lines below are from those runs.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.001243 ns (at least 0), tod_time[7] to
           u_ptp_time.tod_nanoseconds_port[7]$_DFF_P_/D; 10 of 84487 endpoints
           miss, by 0.006492 ns in all
   PASS  structure    7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      5 of 5 items passed
   figures: wire_length_um=1.5627e+06 power_mw=169.52
   ERROR ir           0 of 2 items passed
           error drop/VDD: power.sources: ['M9', 213.58, 229.0] lies on no wire

The worst slack of each mode and corner is given in the table below, in ps.

=====  ===============  ===============  ===============
Mode   SS setup / hold  TT setup / hold  FF setup / hold
=====  ===============  ===============  ===============
func   +83.0 / +13.0    +223.5 / +8.3    +266.3 / +0.6
shift  +768.3 / +13.0   +797.0 / +8.3    +814.4 / -1.2
=====  ===============  ===============  ===============

The ten hold misses are the time-of-day inputs in mode shift at FF, which
the ECO stage had timed at or above 0; its next round repairs them with a
margin. The IR check refused two feed points of the top bump row that lay
past the end of their strap; the generator now keeps only points inside the
die (a6658b1), and the IR drop of the routed block is still to be judged.

3 Open: skew at SS
==================

Skew at SS is 90.1 ps, over the 80 ps limit; run G had 69.4 ps on the earlier
RTL. The earliest sink is a sequence-offset flop of repack with a plain
enable (238.0 ps) and the latest a slot-descriptor flop of reorder behind its
entry's clock gate (328.1 ps). The tree builder balances gated branches
against free ones only coarsely, and about 29 ps of the figure is the 5%
derate on both edges, which the project's script counts. The next attempt is
to upsize or clone the clock gates with the largest fan-out before the tree,
or to balance their leaves after it. The miss stands in signoff/pending.
