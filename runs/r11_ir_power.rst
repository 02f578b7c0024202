==============================================================================
r11: static IR drop and power of the routed block (run J)
==============================================================================

1 Grid and feed
===============

The block is fed by the chip's bumps on M9. Each rail has a bump every 50 um,
and sign-off's ir group feeds each bump over the footprint of its 16 um pad,
every 4 um along the strap under it. VDD has 33 bumps and VSS 30. The grid
below them is the one of specification section 12, with M8 straps every
12.5 um per rail since run J.

The limit is 3% of the supply per rail. Sign-off solves each rail at 0.70 V,
where 3% is 21.0 mV. Specification section 12 states the same 3% as 18.9 mV
at the slow corner's 0.63 V, and both are given below.

Every figure in this record comes from run J's whole sign-off run (record
r08, section 5), whose ir and power groups passed. Run K's routed DEF and
SPEF are byte for byte those of run J, and the ir group of run K's whole
sign-off run (record r09) gave the same drop on both rails to the last
digit, with the same worst points and the same maps from
``scripts/ir_map.py``.

2 Drop per rail
===============

The worst static drop of each rail is given below, from the voltage of every
cell and macro supply pin in sign-off's ir folder. Every figure rests on the
SRAMs' assumed power (section 4), so all of them are estimates.

====  ==============  =========  =========  =============================  ===========
Rail  Worst drop      Of 0.70 V  Of 0.63 V  Place                          Mean drop
====  ==============  =========  =========  =============================  ===========
VDD   14.45 mV (est)  2.06%      2.29%      (447.4, 43.0) um, bank 2 east  3.17 mV
VSS   15.40 mV (est)  2.20%      2.44%      (9.4, 185.2) um, bank 1 west   5.05 mV
====  ==============  =========  =========  =============================  ===========

The lines below are sign-off's own, and the map script gives the same worst
drop and its place.

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.44e-02 V
   Percentage drop  : 2.06 %
   Net              : VSS
   Worstcase IR drop: 1.54e-02 V
   Percentage drop  : 2.20 %

   VDD: 1208552 points, worst drop 14.45 mV (2.06% of 0.70 V) at (447.380, 43.008) um
        on u_buffer.g_bank\[2\].g_macro\[2\].u_sram.u_macro
   VSS: 1208552 points, worst drop 15.40 mV (2.20% of 0.70 V) at (9.440, 185.208) um
        on u_buffer.g_bank\[1\].g_macro\[0\].u_sram.u_macro

Both worst points lie on a macro, whose load the solver takes at one node at
its centre. The VDD worst is the last macro of the east bank, 34 um past the
last column of VDD bumps (x = 413.58 um), as in run I, when the M8 straps
ran every 25 um. The VSS worst is the first macro of bank 1 at the west edge
of the northwest tile. The first column of VSS bumps stands at x = 38.58 um,
29 um east of that macro's centre, where VDD has a column at 13.58 um. The
floorplan check of run J, with the cell power spread evenly over the rows,
read 12.70 mV on VDD and 10.80 mV on VSS.

3 Drop maps
===========

Each map shows the worst drop within every square micron of the L, the
macros, which hold no cell pins, as grey boxes and the worst point as a red
cross. The scale of each
runs from 0 to that rail's worst drop.

.. image:: ../doc/ir_VDD.png

.. image:: ../doc/ir_VSS.png

The maps are drawn by ``scripts/ir_map.py`` from sign-off's ir folder. It
reads the outline and the macros from the layout folder beside it, or from
the DEF given with --def, and fails when a voltage file is missing or a rail
exceeds the limit.

.. code-block:: text

   $PYTHON_EXE scripts/ir_map.py build/signoff/K-whole/ir --out doc

4 Power on the workload
=======================

Sign-off's power group times the routed block at TT and 0.70 V with the
toggle rates of the bench's test workload (762 packets, 12,052 words in and
out at 1000 words per kcycle). The table below sums its instance powers by
kind, with the registers and the clock network as the power group lists
them.

==========================================  ==========  ==========  =======  ===========
Part                                        Internal    Switching   Leakage  Total
==========================================  ==========  ==========  =======  ===========
registers and latches (41,523)              49.73 mW    2.52 mW     0.12 mW  52.37 mW
clock network (1,957 cells)                 4.99 mW     12.88 mW    0.04 mW  17.91 mW
hold and delay cells (18,771)               1.55 mW     0.47 mW     0.02 mW  2.04 mW
other logic                                 3.27 mW     8.15 mW     0.16 mW  11.58 mW
standard cells                              59.54 mW    24.01 mW    0.34 mW  83.89 mW
SRAM views at TT (est)                      36.46 mW    2.51 mW     1.55 mW  40.51 mW
SRAM power added by the ir group (est)      -           -           -        45.00 mW
VDD, fed to the solver (est)                -           -           -        169.41 mW
==========================================  ==========  ==========  =======  ===========

The block has one supply, so VDD delivers 169.41 mW, or 242 mA at 0.70 V,
and VSS returns the same current. The ir group adds 4 mW to each 256x128 and
2.5 mW to each 256x64 on top of the power that the macros' own views give
with the bench's activity (3.2 to 3.7 mW per 256x128, 3.2 mW per 256x64).
Each 256x128 therefore loads the grid with 7.2 to 7.7 mW and each 256x64
with 5.7 mW, half of the 169 mW in all.

5 Estimates and what went unchecked
===================================

The SRAMs have one typical view. Their power at TT and the 45 mW added to it
are both assumptions, and they carry half of the load that the solver
spreads, so every drop figure above is an estimate, as are the SRAM rows and
the total of section 4. The standard-cell power rests on the bench's
activity and the router's extraction read at TT.

Only static drop was analysed. Dynamic drop, electromigration against a
limit and the drop at SS and FF were not checked. The ir group judges the
percentage of 0.70 V, and against the 18.9 mV of the specification both
rails keep 3.5 mV or more in hand.
