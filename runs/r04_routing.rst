==============================================================================
r04: routing
==============================================================================

1 Runs
======

Run B cut the global-route capacity of M2 by 0.5, M3 and M4 by 0.3, M5 by
0.2, M6 by 0.25 and M7 by 0.15, and left 1,970 tracks over capacity, mostly
on M6 and M4; its fill step also failed for want of SLVT fillers. Run C with
smaller cuts (0.3, 0.15, 0.15, 0.1, 0.1, 0.1) left 18 tracks, all in the
5.4 um channels between the bank macros, on the horizontal layers that reach
their west-facing pins. The congestion map showed at most 33% use on any
layer, so from run F no cut is applied: global routing then has no overflow
and detailed routing is clean in under 20 s.

=====  ==============================  ===============  ==========
Run    Capacity cuts, M2 to M7         Global overflow  Router DRC
=====  ==============================  ===============  ==========
B      0.5, 0.3, 0.3, 0.2, 0.25, 0.15  1,970 tracks     0
C      0.3, 0.15, 0.15, 0.1, 0.1, 0.1  18 tracks        0
D      0.15, 0.05, then none           1 track          0
F-H    none                            0                0
=====  ==============================  ===============  ==========

2 Sign-off on run D
===================

The first sign-off slack and electrical run on a routed layout (run D) gave
the lines below.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between:
           mac_ready, ptp_rst_n, tod_sync
   FAIL  slack        33 of 36 items passed
           fail hold/shift/FF: -0.011473 ns; 65 of 84251 endpoints miss

Every switching port now gets a buffer at placement. The hold misses are the
record of r05.
