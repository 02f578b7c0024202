==============================================================================
r05: ECO in sign-off's modes
==============================================================================

1 Cause
=======

In mode shift the time-of-day inputs are timed on scan_clk with the tester's
3 ns budget. The flow's constraints time both modes at once and do not hold
those inputs, so no stage repaired them, and sign-off found 65 endpoints
short of hold at TT and FF in shift (run D, -11.5 ps at FF). The ptp_clk
registers reach scan_clk through their own mux and tree, away from the mean
arrival that the budget counts from.

2 Fix
=====

The ECO stage now times sign-off's own modes, func and shift at SS and FF, as
scenes, and repairs only the endpoints that miss, with every other cell
locked. Its first version (run E) padded 3,360 cells for 4 failing ends,
because the repair kept slack in hand at ends that met; it now pads only
missing ends.

=====  ===================================  ==============  =============
Run    Hold before ECO                      Cells added     Nets rerouted
=====  ===================================  ==============  =============
E      -2.4 ps                              3,360           -
F      -11.8 ps, shift FF, 65 ends          63 to 65        130 to 136
G      -15.5 ps, shift FF, 65 ends          65              136
=====  ===================================  ==============  =============

Rerouting the touched nets was clean in 2 s.

3 Sign-off on run G
===================

Sign-off's slack, electrical and routing checks then passed on run G.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.8889 setup_slack_ns=0.081169 hold_slack_ns=0.001921
   PASS  routing      5 of 5 items passed (wire_length_um=1.5886e+06)

=====  ===================  ===================  ===================
Mode   SS setup / hold      TT setup / hold      FF setup / hold
=====  ===================  ===================  ===================
func   +81.2 / +17.9 ps     +207.3 / +10.1 ps    +252.2 / +2.3 ps
shift  +708.2 / +17.9 ps    +750.6 / +10.1 ps    +774.9 / +1.9 ps
=====  ===================  ===================  ===================

The project's own checks on run G gave skew of 69.4, 58.0 and 52.7 ps and
insertion of 312.3, 240.2 and 200.5 ps at SS, TT and FF, hold cells at 5.51%
of standard-cell area, SLVT at 5.4% of 165,746 cells and utilization at
55.6% of the L. Run G's layout was replaced by run H when the RTL changed.
