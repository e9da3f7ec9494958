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

DR-31 to DR-33 are the misses that led to the early release of frames and to spare slots (RTL frozen
at d632b7d, changed for these causes). The change was then read, as text of this specification
before its RTL, by a reader who had no part in it and had only the specification, the change and the
interface specification. The reader worked concrete cases by hand and did not simulate. DR-34 to
DR-41 are its findings. DR-42 is a fault of the first RTL of the change found in simulation, and
DR-43 and DR-44 are faults of it that merge_protocol found once it held the new rules.

DR-45 to DR-50 come from a reading of the placement plan of release 1.1 (the Placement section with
its guide table, and the floorplan that the plan builds) by a reader who had no part in it and had
only the specification and the plan. The reader worked from the plan, the kit's LEF pitches and
macro views by hand and ran nothing. The runs named in the last column are those of the run record
Placement along the data flow.

DR-51 to DR-61 come from a reading of release 1.2's change by a reader who had no part in it and had
only the specification's Window and Spare cells sections, the run record of the window pipeline model
of release 1.2, the netlist plan of the metal-only ECO with its gate patch, and the RTL change. The
reader worked cases by hand and with a script of its own on a window of 16 slots, and ran nothing on
the design. The runs named are those of the run records of release 1.2.

DR-62 is a fault of the first RTL of release 2.0's replay wait, found in simulation. DR-63 to DR-69
come from a reading of the wait by a reader who had no part in it and had only the specification's
Window, Pipeline, Decisions, Throughput and Latency sections, the plan of the change with its rule
at register level, and the results of the window pipeline model and the bench at that point. The
reader worked cases by hand and with a script of its own on a window of 8 slots, and ran nothing on
the design.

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
   * - DR-31
     - A frame whose last data words complete many short messages (ten and twenty of 1 byte, ten of
       3 bytes) left its first message 21 to 26 cycles after its last byte. The lane spent two
       cycles on each word in which a message ended before its last byte, fell behind the port and
       backed up into the rx FIFO, and the frame's token then waited behind every queued message.
     - high
     - A lane buffer of 16 words in front of each lane, a lane pass that takes the next length
       field behind a message, and a pass flag per lane that commits the frame as soon as its last
       word has left hdr_decode.
     - latency run (short-message frames on each port and on both)
   * - DR-32
     - Line A's frame fails its check while line B's copies of its 32- to 64-byte messages arrive.
       B's copies met slots pending for A and were dropped, so one bit error on the leading line lost
       every long message that the other line had delivered.
     - high
     - A long second copy goes whole to the spare slot 128 sequences ahead, with an alt bit in the
       pending slot, and is drained from there if the first frame fails.
     - fcs_error run (long copies, B behind and ahead of A)
   * - DR-33
     - Full rate on both ports with 8- and 9-byte messages and a head jump or a gap skip in the
       traffic. The grant pauses there (2 cycles, up to 4 for messages) exceed the two cycles of
       stall that the rx FIFOs allow.
     - medium
     - The lane buffers take the pauses, so the chain behind the FIFOs stalls only while a lane
       buffer is full.
     - workload run (line-rate phase with a head jump and a gap skip)
   * - DR-34
     - The text said the pass flag falls before the token is granted, which would leave the frame's
       last message pending at its decision and cost up to 20.4 cycles for a frame whose first
       message ends in its last word.
     - medium
     - The flag follows a table of lane states: it stays high while the token waits behind the last
       message and falls only once the token is in the output register, so the last message is
       written full.
     - latency run
   * - DR-35
     - A message that sets a tentative head while its lane's flag is high, or a replay message that
       replaces the tentative head's slot, made that slot full before the tentative head was
       committed. The slot then drained ahead of the gap record, or was delivered twice after a later
       cancel.
     - medium
     - A copy that sets a tentative head is written pending, the tentative head's slot is never
       replaced, and no slot is drained while a tentative head stands. The flag commits the
       tentative head in the next cycle, so its gap record goes first. The first RTL of the change
       failed the outage run this way (message 80393 delivered where the gap record from 80080 was
       due).
     - outage run
   * - DR-36
     - The order of several state changes of one slot in one cycle (a flag commit, the other line's
       token, an eviction, a reset cancel) was not given. Merged field by field they could deliver
       a failed copy or hold head on a pending slot.
     - medium
     - The decision acts first, then the commits and cancels of both lines, then the reset cancels,
       each on the state that the one before left, and a HEAD write wins over all.
     - copies and fcs_error runs, merge_protocol in ``make model``
   * - DR-37
     - The flag register can be high in the first cycle of its port's reset, so a commit and a reset
       cancel of one frame fell in one cycle.
     - medium
     - The window ignores a lane's flag while the port's synchronized reset is asserted.
     - resets run
   * - DR-38
     - The drain of a slot whose data is in its spare compared queued writes with the head slot and
       not with the spare, so it could read the spare before the spare's write had landed.
     - medium
     - The drain compares queued writes with the address that it reads, and takes or discards the
       write to that address.
     - fcs_error run, window_pipeline in ``make model``
   * - DR-39
     - Evicting a spare could destroy committed data (an owner whose first frame failed lives on
       its spare), was reported only by a gap record, and could happen within one frame or for a
       spare behind its owner.
     - medium
     - A spare is placed only when its owner lies in the near half of the window. A spare whose owner
       lives on it is never evicted, and a message for its slot is dropped as beyond the window. An
       eviction of a spare whose owner keeps its first copy enters the owner in the cancel-loss
       record.
     - fcs_error run, merge_protocol in ``make model``
   * - DR-40
     - A copy whose own frame has passed is as good as a replay copy, but was dropped when it could
       not be kept as a second copy.
     - medium
     - Such a copy replaces the pending copy of the other line and the slot becomes full.
     - copies and fcs_error runs
   * - DR-41
     - Several texts were not updated: the wide bit, the read of a head committed by a flag (up to
       three cycles, 18.4 cycles in all), the interface specification for replay against a pending
       slot and for cancel loss, the throughput of long copies and the unit estimates.
     - low
     - Texts corrected.
     - none needed
   * - DR-42
     - In the first RTL of the change, a copy that could both replace the pending copy and go to the
       spare wrote its data to the spare while the slot recorded a replacement, so line A's failed
       copy was delivered (fcs_error run: message 20005 with its first byte wrong).
     - high
     - A replacement excludes the upper-half and spare writes. An assertion requires at most one
       kind of write a decision.
     - fcs_error run
   * - DR-43
     - A spare write cleared the pending slot's wide bit. After the spare's frame failed, a short
       copy from another failing frame was written into the upper half, over bytes 32 to 63 of
       the long first copy, and was delivered with it. Found by merge_protocol as first extended
       for the change.
     - high
     - A second-copy write keeps the slot's wide bit.
     - merge_protocol in ``make model`` (variant in ``make counterexamples``)
   * - DR-44
     - A replay copy that replaced the pending slot of a tentative head was drained before the
       tentative head's frame was decided. When that frame then failed, head went back and the
       message was delivered a second time. Found by merge_protocol, the same fault as DR-35 in
       the first RTL.
     - high
     - As DR-35: no replacement at a tentative head, and no drain while a tentative head stands.
     - merge_protocol in ``make model`` (variant in ``make counterexamples``)
   * - DR-45
     - Every ring has its pins on its west edge, so only u_seg_mem[0] and [4] face tcp_reassembly
       and replay_reparser. The other six are reached over ring column 0 on M6 alone, since the
       rows are 1.2 um apart and row 0 sits on the core edge: 828 nets against 1,387 tracks, 60%
       raw and 91% with the global route's 0.25 adjustment.
     - medium
     - None in this release. The ring field is that of release 1.0, whose layout routed without a
       marker. Run P1 routes it without a marker as well, and 13 of its 301 global-route
       congestion markers (at most 4 tracks over) lie over ring column 0 and its east channel.
     - run P1 (global and detailed route)
   * - DR-46
     - The merge_window guide keeps the east side of its slot, so 32.9 um of core between
       mcast_reparser and the guide belong to no guide, and about 1,770 request-bus wires must
       cross it.
     - medium
     - Tried and not taken. With the whole slot as the guide (run P2, together with DR-48) global
       placement gave 797,867 um of wire against 771,548 um. The guide only seeds the placement,
       and in run P1 the window's logic reaches west to the reparsers; the reparser slot buses to
       the window take 6,859 and 7,459 um of routed wire.
     - runs P1, P2
   * - DR-47
     - The window's logic lies north-west of the window macros. Across column 0 north of
       y 88.56 um the writes of five banks and the read data to out_stage need 1,364 nets against
       1,527 tracks (89%, 119% with the adjustment).
     - medium
     - None. Global placement puts the read-side logic beside the columns and out_stage in and
       east of them. Run P1 routes without a marker, and its read data from the banks to
       out_stage takes 23,105 um (42.6 um a net, 48.8 um in release 1.0).
     - run P1 (global and detailed route)
   * - DR-48
     - Every guide is cut to exactly 0.80, which leaves no room for the about 13% of cells that
       repair and the clock trees add, so the units would stand at 0.90 in their guides.
     - medium
     - Not taken, because a guide is a seed of global placement and not a fence, and the placer
       spreads every unit to its density target of 0.62. A guide density of 0.70 gave 786,528 um
       of wire at global placement (run P3) against 771,548 um at 0.80 (run P1).
     - runs P1, P3
   * - DR-49
     - The 9.2 um channels between the macros leave row pieces under 14 um, where well taps can be
       missing.
     - medium
     - No fault. A query of the floorplan database of run P1 found 2,646 row pieces under 14 um,
       each with a tap (8,695 taps in all).
     - run P1 (floorplan)
   * - DR-50
     - The plan did not say whether its areas were taken after the scan swap, and its guides held
       84,645 cells against the 84,665 of release 1.0's netlist, which would leave 20 cells for
       the 72 capture flops and the clock and reset cells.
     - low
     - The floorplan log now gives the cells in guides, in fences and free, and the macros,
       against the netlist's instances: 84,645, 72, 88 and 17 of 84,822 for the netlist of run P1,
       with areas after the scan swap. The guide table says so.
     - run P1 (floorplan)
   * - DR-51
     - The Decisions table classes a sequence whose bit 8 differs from the lap bit as late before
       the beyond row, so a next-block sequence that fails the lap check (head 0x100, message
       0x200) reads as late, while the RTL counts it in msg_beyond. A plain beyond sequence (head
       0x102, message 0x301) has read so since release 1.1.
     - medium
     - The Decisions table states late and beyond against head at the decision, with the copy's
       classes named in the Pipeline section.
     - far_end case of the malformed run (msg_beyond and msg_late checked per trial)
   * - DR-52
     - The Pipeline section said the slot of a next-block message is free at its decision. The
       other line's copy of the same sequence, decided a cycle earlier, can already hold it
       (drains of 0x100 and 0x101, both lanes sending 0x200 of 40 bytes: B's copy is dropped as a
       duplicate and A's cancel-loss record takes it).
     - low
     - Text corrected: the slot holds no older sequence, and a copy decided in the cycle before is
       met by the second-copy rules. Such a copy lies 254 or 255 ahead, where no spare is taken.
     - window_pipeline model, release 1.2 sizes
   * - DR-53
     - Head's carry and the decision's nets of the patch were chosen by reading the netlist. If
       the carry were that of the increment only, a gap skip across a block (0x1F0 to 0x210) would
       get no pause.
     - high
     - The sign-off's equiv check of the ECO'd netlist against the resynthesized patched RTL, and its
       rtl check against the patched RTL, prove every net of the patch, the skip's carry included.
       The carry net was also simulated with random skip states and offsets.
     - sign-off equiv and rtl checks of the recorded run of release 1.2
   * - DR-54
     - Lane A's next-block compare is the OR of five partial compares, which the sampling barely
       tests in the high bits.
     - medium
     - Proved by the sign-off's equiv check, which does not sample.
     - sign-off equiv check of the recorded run of release 1.2
   * - DR-55
     - The new spare flops run on the ungated core clock, and the RTL's decision registers might
       be on the gated index clock.
     - low
     - No fault. The decision fields other than the data are loaded every cycle on the core clock,
       as the spare flops are, and the sign-off's equiv check compares them so.
     - sign-off equiv check of the recorded run of release 1.2
   * - DR-56
     - The plan gave no timing or physical results, and the beyond term now waits for the
       decision's fit path instead of a register.
     - medium
     - The routed ECO is timed at both corners and both modes and judged by the whole sign-off
       (run record Metal-only ECO of release 1.2). The beyond term's path ends at beyond_seen with
       slack to spare.
     - eco layout timing, sign-off slack
   * - DR-57
     - The spare flops are not in a scan chain, so the new logic loses scan coverage.
     - low
     - Accepted and listed: a metal-only change cannot stitch them without moving the chains.
     - none (listed in the README)
   * - DR-58
     - head_jumped might have readers other than the grant, which would now see every crossing.
     - low
     - No fault: grant_open is its only reader in the RTL.
     - none (RTL read)
   * - DR-59
     - Near 2^64 the next block wraps to 0, so a sequence can be below head and in the next block
       at once, and both late and fitting.
     - low
     - Listed as a known limitation: sequences are not expected to come within 512 of 2^64. The
       in-window class of release 1.1 has the same overlap.
     - none (Known limitations)
   * - DR-60
     - The model never combines an rx reset or replay after two drains with a next-block write, and
       no counter is modelled.
     - medium
     - The bench's far_end case drives replay after one and two drains and checks the counters.
       An rx reset beside a next-block write is not covered and is listed.
     - far_end case of the malformed run
   * - DR-61
     - The index row said head's bits where the copy's are compared, and the pause after a
       crossing gap skip adds a cycle to the longest stretch without a message grant.
     - low
     - Text corrected. The added cycle is one of the four of a skip that crosses a block, within
       the lanes' stall allowance.
     - none (text)
   * - DR-62
     - The first form of the replay wait counted every held cycle toward its bound of 15, also
       those in which a lane had the grant anyway. The lead lane's 110 to 150 messages took the
       count to 15 before the gap between its last message and its token, and the far-end
       message at head + 256 was still granted in the gap and dropped as beyond at 853.33 ps.
     - high
     - The count advances only in replay's turns, cycles in which replay would have had the grant.
     - far_end case of the malformed run at 853.33 ps
   * - DR-63
     - The count stayed at its bound from one replay message to the next while the wait's
       condition held, so after one far message had waited 15 turns, the next one, at head + 256,
       was granted at once and dropped although its lane's token came a few cycles later.
     - high
     - The count starts again at each replay grant, so each message waits up to 15 turns.
       Throughput and Known limitations give the per-message bound.
     - bound run of ``tests/replay_wait``, at both periods
   * - DR-64
     - The wait ends in the cycle after the token's decision, whatever the drain did. A drain
       delayed by a queued write or out_ready low, or a frame that holds head and the next slot
       pending, lets a far-end message be decided before head has moved far enough.
     - low
     - Listed as a known limitation. Waiting for head's slot to drain would put the slot state at
       head into the grant.
     - none (Known limitations)
   * - DR-65
     - After a backward head jump (HEAD write, tentative head restored), the registered class is
       the one against the old copy, so a far message can pass as in the window in the first
       grant cycle.
     - low
     - The class is not trusted in the cycle after a head jump or a block crossing: the message
       counts as new and waits a turn while the condition holds.
     - window_pipeline in ``make model`` (the crossing pause); no bench case for the jump
   * - DR-66
     - The priority between a lane's reset and a grant on frame_open was not stated.
     - low
     - A lane in reset has no grant, and its reset closes the frame. Text added.
     - none (text)
   * - DR-67
     - The wait also holds where nothing can commit head: a frame whose pass flag is high, a
       frame that holds nothing at head, or a message far beyond reach. It costs one turn for each
       new replay message while a frame is open, which at full rate is nearly always.
     - low
     - Not changed. Replay's decisions at 8-byte messages fall from 0.42 to about 0.21 a cycle,
       more than its 0.14 bank cycles (Throughput).
     - none (Throughput)
   * - DR-68
     - No property of the window pipeline model tells the wait from no wait, and the model's one
       replay message and bound of 1 cannot show DR-63.
     - medium
     - The model shows that the wait breaks none of its checks and adds no deadlock. The further
       bench ``tests/replay_wait`` drives a far message behind a late token, the bound under long
       frames on both lines and a lane reset while a token is due. Built against the window of
       before the wait, all six of its runs fail.
     - far_tail, bound and reset_tail of ``tests/replay_wait``, at both periods, in ``make
       further-benches`` (the sign-off's further bench runs far_tail and bound, without the probe)
   * - DR-69
     - The text said that an in-window message waits only in its first cycle, omitting the
       token's decision cycle and messages below head, and that the class is against the copy,
       where it is the registered class of the cycle before.
     - low
     - Text corrected.
     - none (text)

The review of the replay wait also checked these cases and found them sound: the nominal far-end
case with the drain in the cycle after the token's decision, a drain that crosses a block, a far
message presented in the token's grant cycle or decision cycle, lanes never waiting on replay, the
gap skip and forward head jumps, slot reuse, spares and second copies, pass flags and rx lane
resets, latency and the stated throughput figures.

The review also checked these cases and found them sound: A and B copies far apart, both reparsers
on one slot back to back, a frame of several messages committed in one cycle, messages straddling
words, the 1.32 FIFO rate ratio, segment addressing by sequence bits 10:3, out_ready held low for a
long time, the DDR input delays, the SRAM read path with its 10% derate, SRAM input hold in the pin
channels, pin counts on all edges, three macros in a column of the core height, falling-edge flops
leading their chains and the east port budget. It did not check static IR drop or whether a 350 ps
core_clk tree can be built at SS.
