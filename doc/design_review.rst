Moraine-MRG design review
=========================

The plan was reviewed before design work by readers who had no part in it and who had only the
requirements and the plan. They worked concrete cases through it, recomputed its budgets and
reported the faults they could show, each with its failing case. DR-01 to DR-12 are those findings,
merged where several readers found the same fault. DR-13 to DR-17 came from a second reading of the
plan and are checked against the design as built by the runs named in the last column. DR-18 records
a change of the plan made since, with what it removes and what it costs.

DR-19 to DR-27 are the counterexamples that the Murphi models found in the window rules as first
written (specification, section Model checking). ``make model`` checks each model with the fix, and
``make counterexamples`` in model/murphi runs the named variant with the fix undone and requires the
counterexample. DR-28 and DR-29 are faults of the RTL found in simulation.

Testbench runs are named by their ``+test=`` argument. The 20-cycle latency assertion runs on every
frame of every run.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - The in-window flag is computed against the head of the cycle before the decision. If a
       drain or gap skip moves head in that cycle, the other line's copy of the sequence just
       drained finds its slot free, is written behind head and is later delivered as that
       sequence + 256.
     - high
     - Each slot has a lap bit, bit 8 of the sequence it expects next, which changes whenever
       head passes the slot. It is computed from head at the decision. A request whose bit 8
       differs is late.
     - copies, gap, and window_pipeline in ``make model`` (variant no_lap_check)
   * - DR-02
     - After an outage longer than the window at full rate, or a core reset in mid-traffic, all
       arrivals lie beyond head + 255. No slot is occupied, the gap timer does not start and the
       output stops for good.
     - high
     - A drop beyond the window also starts the gap timer. At its end with no slot occupied the
       window enters resync, and a frame beyond the window sets head (DR-13). After core reset
       head comes from the first frame that passes, unless the host writes it.
     - outage, resets
   * - DR-03
     - replay_reparser advances a session on a TCP segment whose frame then fails. The
       retransmission is parsed from the wrong offset, and all later messages of the session
       has wrong data and sequence.
     - high
     - Planned as a per-port checkpoint of the parse state, restored on a cancel. Replaced by
       DR-18, since a failed segment does not reach the parser.
     - fcs_error, replay
   * - DR-04
     - A replay message that a segment ends partway through has nowhere to wait while other
       sessions' segments pass. Holding one in flops for each of 8 sessions costs about 4,000
       flops.
     - medium
     - Planned as reading the message's first bytes back from the ring when the session resumes.
       Replaced by DR-18, since the parser reads a message only once it is wholly committed.
     - replay
   * - DR-05
     - The gap timer runs while the head slot is pending for a long frame. The head message is
       reported lost and skipped, then committed behind head.
     - high
     - The timer runs only while the head slot is free, and head does not move past a pending slot.
     - gap
   * - DR-06
     - A copy dropped because its slot is pending for the other line's frame is lost if that frame
       fails. One bit error on line A loses all messages that line B delivered during the
       overlap.
     - high
     - Planned as a listed limitation with an event. Copies of up to 31 bytes are now kept
       (DR-14). Longer copies remain a known limitation, and the cancel sends a cancel-loss event
       naming the range (DR-23), so that replay can start before the gap timer ends.
     - fcs_error, copies
   * - DR-07
     - A frame's result can reach the window before its last message, or not at all after an rx
       reset or a stopped rx clock. The orphan pending slot blocks its index and later releases
       stale data.
     - high
     - The result is an end-of-frame token behind the frame's last message in its lane. An rx
       reset flushes the lane and cancels the port's pending slots. rx_frame aborts a frame whose
       FIFO stays empty for more than four cycles. The tag is the line, and a lane has at most one
       frame pending.
     - resets, rx_stop
   * - DR-08
     - Round-robin admission gives multicast half the decisions. With a held range read back at
       full rate, multicast falls behind and the rx FIFO overflows within about 100 cycles.
     - high
     - The multicast lanes have fixed priority at the window. Replay takes the cycles left and
       stalls without loss.
     - workload
   * - DR-09
     - Counted in picoseconds, with rx insertion, synchronizer phase, an arbitration wait and a
       drain behind writes, the latency reaches 20.2 cycles against 20.
     - high
     - The latency table is kept in time. The FIFO is written at the first rising edge after a
       column completes, multicast has priority, and a drain read takes the banks ahead of a
       queued write (DR-27). The worst case in the specification is 19.4 cycles.
     - latency
   * - DR-10
     - The unit totals counted each paired unit once. The true estimate was 57,800 cells and
       15,700 flops, a core of about 284 x 142 um and at least 40 scan chains, and the strip
       above the rings would be 109% full.
     - medium
     - Totals corrected (about 60,200 cells and 16,500 flops with the later changes, 48 chains).
       group_filter and session_table moved beside hdr_decode, and host_if to the north end of the
       front-end column. The first synthesis gave 83,308 cells at N_FILTER = 32, so N_FILTER is
       16 and the planned size is corrected to the synthesized count.
     - run record First synthesis of the RTL, floorplan check script
   * - DR-11
     - Counted from an ideal clock, the north outputs fail with RVT flops at 350 ps insertion.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so the insertion cancels
       except for its OCV, about 30 ps at 300 ps. RVT output flops keep about 300 ps of slack.
     - placed timing of host_out_* at SS in runs/
   * - DR-12
     - A failed out-of-order segment that overlaps a held range writes its corrupt bytes over held
       data, which is later delivered as good.
     - high
     - A segment does not write bytes that a held range covers or that lie below expected. Edge
       words are merged by read-modify-write.
     - replay, fcs_error
   * - DR-13
     - After a gap timeout with no occupied slot, head takes the next message's sequence. If that
       frame has a flipped bit in its first sequence, which the IPv4 checksum does not cover, head
       jumps by about 2^40 and stays after the frame is cancelled. All good messages are then late,
       late drops do not start the timer, and the output stays silent. A lagging copy instead moves
       head back and resends delivered messages.
     - high
     - Resync with a tentative head. Only a sequence beyond the present window can set it, and only
       while no slot is occupied (DR-19). The old head is kept until the frame passes, and a
       cancel restores it and frees every slot (DR-20).
     - outage, fcs_error
   * - DR-14
     - A and B carry the same 1518-byte frame of 145 messages, B 50 ns behind. B's copies meet
       slots pending for A and are dropped. A then fails its check, and about 130 messages are
       lost although B delivered them. At 0.29 messages a cycle the window is full in about 0.9 us,
       before a replay can answer.
     - high
     - A copy of at most 31 bytes that meets a slot pending for the other line, behind a first
       copy of at most 32 bytes, is written into banks 4 to 7 as a second copy under its own tag
       (DR-21, DR-22). It becomes the slot's data if the first frame fails and its own passes.
     - copies, fcs_error
   * - DR-15
     - Head is 1000, slots 1000 to 1004 are free and 1005 is full. The gap timer ends in cycle t
       and head moves to 1005, while message 1002 is accepted in the decision stage in t with a
       stale flag. Its slot later delivers 1002's data as message 1258.
     - high
     - At the timeout the window stops granting, waits until the index and decision stages are
       empty, then searches for the next occupied slot and moves head. No write can land in a
       skipped slot.
     - gap
   * - DR-16
     - Expected is E and E + 1000 to E + 1983 is held. A segment fills E to E + 999, expected
       jumps to E + 1984 and read-back starts. The session's next segment, E + 3500 to E + 3967,
       lies within expected + 1984 and lands on E + 1452 to E + 1919 before they are parsed.
     - high
     - The 2048-byte limit is measured from base, the oldest byte that the parser still needs.
       Bytes beyond it are dropped without moving expected, and the server retransmits them.
     - replay, stalls
   * - DR-17
     - Message W1 is accepted in cycle t and waits in the single write register, because a newly
       committed head takes the banks in t + 1. Replay message W2, accepted in t + 1, replaces W1.
       W1's slot later becomes full and delivers an older message's data.
     - high
     - Two write registers, each with the read bypass (DR-24). When both are full the oldest write
       takes the banks and no request is granted in that cycle.
     - workload, replay
   * - DR-18
     - Changed plan: replay reads only committed bytes from the ring.
     - change
     - Removes the per-port parse checkpoint and restore (DR-03), the direct path of in-order bytes
       to the parser and the read-back of an unfinished message (DR-04). Costs latency, since a
       replay message leaves only after the frame check of the segment that completes it, and ring
       bandwidth, since each byte is read back from the ring between segment writes.
     - replay, fcs_error, stalls
   * - DR-19
     - In resync after a gap at head H, replay writes H + 5. A frame on line A then carries
       H + 261, beyond the window, and sets a tentative head. The slot of H + 5 now stands for
       H + 261 and its data is delivered under that sequence.
     - high
     - A message sets a tentative head only while no slot is occupied. H + 261 is dropped as
       beyond, and the gap timer skips to H + 5 with a gap record for H to H + 4.
     - merge_protocol in ``make model``, variant no_empty_window. Covered by the outage run.
   * - DR-20
     - In resync at head H, a failing frame on line A carries H + 256 and sets a tentative head.
       Line B writes H + 257 as pending against it. A is cancelled and head returns to H with that
       slot still pending. B commits, the gap timer skips to H + 1, which shares the slot, and the
       data of H + 257 is delivered as H + 1. After core reset the same case leaves an occupied
       slot with no head, and the output stops.
     - high
     - A cancel of the tentative head's frame frees every slot, as a HEAD write does. The copies
       decided against the tentative head lie beyond the old window.
     - merge_protocol in ``make model``, variant no_restore_free. Covered by the outage run.
   * - DR-21
     - B's frame F1 writes s short, and A's good short copy becomes its second copy. F1 fails, so
       s is pending for A in the upper half. A later B frame F2 with a bad FCS carries s, short,
       and is written as a second copy over A's data. A commits and F2's bytes are delivered as s.
     - high
     - A copy is written as a second copy only while the pending copy is in the lower half. A slot
       whose data has moved to the upper half takes no further second copy.
     - merge_protocol in ``make model``, variant no_lower_primary. Covered by the fcs_error run.
   * - DR-22
     - A's good copy of s, longer than 32 bytes, is pending. B's frame with a bad FCS carries s at
       32 bytes or less and is written into banks 4 to 7. A commits, and bytes 32 to 63 of s come
       from the failed frame.
     - high
     - A second copy is written only behind a first copy of at most 32 bytes. It is itself at
       most 31 bytes and keeps its length in the last byte of the slot.
     - merge_protocol in ``make model``, variant no_short_primary. Covered by the fcs_error run.
   * - DR-23
     - A's frame with a bad FCS carries s long, s + 1 short and s + 2 long. B's good copies arrive
       while A is pending, s and s + 2 are dropped and s + 1 becomes a second copy. A fails, and
       the cancel-loss event names s with a count of 2, so s + 2 is not named.
     - medium
     - The event names the range of dropped sequences. Its sequence is the lowest, and its info
       is the highest less the lowest plus one (3 here). The range may include sequences that
       were not lost.
     - merge_protocol at 3 slots in ``make model``, variant no_loss_range. Covered by the fcs_error
       run.
   * - DR-24
     - B's short copy of s = H + 1 is decided and queued. In the next cycle A's short copy of s is
       decided as the second copy and queued, while the drain of H takes the banks. The lower
       write lands and B's token commits s. The drain of s then takes the whole slot from the
       second copy's register, whose lower half was never written, and s is delivered wrong.
     - high
     - A drain read takes from a queued write only the banks that the write covers, and every
       other bank from the macros.
     - Covered by the copies run. Since DR-30 the trace no longer occurs, and the pipeline model
       finds no error with the rule removed.
   * - DR-25
     - Head H is free and H + 1 is full. The gap timer ends in the cycle in which A's copy of H is
       decided and written as pending. The skip moves head to H + 1 with a gap record for H, and
       the data of H is later delivered as H + 256.
     - high
     - The skip waits until the index and decision stages are empty and checks head again. If
       head is no longer free, the timeout is abandoned with no record and the timer restarts.
     - window_pipeline in ``make model``, variant no_skip_recheck. Covered by the gap run.
   * - DR-26
     - The synchronized reset of port A is asserted in the cycle in which A's first message of a
       frame (sequence H) is granted. The reset's cancel finds nothing pending, the reset is
       released, and the message is decided as pending for A. No token follows, head stops there
       and the output stops. A later good frame from A would commit the flushed data.
     - high
     - While a port's reset is asserted its lane is not granted, and its items in the index and
       decision stages are discarded. The cancel applies after the decision of the same cycle.
     - window_pipeline at the reset size in ``make model``, variant no_reset_clear. Covered by the
       resets run.
   * - DR-27
     - Replay writes H as full. out_stage is ready, but the queued write lands first, and A's write
       of H + 1 is queued behind it and lands next. With back-to-back writes the full head waits
       without bound, since only a head committed by a token could go ahead of writes.
     - medium
     - A drain read takes the one queued write of its own slot from the register without landing
       it, and a head that has waited two cycles goes ahead of one queued write (DR-30). A head
       committed by a token is read in the next cycle, and any other full head waits at most three
       cycles while out_stage has a credit.
     - Covered by the stalls run. The pipeline model at its size reaches no wait beyond two cycles
       with or without the waiting rule, so it checks the bound and not the need for the rule.
   * - DR-28
     - After a one-word message passed straight through out_stage, its word index stayed at 1. The
       next message, stored in a slot buffer while out_ready was low, was then sent from its
       second word. Found by a separate drain test.
     - high
     - out_stage sets the word index to 1 only for a passed message of more than one word.
     - covered by the stalls run
   * - DR-29
     - out_stage has two slot buffers, and a credit came back to the window three cycles after its
       drain read. A backlog of one-word messages therefore drained at two words in three cycles
       and not at one a cycle.
     - medium
     - The window uses a credit again in the cycle in which dr_free returns it, which closes the
       loop in two cycles, so two credits keep up.
     - covered by the workload run
   * - DR-30
     - Both ports run at full rate with 1518-byte frames of 145 8-byte messages, B about 13 ns
       behind A. When A's frame commits, its 145 slots drain while the next frame's messages and
       B's second copies arrive at 0.57 writes a cycle. Drain reads went ahead of writes, so the
       write registers filled, grants stopped for a cycle each time, both lanes stalled for more
       than the rx FIFOs' two cycles, and frames were lost. 9-byte messages lost frames too.
     - high
     - Queued writes go ahead of drain reads. A drain read goes first only for a head that has
       just become full, for the one queued write of its own slot (which it takes from the
       register without landing), or after two cycles of waiting.
     - covered by the line_rate run. window_pipeline in ``make model``.

The review also checked these cases and found them sound: A and B copies far apart, both reparsers
on one slot back to back, a frame of several messages committed in one cycle, messages straddling
words, the 1.32 FIFO rate ratio, segment addressing by sequence bits 10:3, out_ready held low for a
long time, the DDR input delays, the SRAM read path with its 10% derate, SRAM input hold in the pin
channels, pin counts on all edges, three macros in a column of the core height, falling-edge flops
leading their chains and the east port budget. It did not check static IR drop or whether a 350 ps
core_clk tree can be built at SS.
