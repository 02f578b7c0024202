==============================================================================
Dunedin-VXP design review
==============================================================================

1 Review of the plan
====================

The plan was reviewed before design work against the requirements, by
readers who had no part in it. Each finding was shown with a failing case.
R1 to R15 come from the first review and S1 to S6 from a second reading of
the plan. The table below gives each failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are
named by their test argument; all twelve pass on the RTL of 9709c13 with the
bench of aad7a00.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flows on tags 0 to 7 share one due-table row, which was checked once
       per 32 cycles, so egress fell to 843 words per kcycle (421 with 4
       lanes).
     - serious
     - The sweep holds on a row while it has an unpicked due flow and the
       release queue (2 entries) has room.
     - test=one_row at 8 lanes, and make lanes, which runs test=one_row and test=workload with the top built at 4 and at 8 lanes: 1000 words per kcycle out at both (bench of aad7a00)
   * - R2
     - The first word needed the slot pointer from the context SRAM and a
       checksum over the whole payload, so it left at cycle 12 or 13, not 9.
     - serious
     - The due entry carries the head slot, and a 24-entry descriptor table
       holds length, payload sum and RTP fields.
     - 9-cycle assertion in the RTL, active in every run; test=pacing
   * - R3
     - A failed head never got a due entry, its flow held 7 slots for good,
       and four such flows stopped the port. An empty window never advanced.
     - serious
     - The due entry follows the oldest packet present, its release counts
       the gap as lost, and an empty window resynchronizes.
     - reorder_messages (run, no error), test=reorder
   * - R4
     - The nanoseconds field wraps at 10^9, local time drifted 50 us between
       captures, and a ptp_clk reset loaded 0 or a stale time.
     - serious
     - Linear time mod 2^32 with signed compare, trimmed increment, time
       valid, first capture after a ptp_clk reset discarded.
     - test=pacing across a second boundary, a time step and 50 ppm,
       test=ptp_reset
   * - R5
     - A row read at start of packet and written at its end restored an old
       expected number over a release, so one slot was released twice.
     - serious
     - One ordered RMW pipeline for every context access, with forwarding
       of the newest row. Line rate from 4-word packets.
     - rmw_pipeline (run, no error), test=one_row, test=min_packets
   * - R6
     - After a core_clk reset the free list was full but rows kept old
       pointers, so a new packet and an old window owned one slot.
     - serious
     - Every receive and release context row is cleared in 256 cycles before
       fab_ready rises.
     - test=core_reset
   * - R7
     - A configuration write between a packet's read and write of its row
       was lost, and a write that cleared a bitmap leaked its slots.
     - serious
     - Configuration accesses use the RMW pipeline, never change a bitmap or
       pointer, and a flush frees a flow's slots.
     - both models (run, no error), test=config
   * - R8
     - With scan_en held at 1 the timer passes no clock through the gates,
       so gated registers got no shift-mode hold repair.
     - serious
     - The flow's SDC leaves scan_en and scan_mode free, and sign-off sets
       them by case analysis.
     - sign-off slack in mode shift at SS, TT and FF (run G, passed)
   * - R9
     - The banks draw about 2.4 W/mm2, which gives about 4% drop over a bank
       with point feeds at 50 um.
     - serious
     - Rails are fed over the bump footprints, M5 straps cover every macro,
       and the drop is checked at the floorplan.
     - IR analysis at the floorplan (run P1, 2.60%); sign-off ir (run H)
   * - R10
     - A registered mac_ready loads one more word after the MAC stalls, so a
       word is lost or reordered.
     - serious
     - mac_ready drives the output load enable and skid select in the same
       cycle.
     - test=mac_ready
   * - R11
     - With headers stored and one write per cycle, reordered releases held
       ingress at 975 words per kcycle.
     - minor
     - Headers are stripped, and the write queue writes two entries a cycle.
     - test=workload (1000 and 1000 words per kcycle)
   * - R12
     - The latency table started at the pick, but a pick can wait behind a
       27-cycle packet.
     - minor
     - The release decision is the dequeue from the release queue.
     - 9-cycle assertion, test=pacing
   * - R13
     - With a synchronized reset, fab_ready and mac_valid cannot fall when
       the pin falls.
     - minor
     - The reset acts at the third edge, and the clock runs during reset.
     - test=core_reset, test=ptp_reset
   * - R14
     - 17,000 scan flops take 6,200 um2, so the 8,000 um2 of cells assumed
       for the outline was low, and narrow macro channels get no taps.
     - minor
     - Outline from trial synthesis, due table in the northwest tile, no
       cells in macro channels.
     - trial synthesis (runs S1 to S3), placement (run P1), early sign-off in CI
   * - R15
     - From a south-edge root the farthest sink was 348 um away, and the
       insertion estimate reached 360 ps against 350 ps.
     - minor
     - core_clk enters beside the elbow (about 260 um), with balanced leaves
       for the port registers.
     - clock tree runs A to H and the skew and insertion script
   * - S1
     - With time not valid, packet 101 arrives before 100 and is released
       at once, so 100 arrives 0.3 us later and is dropped as late.
     - serious
     - A head that is not the expected packet waits 500 ns after its
       arrival, and release at once applies to expected heads only.
     - reorder_messages (run, no error), test=reorder, test=ptp_reset,
       test=no_time
   * - S2
     - A flow starting at 40000 after reset is 25,536 below the idle row's
       expected 0 and is dropped as late until the number wraps.
     - serious
     - An unsynchronized row (pointer 0 = 31) takes the first packet, and an
       empty window resynchronizes 8 or more away in either direction.
     - reorder_messages (run, no error), test=reorder
   * - S3
     - A flush runs while a pick of its head is on its way, slot 7 goes to
       another flow, and the stale pick sends that flow's payload.
     - serious
     - The release access confirms the pick against the row's head and
       otherwise discards it. The models added the flush hold (M2).
     - both models (run, no error), test=config (flush race)
   * - S4
     - A second packet 101 overwrites pointer 3 with pointer 9, so slot 3 is
       in no row, and 24 such packets stop the port.
     - serious
     - A duplicate, or a packet 8 or more ahead of a non-empty window, is
       dropped and counted and its slot freed.
     - reorder_messages (run, no error), test=errors
   * - S5
     - With 102 lost, the output number has no rule and no storage, and
       numbering consecutively would hide the loss.
     - minor
     - Output number = received number + a 16-bit offset per flow, kept in
       4,096 flops counted in the outline.
     - test=reorder and test=config
   * - S6
     - One flipped payload bit under a correct IPv4 checksum gets a new,
       valid UDP checksum, and the receiver accepts damaged video.
     - serious
     - A non-zero received UDP checksum is verified from the payload sum,
       and a failing packet is dropped and counted.
     - test=errors with one flipped payload bit

2 Model counterexamples
=======================

The Murphi models of the reorder window found three faults in the plan as
amended above. Each changed the specification and is a case for the bench,
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A release access passes a queued link, so a head whose wait has just
       ended leaves before a packet that already arrived, which is dropped.
     - serious
     - Context accesses are served in arrival order, and in one cycle link,
       release, configuration.
     - reorder_messages (run, no error), test=reorder
   * - M2
     - A due entry written before a flush is picked after the flushed slot
       has become the head of a new packet of the flow, which leaves early.
     - serious
     - Flushed slots are held until the flush has reached the due table and
       older picks have passed.
     - both models (run, no error), test=config
   * - M3
     - Two accesses of one flow issued two cycles apart: the younger read
       misses the older write, which has left the write register.
     - serious
     - The modify stage also forwards the row written at the previous edge.
     - test=one_row; test=errors, case one_flow_links (release 1.1 bench).
       The re-timed pipeline model (row D5) holds one flow and no longer
       reaches this case.

3 Findings during closure
=========================

The findings below were made on the frozen RTL while the block was closed.
None changed the RTL but the fix of C5, which packs the due table's arrays
after release 1.1.3. Each row gives the weakness, the fix or the reason
for none, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan sized the L from the cell area of the netlist it was
       given, so a change of synthesis after the freeze would have moved
       the outline.
     - moderate
     - The frozen L is written into the floorplan as fixed dimensions, and
       the floorplan check fails on any other die.
     - make check-floorplan-bad (outline fails), run K (DEF identical to
       run J's), sign-off goal die_area_um2 in the whole run of run K
   * - C2
     - The buffer's second write-queue entry is never loaded by any run,
       so a fault in it (mutant 7) goes unseen.
     - minor
     - None in the RTL. Reads start packets at least two cycles apart, and
       each stream moves to the next bank when it advances, so a queued
       write always finds its bank free on the next cycle and the younger
       entry stays empty under every specified input. Specification
       section 17.2 gives the argument, and the RTL asserts in every run
       that reads never start packets in consecutive cycles.
     - assertion read_starts_apart in every bench run; mutant 7 stays in
       the pending list
   * - C3
     - The two race checks of the first full pass (a flush against a stale
       pick, due entries across a core reset) relied on windows 10 to
       15 ns wide, so a later shift of latencies could have left them
       passing without reaching their case.
     - moderate
     - Each counts, at the pins, the passes that reached its case and
       fails when the count is 0.
     - test=config and test=core_reset, and both failing with
       +race_shift_ns (bench of e32d77a)
   * - C4
     - make lanes ran 4 lanes with flows 0 to 7, which fill two due-table
       rows, so the one-row case at 4 lanes was never run.
     - minor
     - test=one_row takes +lanes, and at 4 lanes sends flows 0 to 3 and
       fails unless exactly those flows leave in each burst.
     - make lanes (bench of e32d77a)
   * - C5
     - A whole sign-off run of this block needed about 50 GB, and was
       killed in its DRC step on a 47 GB machine; sign-off's RTL read took
       the due table for memories with a port for each entry and held 10.7
       million gates.
     - moderate
     - The due table's arrays are packed, so the read stays small. make
       signoff samples the run's memory and refuses to start with less
       than 40 GB of memory and swap together.
     - whole sign-off run AA3 on a 47 GB machine without swap: SIGNOFF
       PASS, 27.8 GB at most (runs record r21)
   * - C6
     - The abstract LEF obstructed the whole bounding box, notch included,
       so a chip router could not reach the pins on the notch edges.
     - serious
     - The abstract's obstructions follow the L and leave the strip in
       front of each notch pin free, and the read-back check fails on an
       obstruction in the notch.
     - make handoff and make handoff-check-bad
   * - C7
     - A second draw of mutants (seed 1) left nine survivors, six of them
       in cases that no test reached: VLAN templates with bit 19 of the
       SSRC clear, malformed requests, offsets across a core reset,
       template accesses in heavy traffic, release-context writes against
       a head notification, and a late head of a per-packet flow.
     - moderate
     - Test cases for the six. The other three change no output under a
       specified input (specification section 17.3).
     - test=config, test=errors, test=core_reset, test=reorder (bench of
       6ac80bc); mutants at seed 1, 28 of 30
   * - C8
     - Mutant 27, a write-back on every access, was argued to change no
       output. It takes the free port cycle of every access without a
       write-back, and 4-word packets with half late copies then miss line
       rate (949-977 words per 1000 cycles).
     - moderate
     - The case of half late copies in test=min_packets, and the argument
       removed from specification section 17.2.
     - test=min_packets, seeds 1 to 8, with and without the mutant (bench
       of a2a103e); release run of run L
   * - C9
     - 4-word packets over eight flows with 10 to 30% late copies reach
       only 959-981 words per 1000 cycles in, against line rate, although
       a late copy costs one access instead of two.
     - moderate
     - Open in release 1.0, whose RTL is frozen. A link that issues one
       cycle late, in the free write-back slot of an access without a
       write-back, locks the port at one access every 3 cycles
       (specification section 15.2). Release 1.1 fixes it by a functional
       ECO (section 4).
     - make late-copies, which fails on release 1.0 (bench of a2a103e);
       make eco-late-copies on release 1.1

4 Review of the release 1.1 issue rule
======================================

The issue rule of release 1.1 refuses an access exactly 3 cycles after any
access (specification sections 6.4 and 15.2). Before the patch was laid
out, it was reviewed by a reader who had no part in it and got only the
requirements, the specification and the patch. The reader worked back-to-back
packets of one flow, a late copy behind a link that waits on the write
queue, configuration accesses between them, a core reset in mid-traffic
with an access in the first cycle after it, and the port budget at 0 to 50%
late copies. No case gave wrong data, a lost packet or a deadlock. A ready
request waits one cycle at most, request order is unchanged, and the
pipeline stages after a core reset are empty when issue reopens. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Specification section 6.4 gave a write-back 3 edges after the read
       and forwarding from the previous two edges, which covers spacings 1
       and 2. With the write-back 5 cycles after the issue, two links of
       one flow 4 cycles apart (back-to-back 3 or 4-word packets on an idle
       port) would read a stale row, and the older packet's slot would be
       lost.
     - serious as specified
     - The RTL forwards from the two newest modify results, which covers
       spacings 2 to 4, so only the text was wrong. Section 6.4 now gives
       the RTL's pipeline and both issue rules.
     - test=errors, case one_flow_links (release 1.1 bench), which fails
       on a copy of the RTL without the forwarding at spacing 4
   * - D2
     - Mutant 27 (a write-back on every access) was caught only by the
       ingress rate at half late copies. Under the new rule it delays an
       access by one cycle only after an idle gap, every case stays at
       1000, and the draw over all modules reaches 25 of 30 against 26.
     - serious for sign-off
     - No RTL change. Three kinds of rate test were tried with and without
       the mutant, and none gives a bar that follows from the
       specification. Section 6.4 now says that no other rule holds an
       access back, and a bench case checks the issue cycle of a receive
       context read 0 to 24 cycles behind a late copy, at the pins
       (section 17.2). The mutant holds the read 5 cycles after the link's
       issue by one cycle and is caught.
     - test=config, case read_after_late_copy (release 1.1 bench); mutant
       run P of the release 1.1 RTL, 26 of 30 (runs record r16)
   * - D3
     - A model of the rule predicted that 4-word packets of one due-table
       row, due in bursts of 8, would reach 876 words per 1000 cycles
       (671 in release 1.0).
     - minor
     - Not seen in the RTL. The pick queue of reorder holds 4 picks, so
       bursts meet the port 4 at a time, and 4, 5 and 6-word bursts keep
       line rate in release 1.1. Release 1.0 misses at 5 words (952-990).
     - make eco-row-bursts (release 1.1 bench)
   * - D4
     - Specification sections 6.4, 15.2 and 17.2 described the release 1.0
       rule, its 3-cycle lock and mutant 27 under that rule, and 6.4 let
       three reads issue in consecutive cycles, which section 15.2 forbids.
     - minor
     - Sections 6.4, 15.2 and 17.2 now state both rules and the figures of
       release 1.1.
     - make eco-late-copies (release 1.1 bench)
   * - D5
     - The pipeline model wrote every access back 3 cycles after its issue
       and issued in consecutive cycles, while the RTL writes back 5 cycles
       after the issue, only a changed row, and refuses the cycle after an
       issue. The model therefore checked a pipeline that was never built,
       and the release 1.1 term would have meant nothing in it.
     - moderate
     - The model follows the RTL's stages cycle by cycle, with the issue
       rule as a constant, and make model checks both rules. Under the
       release 1.0 rule the model must fail the new spacing check, and its
       trace is kept (specification section 6.7).
     - make model (rmw_pipeline for both rules, no error; the spacing run
       fails as required)

5 Risks of the 1.25 GHz speed grade
===================================

The risks below were found while planning and building the speed grade
(specification section 18), by reading release 1.1's RTL, bench and path
reports at 800 ps and by the runs named. Each has its cover.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The local time counter adds a fixed 8/9 ns a cycle, trimmed by at
       most 0.03%. At 1.25 GHz local time runs 11% fast, so packets leave
       before their release time: with release 1.1's RTL and every bench
       run at 0.8 ns, 8 of the 12 runs fail (packets 29.6 ns early, local
       time read back out of range).
     - serious
     - The speed grade's patch sets the nominal increment to 0.8 ns and the
       capture's load latency to 25.70 ns (specification section 18.4).
     - the 12 bench runs at 0.8 ns, in CI (make ci-1g25-function) and in
       sign-off's bench and gatesim groups of the speed grade
   * - G2
     - Release 1.1.1's routed layout timed at 800 ps misses setup at 2
       endpoints, by up to 12.5 ps, and its placement at 204, by up to
       49.9 ps: the scheduler's compare tree, the parser's checksum, the
       repacker's sums and the time units' adders are 13 to 23 cells
       deep, with wires under 8% of the delay.
     - serious
     - A new synthesis at 800 ps and the whole flow again, with repair at
       placement, after the tree and on the routed database. No RTL change
       for timing unless a report shows that the netlist cannot meet
       800 ps.
     - runs record r17 (the paths of release 1.1.1 at 800 ps) and the
       path tables of the speed grade at placement and after routing
   * - G3
     - Cells sized for 800 ps are faster, so more paths come in under
       hold: the first layout at 800 ps (run T, runs record r18) met
       -17.1 ps of hold before the ECO stage, against -5.5 ps in release
       1.0 (run J, runs record r08), and hold cells could pass 10% of
       standard-cell area in a group.
     - moderate
     - The ECO stage pads only the ends within its 5 ps margin, as in
       release 1.0.
     - make 1g25-own-checks (hold_share) and make 1g25-hold-groups, in both
       modes at SS, TT and FF
   * - G4
     - Dynamic power, and with it IR drop, grows with the clock: release
       1.1.1's 169.4 mW and 2.06/2.20% drop were estimated at about 188 mW
       and 2.3/2.4% at 1.25 GHz, with the same grid and bumps. Run V
       measured 182.9 mW and 2.16/2.32%.
     - minor
     - None needed if the limit of 3% holds; the grid is release 1.x's.
     - sign-off's ir and power groups of the speed grade
   * - G5
     - The block's share of each port path shrinks by 44 to 54 ps
       (fabric 443.9 to 400 ps, MAC in 488.9 to 440, MAC out 533.9 to 480),
       and the port budgets count from the mean clock arrival.
     - moderate
     - Port registers keep their balanced leaf nets (specification
       section 13); synthesis and repair time the port paths at the new
       budgets.
     - sign-off's slack group (port paths at SS), the path table's port
       group
   * - G6
     - The speed grade's patch changes constants of ptp_time, so its
       mutants differ from release 1.1's, and a change made for release
       1.2 could leak into make signoff or make signoff-1.0.
     - moderate
     - Mutants are drawn again on the speed grade's RTL. The speed grade
       has its own RTL copy, constraint folder, build folder and targets;
       release 1.x's stage inputs are unchanged, and make final and make
       eco-layout rebuilt nothing after the speed grade's files were added.
     - sign-off's mutants group of the speed grade; make ci on a clean
       checkout, which builds and checks release 1.0 and 1.1 as before
   * - G7
     - The router's extraction reads 8% more capacitance than OpenROAD's
       with the same rules, which sign-off uses (a median of 19% more a
       net). Hold ends that the ECO padded to its 5 ps margin on the
       router's extraction can then miss at sign-off: in run V, the first
       whole sign-off of the speed grade, 7 time-of-day inputs missed hold
       in shift at FF by up to 3.0 ps, on a path that the router's
       extraction read at +5.1 ps. The kit's via resistances were not the
       cause (run W).
     - serious
     - The speed grade's ECO repairs on OpenROAD's extraction of the
       balanced layout, with the kit's via resistances
       (flow/extract_rc.tcl, run X). Release 1.x keeps its ECO, whose
       figures were judged by sign-off in its own runs.
     - sign-off's slack group of the speed grade (hold in both modes at
       SS, TT and FF): +5.1 ps at FF on run X, in a partial run; runs
       record r18
