==============================================================================
r01: trial synthesis and RELEASE_LANES
==============================================================================

1 Runs
======

Synthesis ran at SS with LVT as the main flavour and SLVT allowed, at the
real core_clk period, with registers kept as written (runs S1 and S2 of the
table of runs). The first synthesis of the integrated RTL counted the cells
for each legal RELEASE_LANES, as listed below.

=============  =========  ==========  ===========  ==========
RELEASE_LANES  Instances  Flip-flops  Inverters    SLVT share
=============  =========  ==========  ===========  ==========
4              140,022    -           -            -
8              135,153    41,343      34,785       3.0%
16             137,523    -           -            -
=============  =========  ==========  ===========  ==========

2 Decision
==========

Every setting gives about 2.7 times the planned 50,000 instances, so
RELEASE_LANES stays at 8, the setting nearest the planned size. The count is
high for two reasons. The design holds 41,343 flops against the plan's
17,000: the due table alone has 9,984, the sequence offsets 4,096, and the
384-bit data path's stages, queues and skid registers about 11,000. About
35,000 instances are inverters, because the kit's flops have only an inverted
output and each register keeps the polarity of its RTL. Synthesis's size
check allows 150,000 cells without buffers and ties, and S1 had 134,828.

3 Long paths
============

With ideal clocks and no wire buffering, S1's worst paths were in the
parser, where one register fanned out to 132 loads. The lines below are from
its worst-path report.

.. code-block:: text

   -123.8  18 levels  fanout 132  vxp_parser  w0_ihl -> s1_mask_pay
    -81.7  17 levels  fanout 132  vxp_parser  w0_ihl -> pay_position
    -26.4  17 levels  fanout 22   vxp_release_time  stage5_48k -> stage6_low
    -17.7  26 levels  fanout 4    vxp_release_time  stage6_phase -> stage7_offset

The parser now decodes IHL at word 0 into one-hot selects, one copy for each
group of readers, and release time registers partial operands a stage
earlier (74cf9b8). S2's worst path was then -77 ps, in release-time request
logic that the change had not touched, because synthesis lays out the cells
afresh on each run. Placement repair meets these paths (run P1, +28.9 ps), so
no further RTL change was made for them.

======================  =========  =========
Figure                  S1         S2
======================  =========  =========
worst slack, ideal      -123.8 ps  -77.2 ps
total negative slack    -4,218 ps  -2,678 ps
======================  =========  =========

S3 is the synthesis of the RTL that run H placed and routed (9709c13):
136,040 instances, 41,521 flops, 35,085 inverters, 21,345 um2 of cells and
an SLVT share of 4.4%.
