==============================================================================
Dunedin-VXP interface
==============================================================================

1 Ports
=======

Dunedin-VXP takes packets from the fabric on fab_*, sends repacketized
packets and configuration responses to the MAC on mac_*, takes time of day on
tod_*, and has the scan ports of a flat block. The ports are listed below.
Budgets count from the mean clock arrival at the port registers, every input
but mac_ready is registered at the port, and every output comes from a
register.

=============  =====  ========  =====================  ================================
Port           Dir    Clock     Budget                 Function
=============  =====  ========  =====================  ================================
core_clk       in     -         -                      core clock, 1.125 GHz
core_rst_n     in     async     -                      core reset, active low
fab_data       in     core_clk  input 445 ps           384-bit word from the fabric
fab_side       in     core_clk  input 445 ps           32-bit sideband (section 2)
fab_valid      in     core_clk  input 445 ps           word valid
fab_ready      out    core_clk  output 445 ps          port takes a word
mac_data       out    core_clk  output 355 ps          384-bit word to the MAC
mac_side       out    core_clk  output 355 ps          32-bit sideband (section 2)
mac_valid      out    core_clk  output 355 ps          word valid
mac_ready      in     core_clk  input 400 ps           MAC takes a word
ptp_clk        in     -         -                      timing unit clock, 250 MHz
ptp_rst_n      in     async     -                      ptp reset, active low
tod_time       in     ptp_clk   input 1.6 ns           80-bit time of day
tod_sync       in     ptp_clk   input 1.6 ns           capture strobe
scan_clk       in     -         -                      scan shift clock, 100 MHz
scan_en        in     scan_clk  input 3.0 ns           shift enable
scan_mode      in     -         -                      scan mode
scan_in        in     scan_clk  input 3.0 ns           16 chain inputs
scan_out       out    scan_clk  output 3.0 ns          16 chain outputs
=============  =====  ========  =====================  ================================

A word moves at a rising core_clk edge where valid and ready are both high.
fab_ready is a register output. mac_ready is used in the same cycle: the
output register loads when mac_valid is low or mac_ready is high, so the MAC
may drop mac_ready in any cycle without losing or reordering a word.

tod_time holds seconds in bits 79:32 and nanoseconds in bits 31:0. It is
captured when tod_sync is high, and tod_sync pulses at most once every 8
ptp_clk cycles. A capture loads local time, and sets time valid, 27 to 28 ns
after the ptp_clk edge that samples tod_sync high (one ptp_clk cycle and 26
to 27 core_clk cycles).

2 Words and sideband
====================

A word has 48 bytes. Byte k (0 to 47) is data[383-8k -: 8], so byte 0 is the
most significant byte, in network order. A 16-bit field at bytes k and k+1 is
{byte k, byte k+1}. The sideband has the same layout on fab_side and
mac_side, as listed below.

======  =========  ==========================================================
Bits    Field      Meaning
======  =========  ==========================================================
7:0     flow       flow tag 0 to 255
8       cfg        configuration packet (request on fab_*, response on mac_*)
9       sop        first word of a packet
10      eop        last word of a packet
16:11   bytes      valid bytes in the word, 1 to 48, read on eop words only
17      err        error from upstream, a data packet is dropped
31:18   reserved   ignored on input, 0 on output
======  =========  ==========================================================

Words that are not last carry 48 bytes. On mac_side every word that is not
last has bytes = 48.

3 Ingress packets
=================

3.1 Accepted format
-------------------

A data packet (cfg = 0) is Ethernet II without VLAN, IPv4, UDP and RTP
version 2, then the payload. The checks are listed below in the order in
which they decide the drop counter (section 3.2), each with the counter of
its drop (section 7).

=========================  =========================================================  =======
Field                      Rule                                                       Counter
=========================  =========================================================  =======
ethertype, bytes 12-13     0x0800                                                     0x013
IPv4 version and IHL       version 4, IHL 5 to 15 (options are skipped)               0x013
IPv4 flags and offset      MF = 0 and offset = 0, a fragment is dropped               0x013
IPv4 protocol              17                                                         0x013
IPv4 header checksum       valid over 4 x IHL bytes                                   0x014
UDP length                 IPv4 total length - 4 x IHL                                0x015
RTP version                2                                                          0x013
RTP X                      0 (an extension is not supported)                          0x013
RTP CC                     0 to 15, the CSRC words are skipped                        -
payload length L           UDP length - 8 - 12 - 4 x CC, 1 to 1536 bytes              0x015
frame length               at least 14 + IPv4 total length                            0x015
UDP checksum               verified when non-zero (pseudo-header, UDP header, data)   0x016
padding                    only in a frame of at most 60 bytes                        0x015
=========================  =========================================================  =======

The payload starts at byte P = 54 + 4 x (IHL - 5) + 4 x CC, which is 54 to
154 and always even. The MAC addresses, the IPv4 addresses, the UDP ports and
the SSRC and CSRCs are not checked and are not kept. P, M, PT, the sequence
number and the timestamp are kept.

Bytes beyond 14 + IPv4 total length are Ethernet padding. A frame of 48
bytes or less (one word) cannot hold a valid packet. It is dropped for length
(0x015) unless err or an earlier check on the bytes it carries decides first.

3.2 Framing
-----------

A word with sop while a packet is open ends the open packet and starts a new
packet. A word without sop outside a packet is discarded and counted as a
length drop (0x015). The flow enable is read at the packet's first word.

The drop counter of a packet is decided in order. err on any word decides
first (0x017), also for a packet cut by a new sop. A packet cut by a new sop
without err is a length drop (0x015) whatever its headers. Otherwise the
first check of section 3.1 that fails, in the order of its table, decides. A
check whose bytes did not arrive does not fail. A packet on a disabled flow
that passes every check is counted in 0x018.

3.3 Payload sum
---------------

The payload sum is the 16-bit ones' complement sum of the payload bytes,
paired from payload byte 0, with an odd last byte padded with a zero byte.
It is used to verify the received UDP checksum and to form the output UDP
checksum.

3.4 Reorder outcome
-------------------

A packet that passed every check is linked into its flow's window. Let d be
(seq - expected) mod 2^16, read as a signed 16-bit number. The outcomes are
listed below.

==========================================  =============================================
Case                                        Outcome
==========================================  =============================================
flow unsynchronized                         synchronized at seq, linked
0 <= d <= 7, number already present         dropped, duplicate
0 <= d <= 7, number not present             linked
d >= 8, window empty                        synchronized at seq, linked
d >= 8, window not empty                    dropped, beyond window
d <= -8, window empty                       synchronized at seq, linked
other d < 0                                 dropped, late
==========================================  =============================================

A flow is unsynchronized after a core_clk reset and after a flush. The head
of a flow is its present packet with the smallest d. A head that is not the
expected packet leaves no earlier than 500 ns after its last word arrived, so
a packet that arrives within 500 ns of a later-numbered packet of its flow is
put back in order. The 500 ns are timed on core_clk, so a time capture or a
step of PTP time does not shorten or lengthen them. The gap before a head
that leaves is counted as lost. Packets of a flow still in the fabric with
numbers below the packet that synchronized the flow are dropped as late when
they arrive.

The window holds 8 numbers, so it covers the 500 ns of fabric reordering and
the 500 ns wait of a head with a gap, with the head's release up to two
sweeps after its wait ends (specification section 7.3), only for flows whose
packets are at least 90 ns apart (about 11 Mpps). A faster flow loses the
packets that arrive 8 or more numbers ahead of its expected number. A copy
that arrives 8 or more numbers behind an empty window is taken as a sender
restart and sent again, which under this limit needs a copy more than 630 ns
late.

fab_ready is low while 4 or fewer of the 24 slots are free, while the context
clear after a core_clk reset runs, while the configuration request queue is
nearly full, and during reset. A packet that still finds no slot is dropped
(no slot). The reserve covers the packets in flight only when they are 4
words or longer, so back-to-back packets of 2 or 3 words can be dropped for
no slot while most slots are held. Packets of fewer than 4 words may be
back-pressured, because line rate is specified for packets of 4 words or
more, and at 4 words for flows that take turns (Dunedin-VXP specification,
section 15.2). One flow on its own is released at most about once every 20
cycles, so a single flow keeps line rate only with packets of about 20 words
or more, and then only while its packets arrive in order and none is lost.
Back-to-back shorter packets of one flow fill its window of 8, and the rest
are dropped beyond the window (counter 0x01B).

4 Output packets
================

4.1 Header
----------

Each released packet leaves on mac_* with a new header of 54 bytes, or 58
bytes with a VLAN tag, followed by the L received payload bytes unchanged.
The header bytes are listed below for the untagged case. With a VLAN tag,
bytes 12 to 15 hold 0x8100 and the TCI, and every later byte moves up by 4.

=======  ======================  ================================================
Bytes    Field                   Value
=======  ======================  ================================================
0-5      destination MAC         template bits 127:80
6-11     source MAC              registers 0x002 and 0x003
12-13    ethertype               0x0800
14       version and IHL         0x45
15       TOS                     register 0x006 bits 15:8
16-17    total length            20 + 8 + 12 + L
18-19    identification          0
20-21    flags and offset        0x4000 (DF)
22       TTL                     register 0x006 bits 7:0
23       protocol                17
24-25    header checksum         IPv4 header checksum
26-29    source IPv4 address     register 0x004
30-33    destination IPv4        template bits 79:48
34-35    source UDP port         register 0x005
36-37    destination UDP port    template bits 47:32
38-39    UDP length              8 + 12 + L
40-41    UDP checksum            see 4.2
42       RTP V, P, X, CC         0x80 or 0xA0 (received P), X = 0, CC = 0
43       RTP M and PT            received M and PT
44-45    RTP sequence number     received number + offset of the flow, mod 2^16
46-49    RTP timestamp           received timestamp
50-53    SSRC                    template bits 31:0
=======  ======================  ================================================

The output sequence number keeps every gap of the received numbers, so a
receiver sees each loss. The port does not pad short frames and sends no
FCS. The MAC pads frames below 60 bytes and appends the FCS.

4.2 UDP checksum
----------------

The UDP checksum is the ones' complement of the ones' complement sum of the
pseudo-header (source and destination IPv4 address, 0x0011, UDP length), the
UDP header with a zero checksum, the 12 RTP header bytes and the stored
payload sum. A computed 0 is sent as 0xFFFF.

4.3 Sideband
------------

An output data word has flow = the packet's flow, cfg = 0, sop on the first
word, eop on the last, bytes = 48 except on the last word, and err = 0. A
packet of N = 54 + L bytes (58 + L with VLAN) takes ceil(N / 48) words, and
its last word has bytes = N - 48 x (words - 1). The bytes of the last word
after its valid count are 0.

4.4 Release
-----------

The release decision is the cycle in which a packet leaves the release queue.
Its first word is on mac_data at most 9 cycles later while mac_ready is high,
and the rest of the packet follows one word a cycle while mac_ready is high.
A packet is never interleaved with another packet or a response.

5 Configuration
===============

5.1 Request
-----------

A request is a one-word packet on fab_* with cfg = 1 and sop = eop = 1. It is
executed and answered whatever its err bit and its bytes field. Each word of
a configuration packet of another shape is discarded and counted as a length
drop (0x015), and not in 0x01F. The flow tag is ignored. Every request gets
exactly one response, and responses leave in request order. The request
fields are listed below.

=======  ===========================================================
Bytes    Field
=======  ===========================================================
0        opcode
1        tag, echoed in the response
2-3      address: register number, or flow number for table opcodes
4-19     write data, 128 bits, a narrower target takes the last bytes
20-47    ignored
=======  ===========================================================

5.2 Opcodes
-----------

The opcodes are listed below. Table opcodes take the flow number (0 to 255)
as address, and a larger address gives status 1.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Code
     - Operation
     - Effect
   * - 0x01
     - register read
     - 32 bits (section 6)
   * - 0x02
     - register write
     - 32 bits, status 1 for a read-only register
   * - 0x03
     - receive context read
     - the 64-bit row (section 5.4)
   * - 0x04
     - receive context write
     - Expected number from the low 16 bits. Refused (status 2) unless the
       window is empty, and an empty window becomes synchronized at that
       number.
   * - 0x05
     - flow flush
     - Frees every slot of the flow, empties its window, leaves it
       unsynchronized and clears its due entry. The release context is
       kept, and must be written to restart the flow's pacing. Write-data
       bit 0 = 1 also disables the flow.
   * - 0x06
     - release context read
     - the 64-bit row (section 5.4)
   * - 0x07
     - release context write
     - 64 bits
   * - 0x08
     - template read
     - 128 bits
   * - 0x09
     - template write
     - 128 bits, and the flow is enabled
   * - 0x0A
     - sequence offset read
     - 16 bits
   * - 0x0B
     - sequence offset write
     - 16 bits
   * - other
     - none
     - status 1, nothing changes

5.3 Response
------------

A response is a one-word packet on mac_* with cfg = 1, sop = eop = 1,
bytes = 48, flow = 0 and err = 0. Its fields are listed below.

=======  ===========================================================
Bytes    Field
=======  ===========================================================
0        opcode OR 0x80
1        tag
2-3      address
4-19     read data, aligned to the last bytes, 0 for writes and for status 1
20       status: 0 ok, 1 unknown opcode or address, 2 refused
21-47    0
=======  ===========================================================

A response is sent only between data packets and never delays the first word
of a released packet beyond the 9-cycle bound.

5.4 Table rows
--------------

The rows read and written by the table opcodes have the layouts below.

=================  ========  ======================================================
Row                Bits      Field
=================  ========  ======================================================
receive context    63:48     expected sequence number
receive context    47:40     window bitmap, bit p: number mod 8 = p present
receive context    39:0      slot pointers, pointer p at [5p+4:5p]
release context    63:32     next release time (ns, linear time mod 2^32)
release context    31:16     packet interval (ns)
release context    15        media clock 48 kHz (else 90 kHz)
release context    14        per-packet timing (each packet from its own timestamp)
release context    13:0      position, packets released in the current frame
template           127:80    destination MAC
template           79:48     destination IPv4 address
template           47:32     destination UDP port
template           31:0      SSRC
=================  ========  ======================================================

Within a frame, a release sets the position to position + 1 + d, modulo
2^14, where d is the released head's gap, so a frame of a paced flow holds at
most 16,384 packets.

An unsynchronized receive context has bitmap 0 and pointer 0 = 31. Its
expected number and pointers 1 to 7 are free, except in the idle row after a
core_clk reset, which has expected 0, bitmap 0, pointer 0 = 31 and the other
pointers 0. The idle release context is 0. Templates are not cleared by
reset.

6 Registers
===========

The registers are 32 bits wide and listed below. Writes to read-only
registers return status 1 and change nothing.

=============  ======  ===========  ============================================
Address        Access  Reset        Contents
=============  ======  ===========  ============================================
0x000          RO      0x56585031   ID
0x001          RO      0            bit 0 time valid, bit 1 context clear done
0x002          RW      0            source MAC bits 47:32 (15:0)
0x003          RW      0            source MAC bits 31:0
0x004          RW      0            source IPv4 address
0x005          RW      0            source UDP port (15:0)
0x006          RW      0x00000040   IPv4 TOS (15:8), TTL (7:0)
0x007          RW      0            bit 16 insert an 802.1Q tag, TCI (15:0)
0x008          RW      0            TR offset in ns, added to media release times
0x009          RO      -            local time in ns
0x010-0x01F    RO      0            counters (section 7)
=============  ======  ===========  ============================================

Unlisted addresses return status 1. Unused bits read as 0.

7 Counters
==========

The counters are 32 bits, read-only, and wrap. They are listed below.

=======  ========================================================
Address  Counts
=======  ========================================================
0x010    packets accepted (sop of data packets)
0x011    packets linked
0x012    packets sent
0x013    drops: header unsupported
0x014    drops: IPv4 header checksum
0x015    drops: length or framing
0x016    drops: UDP checksum
0x017    drops: error flag
0x018    drops: flow disabled
0x019    drops: late
0x01A    drops: duplicate
0x01B    drops: beyond window
0x01C    drops: no slot
0x01D    lost sequence numbers (sum of gaps before released heads)
0x01E    expected heads released at once
0x01F    configuration requests
=======  ========================================================

Every data packet that is accepted ends in exactly one of linked or one of
the drop counters 0x013 to 0x01C. Counters 0x013 to 0x018 are decided in the
order of section 3.2. A linked packet is later sent, or freed by a flush, or
lost to a core_clk reset. Counter 0x01E counts an expected head that is
released at once (Dunedin-VXP specification, section 7.2) when it is
released, so a head that a flush frees first is not counted.

8 Resets
========

The resets act at the third edge of their clock after the pin falls. A reset
pin held low for at least two cycles of its clock resets its domain in full.
The outcome of each reset alone, as seen at the ports and registers, is
listed below.

===========  ===============================================================
Reset alone  Outcome at the ports and registers
===========  ===============================================================
core_clk     fab_ready and mac_valid are low from the third core_clk edge,
             so no word is accepted or sent while the core logic is in
             reset. A packet being sent on mac_* ends without eop, and every
             packet held in the port is lost. Counters read 0, registers
             0x002 to 0x008 read their reset values, every flow is disabled,
             every sequence offset is 0, and time valid is 0 until the first
             capture after the reset. Register 0x009 restarts at 0 when the
             reset ends and counts from there until the first capture.
             Receive and release contexts are idle.
             Templates keep their contents. fab_ready rises after the
             256-cycle context clear, and the first word offered in that
             cycle is accepted.
ptp_clk      fab_* and mac_* keep running. Time valid reads 0 until the
             second capture after the reset ends (the first is discarded).
             Meanwhile an expected head is released at once and counted in
             0x01E, and any other head is released 500 ns after its arrival.
             Register 0x009 keeps counting from its last value.
===========  ===============================================================

At power-up both resets are applied together. The outcome is that of a
core_clk reset, except that time valid reads 0 until the second capture after
the ptp_clk reset ends, because the first capture after a ptp_clk reset is
always discarded.

scan_mode holds both internal resets inactive.

9 Where requests meet
=====================

The table below gives, for each place where two requests can meet on one
address or resource, the outcome or that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - buffer write and read on one bank
     - The read wins and returns its data 4 cycles after the request. The
       write waits in the write queue.
   * - write queue
     - Holds two words and can write both in one cycle into the two banks
       that the read leaves free. A packet is linked only after its last
       word has left the queue, so a read never meets an unwritten word.
       fab_ready never drops for the queue.
   * - link, release and configuration access on one receive context row
     - Served one at a time in the order they reach the receive context,
       and in one cycle in the order link, release, configuration. Each
       sees the row as left by every older access. A configuration read
       returns the row after all older accesses.
   * - expected-number write and arrival
     - The write is refused (status 2) if the window holds a packet when
       the write is served, and takes effect otherwise. A packet linked
       before the write is judged against the old number.
   * - flush and arrival
     - A packet linked before the flush is freed by it. A packet linked
       after it synchronizes the flow. Which of the two happens to a packet
       arriving during the request is free.
   * - pick and flush of one flow
     - A pick made before the flush reached the due table is discarded. The
       flushed slots are held until such picks have passed, so no flushed
       slot is sent or reused early. A packet confirmed before the flush
       (already in the release queue) is still sent.
   * - pick and head notification of one flow in one cycle
     - The notification is written and the pick goes ahead. The pick is
       confirmed only if its slot is still the head.
   * - release context write and release update of one flow
     - Applied in the order they reach release_time. A write takes effect
       from the next head notification or release of the flow.
   * - template or offset write and a packet of the flow
     - A packet whose header is built after the response to the write was
       sent uses the new value. For a packet in the egress pipeline at that
       time the order is free, but every field that the packet takes from
       one template or offset comes from one write.
   * - register write and a packet
     - Same as a template write. The 802.1Q enable and the TCI of register
       0x007 therefore always come from the same write.
   * - flow enable and a packet
     - The enable is read at the packet's first word.
   * - configuration response and a released packet
     - The response waits for a cycle in which the egress pipeline is
       empty, so it never delays a first word. A response that has waited
       256 cycles holds back the next release decision until it has been
       sent. The order of responses among data packets is otherwise free,
       and responses keep their own order.
   * - counter read and a counted event in one cycle
     - The read returns the count before or after the event, which is never
       lost.
