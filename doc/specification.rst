==============================================================================
Dunedin-VXP specification
==============================================================================

1 Design overview
=================

Dunedin-VXP is the ST 2110 reorder and repacketizing egress port of a
broadcast IP router. The router sprays each flow across four fabric planes,
so the RTP packets of a flow reach the port up to about 0.5 us out of order.
The port checks each packet's Ethernet, IPv4, UDP and RTP headers, stores the
payload in a 768-word buffer, restores the sequence order of each of 256
flows, holds each packet until its release time against PTP time, and sends
it to the MAC with a new header.

The block is one flat level, ``dunedin_vxp``, in ASAP7 at a core_clk of
1.125 GHz. It contains 12 SRAM macros and about 142,000 standard-cell
instances after synthesis, 43,200 of them flops (section 15.4). No unit is
hardened separately, because a flat block of this size can be placed, routed
and signed off as one level and needs no budgets between levels.

The sustained rate is one 384-bit word in and one word out per cycle, or
432 Gb/s each way. Everything seen at the ports and registers is specified in
the Dunedin-VXP interface document. This document specifies how the port is
built.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The block has three clocks, listed below.

=========  =========  ==========================  ======================================
Clock      Period     Source                      Reaches
=========  =========  ==========================  ======================================
core_clk   888.9 ps   chip packet PLL             data path, context and buffer SRAMs
ptp_clk    4.0 ns     timing unit, asynchronous   time-of-day capture only
scan_clk   10.0 ns    tester                      every flop in mode shift
=========  =========  ==========================  ======================================

The core_clk frequency is set by 400 Gb/s on 384-bit words plus 8% for the
partly filled last word of each packet and for header insertion
(400 Gb/s x 1.08 / 384 bit = 1.125 GHz).

Each functional clock enters a clock mux wrapper at its root, which selects
scan_clk while scan_mode is high. Wide pipeline registers are clocked
through clock gate wrappers, enabled by their valid bit, with the test enable
on scan_en.

2.2 Modes
---------

Two modes are signed off. Mode ``func`` has scan_mode = 0 and scan_en = 0.
Mode ``shift`` has scan_mode = 1 and scan_en = 1, and only scan_clk is
defined. Scan capture runs on scan_clk at 100 MHz and is not a separate mode.
The flow's own SDC leaves scan_en and scan_mode free. The timer passes no
clock edge through a clock gate whose test enable is held at 1, so a constant
would leave the gated registers without hold repair in shift mode. Sign-off
sets both by case analysis.

2.3 Resets
----------

The resets core_rst_n and ptp_rst_n are asynchronous, active-low pins. Each
is synchronized in its own domain by a two-stage reset synchronizer and then
used as a synchronous, active-high reset (``rst`` in core_clk, ``ptp_rst`` in
ptp_clk), because no ASAP7 scan flop has an asynchronous reset. The reset
acts at the third edge of its clock after the pin falls, and the clock must
run while the reset is asserted. A reset pin held low for at least two
cycles of its clock resets its domain in full. scan_mode holds both internal
resets inactive. Only control registers are reset. Data registers, SRAM
contents and the template SRAM keep their values.

The outcome of each reset alone is given below. Both are tested in
mid-traffic, each followed by an access in the first cycle after it ends.

==================  ==========================================================
Reset alone         Outcome
==================  ==========================================================
core_clk            From the third core_clk edge after core_rst_n falls,
                    fab_ready and mac_valid are low. Every packet in the
                    buffer, the link queue, the release queue and the egress
                    pipeline is discarded, and a packet that was leaving on
                    mac_* ends without its last word. The free list holds all
                    24 slots, the due table is empty, counters are 0,
                    registers 0x002 to 0x008 take their reset values, every
                    flow is disabled and every sequence offset is 0. Time
                    valid is cleared. After the reset ends, every receive and
                    release context row is written with its idle value
                    (256 cycles), and fab_ready rises in the cycle after both
                    clears are done. Templates keep their contents. The
                    ptp_clk side keeps capturing, and the first capture after
                    the reset sets time valid again.
ptp_clk             The capture registers are reset and the core_clk side
                    clears time valid. The local time counter keeps counting.
                    Packets keep flowing: an expected head is released at
                    once and counted, and any other head waits 500 ns after
                    its arrival (section 7). The first capture after the
                    reset ends is discarded, and the second sets time valid.
==================  ==========================================================

3 Units and data flow
=====================

Each unit below is one module in its own file named ``vxp_<unit>``.

==============  ======================================================================
Unit            Function
==============  ======================================================================
ingress_port    input register, skid buffer, fab_ready
parser          Ethernet, IPv4, UDP and RTP checks, UDP checksum, field extract, payload sum
ingress_align   byte realignment of the payload to word lane 0 (offset 0 to 47)
reorder         receive context RMW pipeline, free list, slot descriptors, flush hold
buffer          three banks of three 256x128 macros, word-striped, write queue
release_time    steady time, release time and wait end of each head, release context
release_sched   due table, wait of each head slot, RELEASE_LANES flows per cycle, pick
                and release queue, count of packets released at once
ptp_time        tod_time capture, crossing into core_clk, local time and media clocks
repack          template merge, sequence rewrite, IPv4 and UDP checksums
egress_align    byte realignment of the payload behind the new header
egress_port     output arbitration with configuration responses, skid buffer, mac_*
config          in-band requests, registers, counters, SRAM access slots, responses
==============  ======================================================================

The wrappers ``vxp_sram_256x128``, ``vxp_sram_256x64``, ``vxp_clock_gate``,
``vxp_clock_mux``, ``vxp_sync_bit`` and ``vxp_reset_sync`` hold every kit
cell and macro.

A packet flows as follows. ingress_port registers each word and holds a skid
buffer behind fab_ready. parser checks the headers in the first words, and
ingress_align shifts the payload so that payload byte 0 is word byte 0.
reorder takes a slot at the first payload word, and the words are written
into the buffer. At the last word the parser gives its verdict. A packet that
failed a check frees its slot, and a good one is queued for linking into its
flow's window. Each change of a flow's head is sent to release_time, which
computes the head's release time and writes the flow's due entry.
release_sched picks due flows, reorder confirms each pick against the row,
and a confirmed packet enters the release queue. egress_port takes it from
the queue (the release decision), repack reads the descriptor and template,
the buffer returns the payload, and egress_align places it behind the new
header.

4 Buffer
========

The buffer holds payload only, because the parser strips the headers. It has
24 slots of 32 words (768 words, 36,864 bytes). Slot s, word w has the global
index g = 32 s + w and lies in bank g mod 3 at row g div 3, so consecutive
words of a packet fall in different banks. Each bank is three 256x128 macros
side by side, which form one 384-bit word.

One write stream and one read stream can meet on a bank. The read always
wins, so reads are never stalled and return data exactly 4 cycles after the
request (BUFFER_READ_LATENCY). The write waits in a write queue of two
entries, which can write two entries in one cycle into the two banks that the
read leaves free. Because words are striped, a blocked write never meets the
read stream in the next bank as well, so the queue never holds more than two
words. A packet is linked only after its last word has left the write queue.

A slot is taken at the first payload word and freed on a drop (at the last
word), on a duplicate, late or beyond-window outcome at linking, on a flush
(after the flush hold, section 6.5), and when egress has issued the read of
its last word.

5 Slot descriptors
==================

A table of 24 entries in flops, indexed by slot, holds what the release and
the new header need. It is written when the packet's last word is accepted
and read by release_time at head notifications and by repack at the release
decision, so no per-packet field is fetched from the buffer.

=========  =====  ===============================================================
Field      Bits   Contents
=========  =====  ===============================================================
length     11     payload bytes L, 1 to 1536
sum        16     ones' complement sum of the payload
seq        16     RTP sequence number
timestamp  32     RTP timestamp
marker     1      RTP M bit
type       7      RTP payload type
padding    1      RTP P bit
arrival    32     steady time at the last word (section 7.1)
=========  =====  ===============================================================

6 Reorder window
================

6.1 Receive context row
-----------------------

The receive context of a flow is one 64-bit row of the 256x64 receive
context SRAM. It holds the expected sequence number, a window bitmap of 8
packets and 8 slot pointers of 5 bits. Bit p of the bitmap is set when the
packet with sequence number mod 8 = p is present, and pointer p names its
slot. The row has no spare bit, so an unsynchronized row is coded as a clear
bitmap with pointer 0 equal to 31, which no slot uses.

6.2 Link rules
--------------

A packet whose checks passed is linked when its last word has been written.
Let d be (seq - expected) mod 2^16, read as a signed 16-bit number. The link
has one of the outcomes below.

==========================================  =============================================
Case                                        Outcome
==========================================  =============================================
row unsynchronized                          expected := seq, linked at d = 0
0 <= d <= 7, bit set                        duplicate, dropped, slot freed
0 <= d <= 7, bit clear                      linked
d >= 8, window empty                        resynchronized (expected := seq), linked
d >= 8, window not empty                    beyond the window, dropped, slot freed
d <= -8, window empty                       resynchronized, linked
other d < 0                                 late, dropped, slot freed
==========================================  =============================================

The head of a flow is the present packet with the smallest d, whether or not
it is the expected one. After every access that changes the head or empties
the window, reorder sends a head notification to release_time with the head's
slot, gap, timestamp and arrival time, or with no head.

6.3 Release of a head
---------------------

A pick from release_sched names a flow and a slot. Its release access
confirms the pick only when the row's head pointer equals the picked slot.
A confirmed release clears the head's bit, sets the expected number to the
head's number plus 1 and adds the head's gap to the lost count. A pick that
finds another head, or an empty window, is discarded and answered with
conf_ok = 0, because a newer head notification is already on its way and
will set the due entry again.

6.4 The RMW pipeline
--------------------

Links, release accesses, flushes and every configuration access to the
receive context pass through one ordered pipeline. Requests are served in
the order they reach reorder. Requests that arrive in one cycle are ordered
link, then release, then configuration. A link request is queued in the
cycle of the packet's last word, and a pick made in that cycle reaches
reorder no earlier. The message model shows why the order matters: when a
release access may pass a queued link, a head whose 500 ns wait has just
ended leaves ahead of a packet that already arrived, and that packet is then
dropped as late.

Links wait in a link queue of 24 entries, one for each slot. Every queued
link owns a slot, so the queue cannot fill and never holds the fabric back.
The head of the queue is held in registers, which keeps the array out of the
issue decision. Up to 29 requests can wait (24 links, 4 picks and one
configuration access), and each carries a 6-bit arrival stamp that sets its
order.

The SRAM has one port, and an access uses it twice, as the table below shows
for an access issued in cycle t.

=====  ==========================  ==========================================
Cycle  Stage                       Action
=====  ==========================  ==========================================
t      issue                       address into the input registers
t+1    1, read                     macro reads the row
t+2    2, forwarding select        macro output, forwarding sources chosen
t+3    3, decode                   row from the output register or forwarded
t+4    4, modify                   new row and the access's results
t+5    write-back                  new row into the input registers, if the
                                   access changed it
=====  ==========================  ==========================================

A write-back and an issue both load the input registers, so no access
issues in a write-back cycle, nor in the cycle after an issue. In release
1.1 an access also never issues exactly 3 cycles after another access,
whether or not that access will write back (section 15.2). Two accesses are
then never 1 or 3 cycles apart, and the port serves one access every 2
cycles sustained. Release 1.0 lacks the last rule, and two accesses can
stand 3 cycles apart there.

No other rule holds an access back. Once the requests ahead of it have
issued, and for a link once its words have left the buffer's write queue
(section 4), a request issues in the first cycle that these rules leave
open. An access that writes nothing back therefore leaves the cycle 5 after
its issue free, and a request that reaches an idle port issues at once.

An access reads a stale row when an older access of the same flow issued 2
to 4 cycles earlier has not yet written its row back, and at most two such
accesses exist. The decode stage therefore takes the row from the newest
modify result when that holds the same flow, else from the result before
it when that holds the same flow, else from the SRAM. Without the
forwarding at a spacing of 4 cycles, back-to-back links of one flow lose the
older link's pointer, and its slot then has no owner (test errors, case
one_flow_links, fails on such a copy of the RTL).

A head notification reaches the due entry 2 edges after the modify stage.
When it is written at the same edge as a pick of that flow, the notification
wins, and the pick goes ahead to be confirmed or discarded.

6.5 Flush and the flush hold
----------------------------

A flush frees every slot in the window, leaves the row unsynchronized and
sends a head notification with no head. Its slots do not return to the free
list at once. They are held until the flush's notification has reached the
due entry (3 edges after the modify stage) and then until every release
access that was in flight at that edge has passed its modify stage. Both
models show the fault that this prevents. A due entry written before the
flush can still be picked. If the slot had already been given to a new packet
of the same flow that became its head, the stale pick would confirm it and
send it at the old packet's time, without its own wait. With the hold, a
stale pick always meets an empty window or another slot and is discarded.

6.6 Configuration of the row
----------------------------

A configuration write of the expected number is refused unless the window is
empty when the write reaches the modify stage. It never changes a bitmap or
a pointer. Only a flush frees slots.

6.7 Model checking
------------------

The window and its pipeline are checked by two Murphi models, built and run
by ``make model`` outside CI. Both run at one flow, three slots, a window of
4 and sequence numbers modulo 16, the smallest size at which every outcome
of the link rules and every collision occurs. They check that every slot has
exactly one owner (free list, flush hold, a link on its way, a window
position or a release on its way), that a released slot holds the packet
that the window and the due entry name, that packets leave in sequence order
between synchronizations, that no head leaves while a packet belonging ahead
of it is still arriving, and that a full buffer can always drain.

The message model treats each access as one step and covers four planes,
losses, failed checks, duplicates, packets beyond the window, and one rare
event per run (a sender restart, a copy, a flush or an expected-number
write). The pipeline model follows ``vxp_reorder`` cycle by cycle. An access
is read in its issue cycle, its row is taken in stage 3 from the newest
result or from rdata, and it writes the row back 5 cycles after the issue
only if it changed it. The model also holds the access queue, a head link
that waits for its words in the buffer write queue, the notification delay,
the pick register, the release queue and the flush hold.

The issue rule is a constant of the pipeline model, and ``make model``
checks it twice. The frozen rule of release 1.0 issues in any cycle that
carries no write-back and does not follow an issue. The rule of release 1.1
also refuses the third cycle after an issue. Under both rules the pipeline
model checks the properties above and the following:

* the row taken in stage 3 equals the reference row,
* an access without a write-back leaves its row unchanged,
* the array equals the reference row once every write-back has landed,
* no read is sampled at the edge of a write, and
* accesses are at least 2 cycles apart.

Under the release 1.1 rule it checks in addition that no two accesses in
flight are 3 cycles apart and that the port is open 2 cycles after every
issue. A request that is ready 2 cycles after an issue therefore never waits
for a write-back, which keeps one access every 2 cycles under load. The same
model with the frozen rule must fail the first of these checks, and
``make model`` keeps the trace. In it a flush issues, a link arrives two
cycles later and issues 3 cycles after the flush. With the
spacing check removed, the port check fails when a link issues 3 cycles
after an expected-number write, whose write-back then closes the port 2
cycles after the link.

The table below gives the run of ``make model`` in runs record r19 (section
9), made beside a sign-off run. The first three verifiers run with two
threads and the spacing trace with one. With two threads the number of
states explored before the first failing one follows the threads'
interleaving (168 to 424 in six runs of that verifier), and the trace can
differ. With one thread the states are explored in breadth-first order, and
every run gives the same shortest trace.

=====================  =============  ==========  =========  ======================
Verifier               Issue rule     States      Time       Result
=====================  =============  ==========  =========  ======================
reorder_messages       (none)         4,367,581   139 s      no error
rmw_pipeline           release 1.0    1,844,951   111 s      no error
rmw_pipeline_1_1       release 1.1    1,519,998   91 s       no error
rmw_pipeline_spacing   release 1.0    1,025       below 1 s  spacing check fails
=====================  =============  ==========  =========  ======================

The slots are a scalarset, so states that differ only in the numbering of
slots are explored once. Each model names in its opening comment what it
leaves out. The pipeline model leaves out other flows, so the flow compares
of the forwarding select always match and the second newest result is never
selected. It also leaves out release times, the 500 ns wait, the context
clear after reset, configuration reads, counters and the buffer words, and
it applies the results of an access at the end of stage 4, one cycle before
the stage 5 registers of the RTL. The forwarding between accesses of
different flows is therefore not model checked under either rule, and
neither is the rate of the port.

Setting one of the rule constants of a model to false reproduces the
counterexample behind that rule. In the pipeline model, with
HOLD_AFTER_ISSUE false a flush issues in the cycle after a link and takes
the row without the link. With FLUSH_HOLD false a stale pick confirms a new
packet in a flushed slot.

The models also settle points that the window rules leave open. Order is
checked only between synchronizations, because a synchronization (the first
link after a reset or flush, a resynchronization, or an expected-number
write) may send a number below the last one sent, for example a stale copy 8
or more behind an empty window. Packets of a flow that are still in the
fabric with numbers below the packet that synchronized its row are dropped as
late when they arrive.

7 Release and time
==================

7.1 Local time
--------------

ptp_time captures tod_time when tod_sync is high and passes it to core_clk by
a toggle synchronizer with a qualified 80-bit capture. The core_clk side
forms the linear time of seconds x 10^9 + nanoseconds, modulo 2^32, so that
release times compare by signed 32-bit difference across a second boundary.
The local time counter adds about 8/9 ns each cycle in fixed point with 24
fraction bits (nominal increment 14,913,081 x 2^-24 ns). At each capture it
is loaded with the captured time plus the crossing latency. The increment
carries 8 more fraction bits (units of 2^-32 ns) in an accumulator of its
own, whose carry adds one unit of 2^-24 ns to the counter and to both media
phase accumulators.

At each capture after the one that sets time valid, the error of the
free-running count at the load is divided by the number of core_clk cycles
since the previous load, over the 21 cycles after the load, which gives the
rate of that interval. One load error cannot tell a step of PTP time from a
frequency offset, so the increment is trimmed only by the rate that two
consecutive captures agree on. That is the smaller of this capture's rate and
the rate left over from the previous capture when both have the same sign,
and nothing otherwise. The rate left over is a capture's rate less the trim
made from it. The loop gain is therefore 1 at every capture interval, and a
frequency offset is removed at the second capture that measures it. A single
step of PTP time is measured at the capture that carries it and never
trimmed, so local time is settled again from that capture on. Steps of one
sign at two consecutive captures, which no two captures can tell from a
change of PTP rate, are trimmed by the smaller of their two rates (a step over
the interval that carried it), so local time runs off at that rate until the
second capture after them, by more than the smaller step where the later
captures are further apart than those that carried the steps. A step against
the error of an offset not yet removed leaves a rate over of the other sign,
and the offset is then removed at the second capture after the step. The new
increment applies 27 cycles after the load and is held within +-4,096 units
of 2^-24 ns (+-275 ppm) of nominal.

An error below 2 ns is within the noise of the load and leaves the increment
unchanged, so intervals below about 7.3 us are not trimmed, and over such an
interval 275 ppm drifts by under 2 ns. An error of 275 ppm of the interval
or more, or of 1.05 ms or more, is taken as a step of PTP time and leaves the
increment unchanged, as does an interval of 2^32 cycles (3.8 s) or more. A
capture of either kind leaves no rate over.

Once settled, local time differs from PTP time before each capture by less
than 2 ns plus the load noise of up to 1.9 ns (1 ns of tod_time truncation
and one core_clk period of synchronizer phase), at every interval from 8
ptp_clk cycles to 3.8 s, with core_clk within +-275 ppm. The unit bench of
section 17.4 measures at most 1.3 ns at intervals from 8 ptp_clk cycles to
1 s, with core_clk exact and 100 ppm off.

The 90 kHz and 48 kHz media clocks are each kept as a tick count,
floor(T x f / 10^9) mod 2^32 of the full PTP time T, and a phase, the time in
ns since the current tick began. Both are computed at each capture and
advanced between captures by phase accumulators that use the trimmed
increment, so a media time is exact to the ns and not only to the tick.

Time valid is set by the first capture after a core_clk reset and cleared by
a ptp_clk reset, after which the first capture is discarded. At power-up both
resets are applied, so there too the first capture is discarded and the
second sets time valid.

Steady time is a 32-bit count of ns kept in release_time. It starts at 0 at
the core_clk reset and adds the nominal core_clk period each cycle (888,889
fs, with a 20-bit fraction in fs). No capture loads it and it is not trimmed,
so it runs at the rate of core_clk. It times the 500 ns wait of section 7.2
and nothing else.

7.2 Release time of a head
--------------------------

release_time computes a release time at each head notification. A head that
starts a frame (position 0, or a per-packet flow) is released at

  T = local_now + (ts - media_now) x period - media_phase + TR offset,

with (ts - media_now) signed and saturated to +-32767 ticks, media_phase the
time already spent in the current tick, and a period held in units of
2^-12 ns (45,511,111 at 90 kHz, 85,333,333 at 48 kHz). Up to the saturation
limit, T lies within 4 ns of the TR offset plus the local time at which the
media clock reaches ts. Any other head is released at next_release + d x
interval, where d is the head's gap.

A head that is not the expected packet (d > 0) waits 500 ns of steady time
from its arrival, so that a packet still crossing the fabric can fill the
gap. No capture shortens or lengthens the wait. When time is not valid, or
the release time is more than 2000 ns ahead, an expected head (d = 0) is
released at once, and any other head is released when its wait ends.
Otherwise a head with d > 0 is released at T in local time, but not before
its wait ends in steady time.

A flow holds at most 8 packets, so a paced flow's packets must arrive no
more than 8 intervals before their release times. A packet beyond that is
dropped beyond the window (counter 0x01B).

7.3 Due table, sweep and pick
-----------------------------

The due table has one entry in flops for each flow: 32 bits of time, the head
slot, a now flag, a wait flag and a valid bit. An entry is due when it is
valid, its wait flag is clear, and either the now flag is set or
time - local_time <= 0 or time - local_time > 2000 (signed). The table is read as
256/RELEASE_LANES rows of RELEASE_LANES flows. The due check compares one row
with local time a cycle ahead of the pick. The pick chooses one due flow per
cycle by rotating priority: the first due lane at or above a pointer, else
the lowest due lane. The pointer then moves to the lane above the one
picked, wrapping to lane 0, and a core_clk reset puts it at lane 0, so the
flows of one row that fall due together as the first picks after a reset
leave in lane order. The pick is the only single-cycle loop in the block.
The sweep holds on a row while the row has a due flow not yet picked and the
release queue has room, where room counts picks still on their way to
reorder. A pick invalidates the entry and sends the flow, slot and time to
reorder. A confirmed release enters the release queue, which holds 16 entries
(32 at RELEASE_LANES = 4) so that flows sharing one row keep egress busy.
While mac_ready is low, confirmed packets beyond the queue's 16 (32) may wait
in the egress pipeline, and their number is free.

The head notification sets the now flag of an expected head released at
once, and of a head with a gap where the wait decides its release (time not
valid, T more than 2000 ns ahead, or T before the end of the wait). An entry
of the second kind holds the end of the wait in local time, and every other
entry holds T. The wait flag is set when a head with a gap is still within
its wait at the notification.

The end of the wait of each head slot is kept in a table of 24 entries, as
10 bits of steady time compared modulo 1024 ns, with a flag that clears in
the cycle that steady time reaches the end. The head notification writes the
slot's entry and the due entry's wait flag together. The sweep clears the
wait flag of a due entry in the cycle after it checks the row and finds the
wait over. A head with a gap is therefore picked no earlier than 500 ns of
steady time after its arrival, and at most two sweeps of the occupied rows
after the end of its wait or its release time, whichever is later.

While the release queue has room, a due head is picked within one sweep of
the occupied rows, so a packet whose release time has passed leaves within
400 ns of the later of its release time and its arrival (for a head with a
gap, the end of its wait), unless other released packets stand before it at
the MAC.

A confirmed release of an expected head whose entry had the now flag set is
counted in 0x01E. Picks are confirmed in the order they are made, so the now
flag of each unconfirmed pick (at most 4) is kept until its release access.
A head that a flush frees before its release access is not counted.

At a confirmed release, next_release in the release context becomes the base
time plus the interval. The base time is the time in the head's due entry.
That is the release time T, also for an expected head released at once. For
a head with a gap whose release the wait decided, it is the end of the wait
converted to local time at the head notification.
The position becomes 0 after a marker, else position + 1 + d, modulo 2^14,
so a frame of a paced flow holds at most 16,384 packets. Per-packet flows
keep position 0.

8 Egress latency
================

The release decision is the cycle in which a packet leaves the release
queue. Its first word is on mac_data at most 9 cycles later while mac_ready
is high, as the table below shows.

=======  ==============================================================
Cycle    Step
=======  ==============================================================
0        slot and flow leave the release queue; descriptor, template
         address and sequence offset lookup registered
1        template SRAM access, offset lookup, IPv4 and UDP partial sums
2        template output register, word count, sequence + offset
3        template registered, first output token decided
4        header token issued (word 0 needs no buffer data)
5        first payload read issued to the buffer
6-7      checksum folds, complement, 0 sent as 0xFFFF
8        header token at egress_align, word 0 into the output register
9        word 0 on mac_data; word j on mac_data in cycle 9 + j
=======  ==============================================================

Word 0 holds only header bytes, so it needs no payload. The first buffer read
is therefore issued in cycle 5, and its data, four cycles later, meets
egress_align just in time for word 1. The output words are issued against
credits: a token is issued only while fewer than 7 words stand between the
issue decision and mac_data, and a 6-entry queue behind the output register
catches the words in flight when mac_ready falls, because a buffer read
cannot stall.

A configuration response is loaded into the output register only in a cycle
in which the egress pipeline holds no packet. A packet decided in that cycle
reaches the output register 8 cycles later, after the response has left, so
a response never delays a first word. When a response has waited 256 cycles,
egress_port holds the next release decision until the pipeline is empty and
the response has been sent, so responses cannot starve under full load.

9 Configuration
===============

Configuration requests arrive on fab_* as one-word packets with the cfg bit
set. config executes them one at a time in arrival order and answers each
with one response word on mac_*. Register accesses complete in config.
Receive context accesses go through the RMW pipeline of reorder, release
context accesses through release_time, and template and sequence offset
accesses through repack. Each takes SRAM cycles that the data path leaves
free. The formats, opcodes and registers are given in the Dunedin-VXP
interface document, sections 5 and 6.

10 Memories
===========

The block has 12 macros, each behind a wrapper, as listed below.

================  ===============  =====  ===================================================
Group             Macro            Count  Holds
================  ===============  =====  ===================================================
buffer banks 0-2  fakeram_256x128  9      768 payload words, three macros wide per bank
receive context   fakeram_256x64   1      expected number, window bitmap, slot pointers
release context   fakeram_256x64   1      next release time, interval, media clock, position
header templates  fakeram_256x128  1      destination MAC, IPv4 address, UDP port, SSRC
================  ===============  =====  ===================================================

The release context row holds the next release time (bits 63:32), the packet
interval in ns (31:16), the 48 kHz media clock flag (15), the per-packet
timing flag (14) and the position (13:0). The template row holds the
destination MAC (127:80), destination IPv4 address (79:48), destination UDP
port (47:32) and SSRC (31:0). The 256 sequence offsets (16 bits) and the 256
flow enable bits are flops.

The macros have one typical Liberty view, so every figure that rests on them
is an estimate. Reads return 218 ps after the clock edge, and the inputs need
50 ps of setup and hold at every corner. Each wrapper drives the macro from
registers placed beside it and registers its output beside it, which gives
the two-cycle read latency of section 6.4.

11 Floorplan
============

11.1 Outline
------------

The outline is an L. Its bounding box is W by H with W = 2H, and the
northeast quarter, W/2 by H/2, is cut out for the MAC. The L is made of
three tiles of W/2 by H/2 (southwest, southeast and northwest). The elbow is
the inner corner of the notch at (W/2, H/2). The die area is the L polygon
itself, so rows, pins and straps exist only inside it.

11.2 Tiles
----------

The floorplan follows the data flow from the west edge to the elbow, as
listed below.

==============  =================================================================
Region          Contents
==============  =================================================================
southwest tile  ingress_port, parser, ingress_align, reorder, receive context, bank 0
northwest tile  bank 1 at the west end, release_sched, release_time, release context, config
southeast tile  bank 2 at the east end, ptp_time next to the tod_* pins
elbow           repack, egress_align, egress_port, template SRAM, core_clk root
==============  =================================================================

11.3 Macro placement
--------------------

A 256x128 macro is 16.72 um by 84 um and a 256x64 is 16.72 um by 42 um, so a
bank of three 256x128 stands upright across nearly the whole height of a
tile. Macros stand upright with their pin edge facing the logic of their
tile, oriented so that the clock and address pins lie toward the elbow.
Macros touching the core edge are flush with it. The channels between
macros hold no cells, because rows under 14 um get no taps. They carry pin
escape on M5 and M6. The 384-bit read buses run from each bank to the elbow
and may cross macros on M5 to M7. The farthest macro of a bank is about
240 um of wire from the elbow, which one register stage beside the bank and
one at the elbow cover (cycles 3 and 4 of section 8).

11.4 Pins
---------

The pins are placed by interface as listed below. Pins on vertical edges use
M4 and M6, and pins on horizontal edges use M5 and M7.

=============================  ===========================================================
Pins                           Edge
=============================  ===========================================================
fab_*, core_rst_n              west, spread over the edge
mac_*                          both inner edges of the notch, within 60 um of the elbow
core_clk                       notch, beside the elbow
tod_*, ptp_clk, ptp_rst_n      south, under the southeast tile
scan_*                         north, on the northwest tile
=============================  ===========================================================

The fabric interface needs 418 pins on a west edge of about 181 um, or
0.43 um each on one layer. The MAC interface needs 418 pins within 120 um of
edge, or 0.29 um each, so it uses two layers on each notch edge.

12 Power grid and IR budget
===========================

The grid has M1 and M2 rails, M5 and M6 straps (M5 over every macro, tying
each macro's M4 supply rows), M7 straps, M9 straps at the pitch of the chip
grid (each rail every 50 um) and M8 straps at a quarter of it (each rail every
12.5 um), with the block's supply pins on M9. M8 and M9 belong to the chip
grid, and signals route on M1 to M7. The M8 straps carry the current of the
east bank, whose last macro stands 34 um past the last column of VDD bumps.

The static IR drop limit is 3% per rail. The block is one flat level, so the
whole 3% is its own: 18.9 mV at the slow corner's 0.63 V. The IR analysis
feeds each rail over the footprint of its bump pads on M9, with the bumps of
each rail 50 um apart, and adds 4 mW to each 256x128 and 2.5 mW to each
256x64 (45 mW of macro power in all). A 256x128 draws 4 mW over
16.72 x 84 um, or 2.85 W/mm2 over its footprint and about 2.4 W/mm2 at a
20 um macro pitch. This is the densest load in the block, so the drop is
checked at the floorplan, and the grid is made denser over the banks if it
needs to be.

13 Clock tree targets
=====================

The core_clk tree starts at the pin beside the elbow, about 260 um from the
farthest sink, and branches into the three tiles. The SRAM clock pins are on
the register tree. The port registers at the west edge and at the notch get
their own balanced leaf nets, because the port budgets count from the mean
clock arrival at those registers.

=======================  ==========  ==========
Quantity (SS)            Target      Limit
=======================  ==========  ==========
core_clk insertion       300 ps      350 ps
core_clk skew            60 ps       80 ps
setup uncertainty        27 ps       27 ps
hold uncertainty         10 ps       10 ps
=======================  ==========  ==========

Skew is the latest late arrival minus the earliest early arrival over all
core_clk sinks (registers, latches and SRAM clock pins), with the 5% derates.
A sink's own late and early arrivals already lie about 14% of its latency
apart, so the tree itself may spread by only about 40 ps. Leaf and branch
buffers are therefore resized on the routed block, one step at a time,
until the spread stops shrinking.

The SRAM inputs need 50 ps of hold, which makes them the largest group of
hold repair. Their drivers sit beside the macro, and the SRAM clock pins may
be clocked a little early within the skew limit. Hold buffers and delay
cells stay under 10% of standard-cell area in both modes at all three
corners.

14 Scan
=======

Scan replaces every flop. Sixteen chains are stitched by location after
global placement and balanced within one flop. With 41,521 flops a chain
holds 2,595 flops, and one load takes about 26 us at 100 MHz. A
lockup latch is placed at each change of clock domain. No chain ends on the
first stage of a synchronizer, and the SRAMs are in no chain.

15 Sizes and margins
====================

15.1 Rates and buffer depth
---------------------------

The figures below follow from the word width and core_clk.

=====================================  ==================================================
Quantity                               Value
=====================================  ==================================================
word rate                              1.125 Gword/s, 432 Gb/s each way
line rate with 8% margin               400 Gb/s x 1.08 = 432 Gb/s
1,296-byte payload                     27 words, 24.0 ns
largest payload                        1,536 bytes, 32 words (one slot)
buffer                                 768 words, 36,864 bytes
buffer depth at 432 Gb/s               768 x 0.8889 ns = 683 ns
buffer depth at 400 Gb/s               36,864 x 8 / 400 Gb/s = 737 ns
fabric reordering                      up to about 500 ns, within the buffer depth
due table sweep, 8 lanes               32 rows, each flow seen every 28.4 ns
due table sweep, 4 or 16 lanes         64 or 16 rows, 56.9 or 14.2 ns
egress latency bound                   9 cycles, 8.0 ns
=====================================  ==================================================

15.2 RMW bandwidth
------------------

Each access takes two port cycles of the receive context SRAM, one read and
one write, so the pipeline serves one access every 2 cycles. A packet costs
two accesses, its link and its release, or 4 cycles. The port therefore has
room for line rate with packets of 4 words or more, and shorter packets are
back-pressured by fab_ready. At the typical 27-word packet the data path
uses 4 of every 27 port cycles (15%), and configuration accesses take the
rest.

One flow is limited by its own round trip rather than by the port. Its next
head can be picked only once the previous release has passed the RMW pipeline
and release_time has written the new due entry, about 20 cycles, so a single
flow is released at most about once every 20 cycles. A flow alone therefore
keeps line rate only with packets of about 20 words or more. Back-to-back
shorter packets of one flow fill its window of 8, and the packets after that
are dropped beyond the window and counted.

Line rate from 4 words holds when the flows take turns. With eight flows in
random order, 4-word packets reach about 920 words per 1000 cycles, and
packets of 5 words or more reach line rate. A flow that draws several
packets in a row meets its own limit of one release per about 20 cycles, its
backlog takes slots, and at 4 words the port has no spare cycle to catch up.

A late copy takes one access and no write-back, so late copies leave the
port room to spare. Release 1.0 nevertheless misses line rate with 4-word
packets and 10 to 30% late copies. Its issue rule lets an access issue in
any cycle that carries no write-back and does not follow another issue.
While the oldest request is a link whose last word is still in the write
queue, it holds back every younger request, and that issue cycle goes
unused. If the link then issues one cycle late, in the free write-back
cycle of an access that wrote nothing, it stands 3 cycles behind the access
before it. The write-back of that access then falls on the cycle of the next
issue, every later access moves one cycle, and the port serves one access
every 3 cycles until an access without a write-back or an empty queue
breaks the pattern. The same lock also appears without late copies when
5-word packets of one due-table row are released in bursts.

Release 1.1 refuses an issue exactly 3 cycles after any access (section
6.4). Whether an access writes back is known only in its modify stage, too
late for that issue decision, so every access is taken as writing. Two
accesses are then never 3 cycles apart, the lock cannot form, and a link
that waits costs one issue slot of 2 cycles. A request that reaches an idle
port still issues at once. The rule adds one term, from an existing stage
register, to the issue gate, and no register.

The table below gives the ingress rate of packets over eight flows with late
copies, in words per 1000 cycles, from test min_packets of the release 1.1
bench at seed 1. Release 1.0 is the frozen RTL with the same bench. Seeds 2
to 5 gave the same verdicts, and release 1.1 gave 1000 in every case.

=============  ===========  ===========  ===========  ===========  ===========
Late copies    4 words,     4 words,     8 words,     27 words,    27 words,
               release 1.0  release 1.1  both         release 1.0  release 1.1
=============  ===========  ===========  ===========  ===========  ===========
0%             1000         1000         1000         1000         1000
10%            959          1000         1000         1000         1000
20%            978          1000         1000         1000         1000
30%            989          1000         1000         1000         1000
50%            998          1000         1000         1000         1000
=============  ===========  ===========  ===========  ===========  ===========

Bursts of one due-table row (flows 0 to 7, every packet of a group due at
once) keep line rate at 4, 5 and 6 words, at 4 and 8 release lanes, while
each group falls due no later than 25 ns after its last word at 4 words, and
no later than one group time at 5 and 6 words (35.6 ns and 42.7 ns). The
releases of the row then hold the receive context port for up to 16 cycles,
and the links that arrive meanwhile wait in the link queue, which never holds
the fabric back (section 6.4). A group that falls due later keeps two groups
and the group being sent in the buffer. That is more than the 20 slots above
the reserve, so fab_ready falls for slots (section 15.3), and line rate is
measured over the groups that arrive before 20 packets are held. In release
1.0 the 5-word bursts reach 952 to 990 words per 1000 cycles.

The make targets below run these cases outside sign-off's bench, and test
one_row keeps 1000 words per 1000 cycles at 4 and 8 release lanes.

=================  ================================================================
Target             Runs
=================  ================================================================
make late-copies   test min_packets at 0, 10, 20, 30 and 50% late copies, each
                   required at 1000 words per 1000 cycles
make row-bursts    bursts of one due-table row at 4, 5 and 6 words with leads of
                   6 to 8 packets at seeds 1 to 3, and test row_phases at each of
                   its phases
make lanes         one_row and workload at 4 and 8 release lanes, and gap_wait,
                   flush_count and row_phases at 4 lanes as well
=================  ================================================================

15.3 Slots and the fab_ready reserve
------------------------------------

fab_ready is low while 4 or fewer slots are free. The reserve of 4 slots
covers the packets that are already past fab_ready when it falls. The link
queue never lowers fab_ready, because it has an entry for every slot (section
6.4), and test row_phases checks at the pins that fab_ready falls in its
bursts only while 20 or more packets are held. A packet that still finds no
slot is dropped and counted. The 24 slots hold 683 ns of packets at line
rate, which covers the 500 ns of fabric reordering. Flows whose release times
lie further ahead hold their slots longer and back-pressure the fabric
through fab_ready, up to the 8 packets that one flow can hold (section 7.2).

15.4 Outline area
-----------------

The core area of the L is the macro area plus the cell area from trial
synthesis (scan flops included), divided by the starting utilization of
0.52.

=====================================  ============================================
Item                                   Area
=====================================  ============================================
10 x 256x128 (16.72 x 84 um)           14,045 um2
2 x 256x64 (16.72 x 42 um)             1,404 um2
cells with 41,521 scan flops           24,372 um2 (trial synthesis)
L area at 52%                          76,788 um2 (core)
H (L area = 1.5 H^2)                   228.42 um
W = 2H                                 456.84 um
=====================================  ============================================

The plan estimated 17,000 flops and 10,000 um2 of cells, which gave an L of
49,000 um2 (181 by 362 um). The trial synthesis at RELEASE_LANES = 8 gave
136,040 instances and 41,521 flops, because the design carries more state
than the plan counted. The due table alone holds 256 x 39 bits (9,984
flops), the sequence offsets 4,096, the slot descriptors about 3,400, the
buffer's bank, queue and elbow registers about 3,900, and the pipeline,
queue and skid stages of the 384-bit data path on both sides about 11,000.
About 35,000 of the instances are inverters, because the kit's flops have
only an inverted output. RELEASE_LANES of 4 and 16 gave 140,022 and 137,523
instances, so 8 comes nearest the planned size. The outline above follows
from these figures, and is fixed at RTL freeze. The repaired RTL of release
1.1.2 synthesizes to 142,358 instances and 43,242 flops in the same outline:
the due table gains a wait flag (256 x 40 bits), and the link queue of 24
entries, steady time and the table of wait ends are new. Release 1.1.3 adds
43 flops to the local-time trim and synthesizes to 144,514 instances and
43,285 flops. Packing the due table after release 1.1.3 (section 16) leaves
both figures and the cell area as they were.

16 RTL freeze
=============

The RTL was frozen at commit 9709c13 for release 1.0. From then on an RTL
change needs a reason from a report, a review or a failing test, and is
recorded with it. After release 1.1.3 the five arrays of the due table were
declared packed, with no statement that reads or writes them changed:
sign-off's RTL read took each unpacked array for a memory with a port for
each entry, and a whole sign-off run then needed more memory than a 47 GB
machine without swap has (runs record r21).

The outline is fixed with the freeze. It follows from the 52% starting
utilization of section 15.4 and is given below in um, with the origin at the
southwest corner of the die.

=====================================  ============================================
Item                                   Value
=====================================  ============================================
L polygon (die)                        (0, 0), (456.84, 0), (456.84, 114.21),
                                       (228.42, 114.21), (228.42, 228.42), (0, 228.42)
bounding box                           456.84 x 228.42 um, 104,351 um2
die area of the L                      78,264 um2
core area of the L                     76,788 um2
macros and cells at freeze             39,821 um2, 51.9% of the core
=====================================  ============================================

The floorplan holds these dimensions as constants, so a later netlist
cannot move the outline, and the floorplan check fails on any other die.
Sign-off's goal die_area_um2 bounds the bounding box at 104,352 um2.

Release 1.1 changed the RTL by a functional ECO on release 1.0's routed
database, for the late-copies miss of section 15.2. Its RTL patch (one term
of the issue rule of reorder, section 6.4) and its bench patch (cases added
and bars raised only) are merged into rtl/ and tb/. The patches and scripts
of that ECO stay in eco/ and run at tag v1.1.1, outside the build.

Release 1.1.2 is the RTL in rtl/ with the bench in tb/, laid out anew in the
outline above. Against release 1.1.1 it times the reorder wait on steady
time and counts 0x01E at the confirmed release (section 7), queues a link
for every slot (section 6.4), samples register 0x007 once for both its fields
and counts each dropped packet in its first failing check (Dunedin-VXP
interface, sections 3.2 and 9). Release 1.1.3 changes only the trim of local time
(section 7.1), and is laid out anew in the same outline.

17 Verification
===============

The testbench drives the port at its pins only and checks every output
packet, response and counter against a reference model of this
specification. Sign-off runs its twelve bench runs in the simulator, on the
RTL, on the netlists and on every drawn mutant. The bench names no signal
inside the design, because those names do not exist in a netlist.

Six of the runs carry a second test, named by the option +then. It starts
from both resets once the first test has passed, and the run passes only if
both do. The pairs are listed below.

===========  ===========  ==========================================================
First test   Second test  Checks
===========  ===========  ==========================================================
one_row      row_phases   bursts of one due-table row at 4 words due 15 ns before
                          and 0, 15 and 30 ns after group 0's last word, and at 5
                          words due 15 ns after it (sections 15.2 and 15.3)
config       hdr_writes   header registers, templates and offsets written under a
                          stream of 2 to 5-word packets released at once, every
                          field of a packet from one write (interface section 9)
errors       drop_order   142 frames, each check alone and adjacent pairs in both
                          orders, each counted in its first failing check
                          (interface section 3.2)
no_time      flush_count  a flush 5 to 19 cycles after the last word of an
                          expected head released at once, with 0x01E moving with
                          0x012 (section 7.3)
timestep     trim         PTP time 200 ppm fast against the nominal increment and
                          captures 50 us apart, register 0x009 read before and
                          after each capture: the first two intervals drift by
                          at least 4.9 ns and the next five by less, with PTP
                          steps of +10 and -10 ns carried by captures 4 and 6,
                          and every load within 4.9 ns of the first (section
                          7.1)
ptp_reset    gap_wait     heads with a gap across the first load of local time
                          after power-up and across PTP steps of +5 us, -5 us and
                          -300 us, each leaving after the packets that fill its
                          gap with none dropped as late (section 7.2); then a
                          head with a gap of each of the 256 flows whose gap is
                          never filled, each sent between expected heads of two
                          other flows, leaving 500 to 959 ns after its last word
                          with the gap counted lost, and the expected heads
                          within 459 ns (section 7.3)
===========  ===========  ==========================================================

Test one_row starts with the pick's rotating priority (section 7.3). Each
flow of row 0 is given one release time by its release context and sends an
expected head that arrives before it, as the first picks after the reset;
then flow 2 alone, which moves the pointer to lane 3; then the row again.
Each group must leave in the order that the pointer gives, at 4 and 8
release lanes.

The 959 ns bound of gap_wait is the 500 ns wait, the 400 ns bound of section
7.3 and 59 ns for the 33 two-word packets of a batch that can wait ahead of
a head at the MAC. The 4.9 ns of trim is the settled error of section 7.1
plus 1 ns for the two reads, which truncate.

17.1 Race checks
----------------

Some cases occur only when two events meet within a few cycles, and a
change of timing elsewhere can move them apart without any check failing.
Each such case therefore counts, at the pins, the runs that reached it, and
fails when the count is 0. The cases are listed below.

============  ================================================================
Case          Counted when
============  ================================================================
flush         the flushed head was not sent, and the flush request was
              accepted within 15 ns of the head's release time
core reset    a linked head of flows 40 to 47 is still waiting when core_rst_n
              falls, so its due entry is valid
one row       every burst leaves from exactly the flows of due-table row 0,
              one packet each, at 4 or 8 release lanes
late copy     (test config) a receive context read was held behind the link
              of a late copy, and the reads went on at least 5 cycles past the
              first one that was not held
flush count   a flush 5 to 19 cycles after the last word of a head released
              at once freed that head before its release
header write  a packet left between a write of a header register, template or
              offset and its response, carrying the value from before the
              write
============  ================================================================

The test option race_shift_ns moves the flush and core reset races out of
their windows, and lanes sets the release lane count of the one-row case.

17.2 Mutants that no input shows
--------------------------------

Sign-off draws 30 mutants over all modules and requires 26 to be caught.
In release 1.1.3 four of the default draw survive the testbench, and the
draw reaches 26 of 30 (run Z3, runs record r20); the RTL after it, whose due
table is packed, gives the same four survivors in sign-off's function checks
(runs record r21, section 2). Each survivor changes no output
under any input that this specification allows, or changes one only below
the resolution that the specification gives, for the reasons below. The
lines that mutants 6, 7 and 8 rest on are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 8 27 65

   * - Mutant
     - Change
     - Reason
   * - 6
     - egress_align, bit 1 of the last-byte index inverted in the compare
       with 16 that forms the arrival byte mask
     - The index lies between 0 and 47, so it is 16 or more exactly when
       bit 5 or bit 4 is set. Bit 1 never decides that compare, and the
       mutant is equivalent to the RTL.
   * - 7
     - buffer, the valid bit of the younger write-queue entry taken as set
       when the input register is granted a bank
     - A queue entry is written in the cycle after it is loaded, because
       the read that blocked it has moved to the next bank or is a header
       cycle, so the younger entry is never loaded and always reads as
       invalid. The mutant then blocks the input register whenever its bank
       equals the stale bank of that entry, but the bank is written anyway,
       and the same word is only queued again and written a second time to
       the same row one cycle later. The packet's link waits one more cycle
       for the queue, in order with every younger request. No output word
       or order changes, and no requirement fixes link timing to the cycle.
       Sign-off starts every flop at 1, and the entry's bank field then
       reads 3, which no bank has, so the mutant never acts in its runs.
   * - 8
     - release context output register, bit 1 inverted on the hold path,
       so the bit toggles in every cycle without a read
     - Release_time takes the row in stage 3 and a configuration read takes
       it in the same stage. That stage follows the read through the macro
       without a stall and samples the output register in the cycle after
       it loads, before the first toggle. No reader ever takes the held
       value.
   * - 23
     - ptp_time, bit 6 of the loaded fraction of local time inverted
     - Local time is loaded at each capture with an error of 2^-18 ns
       (about 4 fs), and the next capture replaces it. The trim sees the same
       4 fs in the next capture's error, which changes the increment by at
       most 64 x 2^8 / N units of 2^-32 ns a cycle over an interval of N
       cycles, 2 units at the shortest trimmed interval. It moves an
       integer-ns step of local time by one cycle in about one cycle in
       260,000 (64 / 2^24). Release times and register 0x009 are specified to
       the ns and to the pick sweep, not to the cycle. In test trim, local_ns
       was the same with and without the mutant in all 194,215 cycles with
       time valid.

Mutant 22 of the draws up to release 1.1.3 inverts the reset value of flow
46's valid bit of the due table. After a core_clk reset the entry is valid
with the time, slot and flags that it held before, and since the table of
wait ends is reset, the sweep picks it within one sweep. Its release access
waits behind the context clear of reorder, finds the flow unsynchronized
with no head and is discarded, so no packet changes. The pick still moves
the pick's pointer to the lane above flow 46, lane 7 at 8 release lanes and
lane 3 at 4. Test one_row makes every flow of row 0 due at one time as the
first picks after the reset, and with the mutant flow 7 leaves first instead
of flow 0 (section 17).

Mutant 30 of the draws up to release 1.1.3 inverts the flow compare that
writes the due table's wait flag of flow 110, so that flag is written by
every other flow's head notification and never by its own. Test gap_wait
catches it with heads whose gap is never filled, each sent between expected
heads of two other flows: with the mutant, the head of flow 110 leaves about
45 ns after its last word instead of 500 ns. Every flow takes a turn in the
case, so a mutant on any flow's compare is caught.

Mutant 27 of the release 1.1 draw (a write-back of the receive context on
every access) was a survivor until the case of 4-word packets with half late copies was added
to test min_packets. In release 1.0 it costs that traffic the free port
cycle of every access without a write-back, and ingress falls to 949-977
words per 1000 cycles against at least 995 without it.

In release 1.1 the rate cases no longer catch mutant 27. The issue rule
already keeps the cycle 3 after every access free, so an unneeded write-back
can only delay an access that would issue exactly 5 cycles after an access
without a write-back, with no access between, and then by one cycle. A
saturated port never meets that condition. Three kinds of rate test were
tried on the release 1.1 RTL with and without the mutant, at seeds 1 to 3:
2 to 5-word packets at 30 to 100% late copies, the same with receive-context
reads mixed in, and traffic with most slots held. The mutant moved the rates
by 5 words per 1000 cycles at most, except in one case with most slots held
(5-word packets, all late copies, 17 slots held), which gave 883 with the
mutant and 910 without it. That rate depends on how long a late copy holds
its slot, which no requirement fixes, so none of these cases gives a bar.

Section 6.4 does fix the cycle in which each access issues, and the release
1.1 bench checks it at the pins. Test config sends a receive context read of
another flow 0 to 24 cycles behind a 2-word late copy, one read a pass, and
compares each response time with that of a read on an idle port. On the
release 1.1 RTL, in the simulator of make lanes at seeds 1 to 4, the reads 6 to 9 cycles behind the copy's last
word wait behind its link, by 4, 3, 2 and 1 cycles; the read 10 cycles
behind is not held (the link's issue plus 2), the read 11 cycles behind is
held one cycle by the rule of release 1.1, and no later read is held. With
mutant 27 the read 13 cycles behind, 5 cycles after the link's issue, is
held one cycle as well, and the test fails. The case counts the reads that
met the link and fails when none did (section 17.1). Mutant 27 is caught
by test config on the release 1.1 RTL, and the draw over all modules
reaches 26 of 30 (runs P and Q, runs record r16).

17.3 Second draw
----------------

A second draw of 30 mutants (seed 1) was run as a review. Its survivors
gained test cases, except the three below, which change no output under any
input that this specification allows.

.. list-table::
   :header-rows: 1
   :widths: 8 27 65

   * - Mutant
     - Change
     - Reason
   * - 0
     - buffer, bank 2 macro 2, the read register also loaded on write
       cycles
     - The register is reloaded one edge after a read's data loaded it.
       The read stage samples it at that same edge, before the reload
       takes effect, and not again without a new read, so no buffer word
       that reaches egress changes.
   * - 33
     - release_sched, due-table row 14 always counted as occupied
     - The sweep visits row 14 once per lap even when it holds no valid
       entry, which costs at most one cycle per lap. The order of picks
       never changes, and the delay lies far inside the 400 ns release
       bound. No output is specified to the cycle.
   * - 106
     - release_sched, a pick of flow 132 does not clear its due entry
     - The entry stays valid only until the head notification of the
       pick's own release access rewrites it. An extra pick in that window
       reaches reorder after the first and meets a new head or an empty
       window, so it is discarded. At most it holds a release-queue credit
       for a few cycles.

17.4 Unit testbench of local time
---------------------------------

A top-level run cannot reach capture intervals of seconds, so ptp_time has a
testbench of its own, run by make ptp-time outside sign-off. It checks local
time and both media times against true PTP time. ptp_clk runs at exactly 4
ns, tod_time holds the true time at every ptp_clk edge, and core_clk runs at
exactly 8/9 ns or 100 ppm fast or slow. The cases are listed below. A step
of PTP time falls halfway into the interval before the capture given.

================  ===========================================  ========
Capture interval  core_clk and PTP step                        Captures
================  ===========================================  ========
8 ptp_clk cycles  exact, 100 ppm fast                          1000
9 ptp_clk cycles  exact, 100 ppm slow                          1000
1 ms              exact, step of +200 ns before capture 6      8
10 ms             exact, 100 ppm fast and slow                 10
10 ms             exact, step of -300 us before capture 7      12
10 ms             exact, step of +2,000 ns before capture 6    8
10 ms             100 ppm slow, step of +1,500 ns before 4     6
10 ms             100 ppm slow, step of -1,500 ns before 4     8
10 ms             100 ppm slow, step of -1,500 ns before 6     8
0.1 s             exact, 100 ppm fast and slow                 6
0.1 s             exact, step of +20,000 ns before capture 6   8
1 s               exact, 100 ppm fast and slow                 5
================  ===========================================  ========

The first capture only arms ptp_time and the second loads local time. The
rate is measured at captures 3 and 4 and trimmed at capture 4, so the error
of local time and of each media time must stay within 4 ns in every
interval from the one after capture 4. Only the interval before a step's
own capture is not checked. The step of -1,500 ns before capture 4 is
against the slow core_clk's error, so the offset is removed at capture 6 and
that case is checked from the interval after capture 6.

A top-level case, test time_step, is run by make time-step outside
sign-off, at 8 and 4 release lanes. Both resets are applied, time is made
valid by captures 8 to 100 ptp_clk cycles apart, and captures then follow
200 us apart. After two intervals to settle, a capture 180 us after the
previous one carries a step of PTP time of +40, -40, +1,000 or -1,000 ns, and
the next capture follows 200 us later. Register 0x009 is read every 10 us,
and local time must stay within 4.9 ns of PTP time from the settled capture
until 10 us after the capture that follows the step.

18 Speed grade at 1.25 GHz
==========================

18.1 Why 1.25 GHz
-----------------

Release 1.2 is a faster speed grade of the same block, the configuration
``dunedin_vxp_1g25``, for a chip whose packet clock runs at 1.25 GHz. The
fabric and the MAC move to the same clock. At one 384-bit word a cycle the
port then carries 1.25 Gword/s, or 480 Gb/s each way: 20% over the 400 Gb/s
line, where 1.125 GHz leaves 8% (section 2.1). The rate in cycles is
unchanged, so the line-rate goals of releases 1.0 and 1.1 (1000 words per
1000 cycles in and out) stand at the new clock. Releases 1.0.1 and 1.1.1
stay as they are, built and signed off at 1.125 GHz.

18.2 Budgets
------------

The neighbors keep the share of the period that they take at 1.125 GHz, so
the block's own share of each port path shrinks with the period.

===========================  ===========  ===========  ================
Budget                       1.125 GHz    1.25 GHz     Share of period
===========================  ===========  ===========  ================
core_clk period              888.9 ps     800 ps       -
fab_* in and out             445 ps       400 ps       50%
mac_ready in                 400 ps       360 ps       45%
mac_* out                    355 ps       320 ps       40%
tod_* in (ptp_clk)           1.6 ns       1.6 ns       40% of 4 ns
scan ports (scan_clk)        3 ns         3 ns         30% of 10 ns
core_clk uncertainty         10 / 27 ps   10 / 27 ps   -
reset, crossing bounds       888.9 ps     800 ps       one period
===========================  ===========  ===========  ================

ptp_clk (4 ns), scan_clk (10 ns) and both modes are release 1.x's. The
speed grade's constraints stand in a folder of their own; they source the
unchanged files of release 1.x and replace the four that carry the period.

18.3 What is kept from the block
--------------------------------

- The block's RTL in rtl/, with the repairs of releases 1.1.2 and 1.1.3,
  changed only as section 18.4 says.
- The block's bench, unchanged, with every run at a core_clk period of 0.8
  ns. No test is dropped or weakened.
- The outline, pins, pin order, macros and their placement rules (section
  11), the power grid and its bumps (section 12), and the clock tree targets
  (section 13).
- The scan plan of section 14 and the layout stages and scripts of release
  1.0, with one stage added: the speed grade's ECO repairs hold on an
  extraction that matches sign-off's (Dunedin-VXP runs, record r18). The
  speed grade is built from its own synthesis in its own build folder; no
  database of release 1.x is reused.

18.4 Local time at 0.8 ns a cycle
---------------------------------

The local time counter of section 7.1 adds a fixed nominal increment each
cycle, trimmed at each capture within +-4,096 units of 2^-24 ns (0.03%). At
1.25 GHz the release 1.1 increment of 8/9 ns would run local time 11% fast,
far outside the trim, so packets would leave before their release time. The
speed grade's patch sets the nominal increment to 0.8 ns (13,421,773 units
of 2^-24 ns) and the capture's load latency to one ptp_clk period, half a
core_clk period and 26 core_clk periods, plus half a ns: 25.70 ns at 0.8 ns
a cycle. The patch also sets the core_clk period of steady time (section
7.1) to 800,000 fs, because the 500 ns reorder wait is timed in steady time
and would otherwise end after 450 ns. Every other time in the
design is kept in ns of local time (the 2000 ns early limit, the media
periods), or in cycles (the egress latency, the pipeline depths).

18.5 Figures at 1.25 GHz
------------------------

The figures of section 15.1 that depend on the clock become the following.

=====================================  ==================================================
Quantity                               Value at 1.25 GHz
=====================================  ==================================================
word rate                              1.25 Gword/s, 480 Gb/s each way
1,296-byte payload                     27 words, 21.6 ns
buffer depth at the word rate          768 x 0.8 ns = 614 ns
buffer depth at 400 Gb/s               737 ns, as at 1.125 GHz
due table sweep, 8 lanes               32 rows, each flow seen every 25.6 ns
egress latency bound                   9 cycles, 7.2 ns
=====================================  ==================================================

18.6 Targets of the speed grade
-------------------------------

Sign-off judges the speed grade by its own locked limits: setup and hold met
in both modes at all three corners with core_clk at 800 ps, the port budgets
above, IR drop at most 3% per rail, routing up to M7, the outline of the L,
and the 17 line-rate goals. The project's own checks hold the layout to the
targets below, at SS, TT and FF, on the routed and extracted layout.

=====================================  ===============================================
Quantity                               Target
=====================================  ===============================================
core_clk skew, all sinks               80 ps at most, at each corner
core_clk insertion delay               350 ps at most, at each corner
SLVT share of cells                    25% at most
hold and delay cells                   under 10% of standard-cell area, by group (SRAM,
                                       scan within one domain, scan across domains,
                                       functional), in both modes
utilization over the L                 reported
IR drop                                3% per rail at most
power                                  reported, per supply
=====================================  ===============================================

The worst setup paths are reported by group (SRAM in and out, ports, paths
across units, and each unit's own) at placement and after routing.
