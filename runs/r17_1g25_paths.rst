==============================================================================
r17: release 1.1.1 timed at 800 ps (run R)
==============================================================================

1 What was timed
================

Run R times release 1.1.1's layouts against the constraints of the 1.25 GHz
speed grade (``constraints/1g25/dunedin_vxp_func.sdc``: core_clk at 800 ps,
fabric 400 ps, MAC 360 ps in and 320 ps out), in mode func at SS, before any
work on the speed grade. The layouts were rebuilt on this machine by ``make
final eco-layout`` from 6f80340; their netlists and routed DEFs have the
hashes of runs O and Q (runs record r16, section 5), so they are release
1.1.1's. The script is ``scripts/path_table.tcl``, run by

::

   make paths PATHS_DEF=build/eco/pnr/6_final.def PATHS_SPEF=build/eco/pnr/6_final.spef PATHS_NAME=release111_route
   make paths PATHS_DEF=build/pnr/2_place.def PATHS_NAME=release111_place

The routed layout is the ECO's final database with its own extraction
(``6_final.spef`` of the flow's finish stage) and the tree propagated. The
placed layout is release 1.0's (the ECO changed only the routed database),
with wires estimated from placement and ideal clocks, as the flow times it
at that stage. Neither is sign-off's extraction.

Each row is the worst path to one endpoint. Cells counts the cells that the
data passes, buffers and inverters apart; bufs counts those; wire% is the
share of the data delay spent in wires; data is the delay from the launch
clock pin to the end. A group is the unit that holds both ends, or
cross_module where they lie in two units; SRAM and pin paths have groups of
their own.

2 Misses by group
=================

=============  =====================  =====================
Group          Routed: missed, worst  Placed: missed, worst
=============  =====================  =====================
sram_in        0                      0
sram_out       0                      0
port           0                      0
release_sched  1, -8.9 ps             17, -49.1 ps
repack         0                      2, -22.4 ps
reorder        0                      15, -38.5 ps
cross_module   0                      21, -30.2 ps
parser         1, -12.5 ps            7, -26.1 ps
ptp_time       0                      31, -49.9 ps
release_time   0                      22, -47.9 ps
egress_port    0                      27, -38.2 ps
buffer         0                      56, -36.0 ps
config         0                      6, -6.7 ps
all            2, TNS -21.4 ps        204
=============  =====================  =====================

3 The 50 worst paths after routing
==================================

Excerpt of ``build/1g25/paths/release111_route.log``. Bit indices are kept
and synthesis suffixes dropped.

::

     # group             slack cells bufs  wire%  data ps  start -> end
     1 parser            -12.5    16    4    1.2    687.8  u_parser.t3_sop/QN -> u_parser.acc_ip[21]/D
     2 release_sched      -8.9    23    0    0.8    662.6  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[2]/D
     3 release_sched       2.9    23    0    0.8    643.3  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[15]/D
     4 release_sched       4.8    22    0    0.7    645.0  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[22]/D
     5 repack              6.0    18    3    0.6    662.4  u_repack.template_data[48]/QN -> u_repack.stage5_udp_sum[17]/D
     6 release_sched       6.3    23    0    0.7    638.0  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[23]/D
     7 release_sched       7.1    23    0    0.7    640.0  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[3]/D
     8 parser              7.5    14    4    1.2    666.3  u_parser.t3_sop/QN -> u_parser.acc_ip[20]/D
     9 repack              7.7    18    2    0.4    639.9  u_repack.template_data[64]/QN -> u_repack.stage5_ip_sum[16]/D
    10 release_sched       8.0    22    1    0.8    632.6  u_release_sched.due_valid[249]/QN -> u_release_sched.check_select[0]/D
    11 release_sched       8.7    23    0    0.4    642.9  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[14]/D
    12 repack             10.6    20    4    0.5    655.8  u_repack.template_data[48]/QN -> u_repack.stage5_udp_sum[19]/D
    13 ptp_time           10.7    20    1    0.6    681.2  u_ptp_time.counter[0]/QN -> u_ptp_time.load_error[31]/D
    14 repack             11.0    18    0    0.4    624.3  u_repack.stage4_src_ip[17]/QN -> u_repack.stage5_udp_register_sum[15]/D
    15 repack             11.0    17    1    0.4    624.8  u_repack.stage4_src_ip[17]/QN -> u_repack.stage5_udp_register_sum[16]/D
    16 repack             11.5    19    1    0.3    636.8  u_repack.template_data[64]/QN -> u_repack.stage5_ip_sum[15]/D
    17 release_sched      11.6    23    0    0.5    644.9  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[10]/D
    18 release_sched      11.7    23    0    0.5    644.7  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[26]/D
    19 repack             12.9    18    1    0.4    634.6  u_repack.template_data[64]/QN -> u_repack.stage5_ip_sum[17]/D
    20 reorder            13.3    20    5    1.2    665.5  u_reorder.forward_first/QN -> u_reorder.decode_within/D
    21 ptp_time           13.8    20    3    0.5    644.8  u_ptp_time.quotient_48k[0]/QN -> u_ptp_time.load_48k[31]/D
    22 release_sched      14.3    23    0    0.5    642.2  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[18]/D
    23 release_sched      14.8    22    1    0.8    625.0  u_release_sched.due_valid[249]/QN -> u_release_sched.check_select[8]/D
    24 repack             15.4    20    4    0.5    652.5  u_repack.template_data[48]/QN -> u_repack.stage5_udp_sum[20]/D
    25 ptp_time           15.6    18    1    0.8    633.2  u_ptp_time.count_90k[1]/QN -> u_ptp_time.count_90k[31]/D
    26 release_time       16.0    19    1    0.4    629.0  u_release_time.stage7_offset[7]/QN -> u_release_time.stage8_ahead[29]/D
    27 repack             17.0    13    6    1.3    638.0  u_repack.offset_value[0]/QN -> u_repack.stage3_seq[15]/D
    28 repack             17.2    18    3    0.4    646.6  u_repack.template_data[48]/QN -> u_repack.stage5_udp_sum[18]/D
    29 repack             17.2    19    1    0.3    617.0  u_repack.stage4_src_ip[17]/QN -> u_repack.stage5_ip_register_sum[15]/D
    30 repack             18.8    18    2    0.4    614.5  u_repack.stage4_src_ip[17]/QN -> u_repack.stage5_ip_register_sum[16]/D
    31 ptp_time           19.1    21    2    0.5    639.7  u_ptp_time.quotient_48k[0]/QN -> u_ptp_time.load_48k[30]/D
    32 parser             19.4    16    5    0.4    621.6  u_parser.s1_data[336]/QN -> u_parser.t2_ip[16]/D
    33 release_sched      20.5    23    0    0.5    629.7  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[19]/D
    34 ptp_time           21.0    20    1    0.5    665.7  u_ptp_time.counter[0]/QN -> u_ptp_time.load_error[15]/D
    35 release_time       21.4    18    2    0.4    616.5  u_release_time.stage7_offset[7]/QN -> u_release_time.stage8_ahead[26]/D
    36 release_time       21.4    14    4    0.8    646.7  u_release_time.stage5_ticks[9]/QN -> u_release_time.stage6_high[31]/D
    37 release_sched      21.6    23    0    0.6    635.5  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[27]/D
    38 release_time       21.8    14    4    0.7    647.6  u_release_time.stage5_ticks[9]/QN -> u_release_time.stage6_high[33]/D
    39 release_sched      22.0    23    0    0.4    642.8  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[30]/D
    40 release_time       22.1    20    1    0.5    630.7  u_release_time.stage7_offset[7]/QN -> u_release_time.stage8_ahead[31]/D
    41 config             22.8    20    2    0.8    625.3  u_config.increment[0][0]/QN -> u_config.counter[0][31]/D
    42 repack             23.1    17    0    0.4    619.0  u_repack.stage4_src_ip[17]/QN -> u_repack.stage5_udp_register_sum[17]/D
    43 ptp_time           23.2    19    2    0.5    674.6  u_ptp_time.counter[0]/QN -> u_ptp_time.load_error[29]/D
    44 ptp_time           23.2    19    6    0.6    643.5  u_ptp_time.quotient_90k[0]/QN -> u_ptp_time.load_90k[31]/D
    45 release_time       23.9    13    4    0.8    652.1  u_release_time.stage5_ticks[9]/QN -> u_release_time.stage6_high[26]/D
    46 release_time       24.3    17    0    0.6    611.7  u_release_time.stage6_low[17]/QN -> u_release_time.stage7_offset[31]/D
    47 repack             24.3    18    2    0.6    641.6  u_repack.template_data[48]/QN -> u_repack.stage5_udp_sum[16]/D
    48 release_time       24.8    18    1    0.4    608.4  u_release_time.stage7_offset[7]/QN -> u_release_time.stage8_ahead[24]/D
    49 release_sched      25.4    23    0    0.5    626.0  u_release_sched.due_valid[246]/QN -> u_release_sched.check_select[7]/D
    50 ptp_time           25.5    18    2    0.6    624.3  u_ptp_time.load_error[13]/QN -> u_ptp_time.increment[14]/D

The worst path into and out of the SRAMs and the pins:

::

   worst of          slack cells bufs  wire%  data ps  start -> end
   sram_in           217.6     0    3   26.0    349.1  u_buffer.bank_addr[2][2]/QN -> u_buffer.g_bank[2].g_macro[2].u_sram.u_macro/addr_in[2]
   sram_out          232.3     1    0   82.7    253.5  u_buffer.g_bank[2].g_macro[0].u_sram.u_macro/rd_out[81] -> u_buffer.g_bank[2].g_macro[0].u_sram.rdata[81]/D
   port_in            65.2     2    6    5.2    237.9  fab_side[10] -> u_ingress_port.ev_drop_request/D
   port_out          163.7     0    2    5.1    104.4  u_ingress_port.fab_ready/QN -> fab_ready

Of the 50 paths, 15 are release_sched, 14 repack, 8 ptp_time, 8
release_time, 3 parser, 1 reorder and 1 config. No SRAM, pin or
cross-module path is among them.

4 At placement
==============

The first 20 of the 50 worst placed paths, and the worst SRAM and pin paths
(excerpt of ``build/1g25/paths/release111_place.log``):

::

     # group             slack cells bufs  wire%  data ps  start -> end
     1 ptp_time          -49.9    19    3    0.5    706.7  u_ptp_time.increment[7]/QN -> u_ptp_time.load_error[31]/D
     2 release_sched     -49.1    13    6    7.0    739.9  u_release_sched.check_select[2]/QN -> u_release_sched.due_lanes[4]/D
     3 release_time      -47.9    16    4    2.3    733.8  u_release_time.stage4[64]/QN -> u_release_time.stage5[57]/D
     4 ptp_time          -46.0    19    3    0.5    706.7  u_ptp_time.increment[7]/QN -> u_ptp_time.load_error[28]/D
     5 reorder           -38.5    20    5    1.3    705.2  u_reorder.forward_first/QN -> u_reorder.decode_within/D
     6 release_sched     -38.2    13    6    6.0    724.0  u_release_sched.check_select[2]/QN -> u_release_sched.due_lanes[0]/D
     7 egress_port       -38.2     4   10    6.5    709.9  u_egress_port.queue_count[0]/QN -> u_egress_port.mac_data[81]/D
     8 release_sched     -37.7    23    1    0.9    695.8  u_release_sched.due_valid[249]/QN -> u_release_sched.check_select[2]/D
     9 buffer            -36.0     3   11    7.6    719.6  u_buffer.queue_older/QN -> u_buffer.g_bank[0].wdata[17]/D
    10 egress_port       -35.7     4   10    6.5    707.3  u_egress_port.queue_count[0]/QN -> u_egress_port.mac_data[117]/D
    11 reorder           -34.7    20    3    1.3    705.3  u_reorder.forward_first/QN -> u_reorder.decode_ahead_far/D
    12 ptp_time          -34.7    19    3    0.5    695.8  u_ptp_time.increment[7]/QN -> u_ptp_time.load_error[29]/D
    13 buffer            -33.9     3   11    7.5    717.6  u_buffer.queue_older/QN -> u_buffer.g_bank[0].wdata[4]/D
    14 release_sched     -33.8     9    6    6.3    720.2  u_release_sched.check_select[9]/QN -> u_release_sched.due_lanes[6]/D
    15 buffer            -33.4     3   11    7.6    717.3  u_buffer.queue_older/QN -> u_buffer.g_bank[0].wdata[12]/D
    16 release_sched     -32.2    13    7    6.2    715.0  u_release_sched.check_select[14]/QN -> u_release_sched.due_lanes[2]/D
    17 release_sched     -32.2    22    1    1.3    687.1  u_release_sched.due_valid[249]/QN -> u_release_sched.check_select[0]/D
    18 ptp_time          -31.3    16    4    0.5    684.0  u_ptp_time.increment[7]/QN -> u_ptp_time.load_error[21]/D
    19 egress_port       -31.1     4   10    6.6    703.4  u_egress_port.queue_count[0]/QN -> u_egress_port.mac_data[43]/D
    20 egress_port       -30.9     4   10    6.4    702.9  u_egress_port.queue_count[0]/QN -> u_egress_port.mac_data[63]/D

::

   worst of          slack cells bufs  wire%  data ps  start -> end
   sram_in           164.6     0    2   77.3    493.8  u_buffer.g_bank[2].wdata[137]/QN -> u_buffer.g_bank[2].g_macro[1].u_sram.u_macro/wd_in[9]
   sram_out          181.1     1    0   86.6    328.1  u_buffer.g_bank[2].g_macro[0].u_sram.u_macro/rd_out[121] -> u_buffer.g_bank[2].g_macro[0].u_sram.rdata[121]/D
   port_in            75.7     6    2    6.1    313.9  mac_ready -> u_egress_port.queue_count[2]/D
   port_out          178.6     0    2    9.2    102.3  u_ingress_port.fab_ready/QN -> fab_ready

With ideal clocks and estimated wires the placement misses at 204
endpoints in ten groups, by up to 49.9 ps; the routed layout, after the
tree, the clock balance stage and the ECO's repair, misses at two.

5 Reading
=========

- The paths that bind are deep logic inside one unit: the release
  scheduler's due check (due_valid to check_select, 22 to 23 cells), the
  parser's IPv4 checksum (t3_sop to acc_ip, 16 cells), the repacker's UDP
  and IP sums (template_data to stage5_udp_sum, 18 to 20 cells) and the
  adders of ptp_time and release_time (16 to 21 cells). Wires are 0.3 to
  1.3% of their delay.
- Paths through many buffers (egress_port's queue_count to mac_data, 10 to
  11 buffers; buffer's queue_older to the bank write data) miss only at
  placement, where their fan-out is not yet repaired.
- The SRAM paths keep 218 ps (in) and 232 ps (out) after routing, and the
  pin paths 65 ps (in) and 164 ps (out), so neither the macros nor the pins
  need to move for 800 ps.
- Release 1.1.1's netlist was synthesized for 888.9 ps. A new synthesis at
  800 ps, with repair at placement, after the tree and on the routed
  database, is the first attempt; no RTL change for timing is made unless
  that layout shows a path that the netlist cannot meet.
