Moraine-MRG specification
=========================

Moraine-MRG merges one exchange's market data feed for the trading NIC. It receives the A and B
multicast lines from two 25GbE PCS receive interfaces, adds the messages that up to eight TCP replay
sessions recover, and delivers one stream of messages in sequence order to the strategy engine.
Copies that arrive twice are dropped, missing sequences are timed out and reported, and the host
configures the block and reads its counters over an in-band packet stream. The NIC carries four
instances, one for each pair of ports.

The block is one flat level, ``moraine_mrg``, in ASAP7 at 1.03125 GHz; release 2.0 is also built
for the 1.171875 GHz speed grade (see Clocks). It contains 17 SRAM macros
and about 80,000 standard cells, which is more than the 50,000 of the requirements' estimate (see
Units). A single level was chosen because the two hard timing problems of the block, the capture
lanes and the window decision, would each cross any partition boundary drawn through them, and
because the whole block fits one sign-off run.

What is seen at each port and register is given in the interface specification. This document
describes how the block is built and derives its sizes and margins.


Data flow
---------

Each port's 18 lanes are captured on both edges of the port's forwarded clock into a 36-bit column.
The column is written into an 8-entry dual-clock FIFO at the next rising edge and read on the core
side one column a cycle. rx_frame finds each frame between its Start and Terminate characters,
checks it and strips the FCS. hdr_decode parses the headers, makes one lookup per frame in
group_filter (UDP) or session_table (TCP), and shifts the payload by two bytes so that payload byte
0 sits in byte 0 of a word. UDP payloads of frames that hit the filter go to that port's lane of
mcast_reparser, and TCP payloads of enabled sessions go to tcp_reassembly. Other frames are counted
and dropped. No frame is forwarded to the host.

mcast_reparser splits each datagram into messages and places each message at byte 0 of a 512-bit
slot word, with its sequence and length. A message is written into the window before its frame's
check result is known. The result follows the frame's last message down the lane as an end-of-frame
token, and a passed result also reaches the window ahead of the frame's queued messages as the
lane's pass flag. merge_window decides each request in one cycle, holds the messages of a frame as
pending until the pass flag or the token commits them or the token cancels them, and drains
committed slots in sequence order to out_stage, which sends each message as 64-bit words to the
east port. This keeps store-and-forward
buffers off the multicast path, which is what holds the latency bound.

tcp_reassembly writes each session's segment payload into a 2 KB ring and keeps the committed end of
each session's byte stream. replay_reparser reads committed bytes back from the ring, splits them
into messages and presents them to the window, which writes them as committed at once.

host_if parses host requests, drives the internal register bus, keeps the counters and sends replies
and events on the host stream.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 10 10 32

   * - Clock
     - Source
     - Frequency
     - Period
     - Edges
     - Drives
   * - core_clk
     - NIC clock generator
     - 1.03125 GHz (line rate / 25); release 2.0 also 1.171875 GHz (line rate / 22)
     - 969.7 ps; 853.33 ps
     - rising
     - all logic after the rx FIFOs
   * - rxclk_a
     - forwarded by PCS port A
     - 781.25 MHz
     - 1280 ps
     - both
     - port A capture and FIFO write side
   * - rxclk_b
     - forwarded by PCS port B
     - 781.25 MHz
     - 1280 ps
     - both
     - port B capture and FIFO write side
   * - scan_clk
     - test pin
     - 100 MHz
     - 10 ns
     - rising
     - all scan flops, shift only

The functional clocks are asynchronous to each other, and there are no generated or divided clocks.
core_clk is the 25.78125 Gb/s line rate divided by 25. Each functional clock root has a
``clock_mux`` that selects scan_clk while scan_mode is high. The mux is built from kit cells, an
INVx1 on scan_mode and an AO22x1, so that case analysis on scan_mode blocks the unused clock at a
known pin. A behavioural mux is mapped into a complex gate in which the unused clock still reaches
the output. Clock gates are ``clock_gate`` instances of the kit cell ICGx1_ASAP7_75t_SL, with their
test enable tied to scan_en. Release 2.0 takes the SLVT gate for its enable setup time (34 ps at SS
against 57 ps for the RVT gate of earlier releases), because the enables of the slot word gates of
the multicast lanes arrive late in the cycle. The flow upsizes the gates of the memories (section Clock trees).

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Mode
     - SDC name
     - Case analysis
     - Clocks
   * - functional
     - func
     - scan_mode = 0, scan_en = 0
     - core_clk, rxclk_a, rxclk_b
   * - scan shift
     - shift
     - scan_mode = 1, scan_en = 1
     - scan_clk


Resets
------

Each domain has an active-low asynchronous reset pin: core_rst_n, rxa_rst_n and rxb_rst_n. The core
reset is taken by a ``reset_sync`` in core_clk and in each rx clock, which asserts at once and releases
after two clock edges. It clears every control register of the domain, so an assertion that falls
anywhere in a cycle leaves no mixed state behind. The flops of these three synchronizers and the
first flop of each ``reset_edge_sync`` below are the only flops with an asynchronous reset. All other flops have a synchronous active-low reset of their own
domain, because no ASAP7 scan flop has an asynchronous one.

An rx reset acts on a port while the rest of the core goes on, so its assertion must reach running
logic on clock edges alone. Each rx reset pin is taken into core_clk by a ``reset_edge_sync``
(``rxa_rst_core_n``, ``rxb_rst_core_n``). Its first flop is cleared by the pin at once and holds even
a pulse shorter than a cycle until the next edge, and the two flops behind it assert the output at
the second or third core_clk rising edge after the pin falls and release it at the third or fourth
after the pin rises, but not before it has been asserted for 9 cycles. Into its own rx clock the pin is taken by a two-flop ``sync_2ff``
(``rxa_rst_rx_n``, ``rxb_rst_rx_n``), which asserts at the second or third rxclk rising edge after
the pin falls and releases at the second after it rises. The paths behind the synchronizers are
ordinary paths of their clock. A pulse shorter than an rxclk cycle can miss the rx domain, which then
keeps writing its FIFO while the core domain discards the columns.

The core-domain part of a port (FIFO read side, rx_frame, hdr_decode and the port's lane of
mcast_reparser) is in reset while the core reset or the port's ``rxX_rst_core_n`` is asserted. While
it is, the window does not grant that port's lane, and the lane's items already in the window's index
and decision stages are discarded. The rx domain of a port is in reset while its ``rxX_rst_rx_n`` is
asserted, which the core reset also forces.

The two domains of a port enter and leave an rx reset at different times, and the receive FIFO keeps
them consistent. A port reset never moves the FIFO pointers, so neither side sees the other's pointer
jump. In reset the write side writes no column, and the read side reads every column that arrives
and discards it. The core domain stays in reset for at least 9 cycles, long enough to discard every
column that the write side wrote before it entered reset, so a frame cut by the reset never reaches
the port's logic with a gap in it. On release the core domain leaves reset first. A column that the
write side writes after its release is read no earlier than two rxclk and two core_clk periods after
the pin rises, and the core domain has left reset within four core_clk periods, which is shorter
because a core_clk period is shorter than an rxclk period at both speed grades. The port's logic
then starts on the first Start after its own release. Only the core reset clears the pointers, on
both sides. The write side is cleared on rxclk edges only, so each rx clock must have at
least one rising edge while the core reset is asserted. Otherwise the read side, which is cleared on
core_clk, can leave reset facing a write pointer that was never cleared. What a reset of each domain alone does, and
when each interface accepts its first transfer after release, is given in the interface
specification, section Resets.


Ports
-----

The port names are fixed, because the locked limits match them by name. Widths, clocks and protocols
are given in the interface specification, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 10 18 40 32

   * - Edge
     - Interface
     - Ports
     - Budget at the pins
   * - west
     - PCS A
     - rxclk_a, rxa_lane[17:0]
     - data valid 160 ps before and after each edge
   * - west
     - PCS B
     - rxclk_b, rxb_lane[17:0]
     - as PCS A
   * - north
     - host stream
     - host_in_valid, host_in_data[63:0], host_in_last, host_in_ready, host_out_valid,
       host_out_data[63:0], host_out_last, host_out_ready
     - input delay 533 ps, output delay 485 ps
   * - east
     - merged output
     - out_valid, out_first, out_last, out_gap, out_data[63:0], out_len[6:0], out_seq[63:0],
       out_ready
     - input and output delay 388 ps
   * - south
     - clocks, resets, test
     - core_clk, scan_clk, core_rst_n, rxa_rst_n, rxb_rst_n, scan_mode, scan_en, scan_in[47:0],
       scan_out[47:0]
     - scan ports timed to scan_clk in shift

Each output is driven by a flop, and each input enters a flop before any logic that reaches an
output. No path runs from an input to an output without a register.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 40 10 10

   * - Module
     - Inst.
     - Domain
     - Function
     - Flops each
     - Cells each
   * - rx_capture
     - 2
     - rx
     - DDR capture of 18 lanes into a 36-bit column
     - 36
     - 150
   * - rx_fifo
     - 2
     - rx, core
     - dual-clock FIFO of 8 columns, Gray pointers
     - 330
     - 700
   * - rx_frame
     - 2
     - core
     - frame delineation, CRC-32, runt, giant, control, overflow and stall checks
     - 300
     - 2,500
   * - hdr_decode
     - 2
     - core
     - Ethernet II, one VLAN tag, IPv4, UDP, TCP, payload alignment
     - 500
     - 2,000
   * - group_filter
     - 1
     - core
     - N_FILTER entries, two match ports
     - 1,700
     - 7,500
   * - session_table
     - 1
     - core
     - 8 sessions, two match ports
     - 900
     - 2,500
   * - tcp_reassembly
     - 1
     - core
     - expected sequence and two held ranges per session, segment rings
     - 1,500
     - 6,500
   * - mcast_reparser
     - 1
     - core
     - datagram parse, one lane per port, 512-bit slot assembly, pass flag
     - 1,600
     - 6,000
   * - lane_buffer
     - 2
     - core
     - 16 payload words in front of each lane, results of the last words held
     - 660
     - 1,600
   * - replay_reparser
     - 1
     - core
     - datagram parse over 8 committed byte streams
     - 1,700
     - 6,000
   * - merge_window
     - 1
     - core
     - slot state, decision, commit and cancel, second copies and spares, write queue, gap timer,
       drain
     - 4,300
     - 15,500
   * - out_stage
     - 1
     - core
     - slot to 64-bit words, two slot buffers, latency record
     - 1,200
     - 2,500
   * - host_if
     - 1
     - core
     - request parse, register bus, counters, event queue, replies
     - 1,500
     - 4,000
   * - total
     -
     -
     -
     - 18,070
     - 64,400

The figures are estimates for N_FILTER = 32 and count each instance. Beyond a single write register
and a plain slot state, merge_window carries a second write register (about 560 flops), four bits of
second-copy state a slot (1,024) and the tentative head (about 80). It keeps no lap bits, because
they are computed from head. replay_reparser needs no per-port parse checkpoints, because it reads
only committed bytes.

The first synthesis, at N_FILTER = 32, gave 83,308 cells, 17,178 of them registers (run record First
synthesis of the RTL). That is 38% above the estimate and 67% above the 50,000 instances that the
requirements give as their estimate. N_FILTER moves about 230 cells per entry, and throughput does
not depend on it, so it is set to 16, its lower bound. This removes about 3,700 cells and leaves the
count far above 50,000. The planned size is therefore corrected to the synthesized count, and no
function is cut. The requirements' figure stays the estimate it was given as, and the floorplan and
scan figures below are derived from the synthesized netlist.


Receive path
------------

A column is {ctrl[3:0], data[31:0]}. Lane i carries column bit i on the rising edge and column bit
18 + i on the falling edge. A column starts at a rising edge and is complete at the falling edge.
rx_capture has 18 rising-edge and 18 falling-edge capture flops per port, placed in a fenced region
beside the port's pins. The FIFO is written at each rising edge with the column completed by the
falling edge just before it, idle or not. The falling-edge half therefore crosses to the rising edge
in half a period (640 ps). A FIFO entry is 37 bits, {overflow_before, column}. When the FIFO is full
the column is dropped and the next column written is marked with overflow_before.

core_clk runs 1.03125 / 0.78125 = 1.32 times as fast as the rx clocks. Reading one column a cycle,
the core side needs only 76% of its cycles to keep up and the FIFO stays near empty while the reader
runs. At the 1.171875 GHz grade the ratio is 1.5 and the core side needs 67% of its cycles. The write side sees an entry as freed only after the read pointer has crossed back through its
synchronizer. At the worst clock phases this round trip covers about 6 columns of the 8, which
leaves about 2 columns of slack. The chain behind the FIFO (rx_frame, hdr_decode) may therefore
stall for at most two consecutive cycles at a time, and must then catch up with its spare 24%. On the multicast path
it stalls only while its lane buffer is full. The window's pauses (one cycle lost to the other lane, one
to a full write queue, two for a head jump and up to four for a gap skip) and the lane's own lag on
short messages are taken by the lane buffer, whose 16 words cover 21 cycles of the port's words.
The TCP path stalls it too, when both ports start a segment in one cycle or a segment waits for the
end of its port's previous one (see TCP reassembly and replay).

rx_frame finds each frame between its Start and Terminate characters and ends it early on a fault,
as the interface specification lists under Frame check. It sends the frame's data words with sop and
eop, and marks the last word with the check result. A frame that ends on a fault after its first
data word gets an eop word with keep = 0. A frame that ends before its first data word sends nothing
downstream but is still counted. For TCP, the session and sequence found by hdr_decode are captured
with the frame's first word and held until its eop.

rx_frame aborts a frame whose FIFO stays empty for more than four consecutive core cycles in
mid-frame, to keep a stopped rx clock from leaving a frame without a result. A running port does not
leave the FIFO empty that long, because a column arrives every 1.32 cycles. Note that the column
holding the Terminate character is written at the next rising edge of the rx clock. A clock that
stops before that edge therefore aborts the frame, which counts as an error although all its bytes
were on the pins.

Each lane of mcast_reparser takes its port's payload words through a lane buffer of
LANE_BUFFER_DEPTH (16) words. A word goes straight to the lane when the buffer is empty and the lane
takes it in the same cycle, so the buffer adds no cycle to an idle lane. Otherwise it is stored, and
hdr_decode is held back only while the buffer is full. The buffer absorbs the lane's own lag behind
the port and every pause of the window's grants, so the rx FIFOs' two cycles of stall no longer
bound the window's arbitration (see Lane buffer and pass flag).

The lane parses one word a cycle. A pass over a word ends after at most one completed message. When
a message ends inside a word and one or two bytes follow it, the same pass also takes those bytes
as the next message's length field, so the word costs a second pass only when three bytes follow
the end or a second message ends in it. A word then costs a cycle for each message that ends in it,
and at least one. For 1-byte messages this is 4 cycles for 3 words, against 3.96 cycles for 3 words
at line rate on one port.

hdr_decode checks the headers as the frame streams through and makes its table lookup when the keys
are complete. The IPv4 total length can only be checked against the frame at its end. A frame that
hits a table but whose total length runs past the frame is forwarded, then ended with a failed
result, and counted in rx_X_other.

hdr_decode's output register is shared by the multicast and the TCP payload. It takes a new word in
every cycle in which it is empty, whatever the ready of either consumer, or in which its word is
taken. A consumer that is not ready therefore holds the port back only while the register holds a
word for that consumer. A stall of the lane buffer for k cycles costs the port's multicast words k
cycles and no more, and a TCP frame that follows a multicast frame is not held by a full lane
buffer once the multicast frame's last word has left the register.

DDR capture timing
~~~~~~~~~~~~~~~~~~

The PCS forwards a center-aligned clock. At the pins each lane's data is valid from 160 ps before to
160 ps after each clock edge, and the half period is 640 ps. Counted from the opposite, launching
edge, the lane input delays are therefore 480 ps late (640 - 160) and 160 ps early, on both edges,
measured against the clock pin. Setup is checked against the next edge and hold against the same
edge.

Each lane's pin-to-capture delay must lie within +/-50 ps of its port's forwarded-clock insertion at
SS and at FF, and the insertion must be at most 350 ps. The lanes are matched by placement and delay
cells inside the capture region, not by the core tree. At the limits the margin at a capture flop
is:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup (ps)
     - Hold (ps)
   * - data valid at the pins before (setup) or after (hold) the capturing edge
     - 160
     - 160
   * - lane-to-clock mismatch, limit
     - -50
     - -50
   * - clock uncertainty
     - -30
     - -8
   * - 5% OCV on a 350 ps clock path and a 350 ps data path
     - -35
     - -35
   * - left for the capture flop's setup or hold
     - 45
     - 67

The margin grows as the insertion shrinks, because the OCV term scales with it. Lane and clock slews
at the capture flops must be kept short so that the flops' own setup and hold fit the last row. The
per-lane table of setup and hold margin and data-to-clock mismatch for all 36 lanes at SS and FF is
a hand-off item and is recorded under runs/.


Window
------

The window has 256 slots of 64 bytes, indexed by sequence bits 7:0. Bank k (u_win_bank[k]) holds
bytes 8k to 8k + 7 of all slots, and u_win_meta holds {arrival[22:0], src[1:0], len[6:0]} at the
same address, where arrival is the cycle of the message's decision. A slot is thus written or read
whole in one cycle. head is the next sequence to deliver. Sequences are compared as unsigned 64-bit
numbers.

Each slot has a state, kept in flops so that it can be read and updated in the decision cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - State
     - Meaning
   * - free
     - no message
   * - pending
     - written by a frame of line A or B (the tag), waiting for that frame's end-of-frame token
   * - full
     - committed, waiting to be drained

Each slot also has a lap bit, bit 8 of the sequence that the slot expects next. It is not stored. It
equals head[8] xor (slot < head[7:0]) and is computed from the present head, which gives the same
result as a stored bit that flips whenever head passes the slot. The second-copy state of a slot is
described below.

Pipeline
~~~~~~~~

merge_window has three request ports: multicast lane A, multicast lane B and replay. It grants one
request a cycle, a message or an end-of-frame token. The multicast lanes have fixed priority over
replay, because the ports cannot be held back for long (see Receive path). Between the two lanes the
grant alternates when both request, and a lone requester is granted. replay_reparser takes the
cycles that are left and stalls without loss.

A request then passes these stages:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - index
     - the grant cycle. The sequence is classed as below head, in the window (sequence - head in 0
       to 255), in the next block or beyond, against a copy of head that is one cycle old. A
       sequence is in the next block when it is not in the window, its bits 63:8 are one more than
       the copy's and its bits 7:0 are not below the copy's (release 1.2; release 1.1 classes these
       as beyond).
   * - decision
     - the next cycle. The slot's state, the lap bit and the class give the outcome, and the state
       is updated at the end of the cycle. A request to the same slot in the next cycle sees the
       new state.
   * - write queue
     - an accepted write enters one of two 512-bit write registers at the end of its decision
       cycle.
   * - banks
     - one queued write or one drain read a cycle

The old copy of head is safe because head moves forward by less than a lap between jumps, and a
sequence that head has passed meanwhile fails the lap check and is late. No request is granted in a
cycle in which head can jump (a HEAD write, a tentative head set or restored) nor in the cycle after
it, so that the copy has caught up.

Head can also move forward between the copy's cycle, the one before the grant, and the decision, by
a drain in each of the two cycles or by a gap skip and a drain, which is at most 256 sequences. A message that was beyond the
copy can then lie at the far end of the window against head at its decision. In release 1.2 such a
message is written, as follows:

* no request is granted in the cycle after head's bit 8 has changed, which is the cycle after a
  drain or a gap skip has taken head across a multiple of 256. Head and its copy then lie in one
  block of 256 at every grant.
* a sequence of the next block is decided as in the window when its bit 8 matches the slot's lap
  bit at the decision, and as beyond the window otherwise. Against head at the decision it lies
  0 to 511 ahead, where the lap bit tells the two cases apart exactly.
* a sequence that fits only through the next block never takes the spare slot, because its offset
  against the copy says nothing of its place against head at the decision. After two drains it lies
  254 or 255 ahead of head, and after a gap skip and a drain it can lie anywhere in the window.

Every other sequence beyond the copy is beyond head at the decision too, since head stays within
the copy's block until the grant and moves by at most one drain in the grant cycle. A message whose
sequence lies in the window against head at its decision is therefore decided as in the window,
whatever the drains and the gap skip did in the cycles before, and msg_beyond counts only messages
beyond head at their decision and messages for a spare whose owner lives on it. Its slot was drained
in one of the two cycles before the decision, or passed by the gap skip, so it holds no older
sequence and any bank read of it has been made. It is free, or holds a copy of the same sequence
that the other line's message wrote in the cycle before, which the rules of second copies then
meet as usual. Its write is queued like any other. The
pause after a crossing costs one grant cycle in 256 drains at most, 0.4% of the cycles at the drain
rate of one a cycle, and one after a gap skip that crosses.

Replay is granted in a cycle in which neither lane requests. At 969.7 ps a lane's token follows its
frame's last message, and the pass flag is high by that message's decision, so a replay message
granted after the lane's messages meets head after it has moved. At 853.33 ps the core reads the rx
FIFO faster than the wire fills it, and the token, which waits for the frame's check, can come one
cycle or more after the last message. A replay message granted in that gap is decided while head's
slot still waits for the token, and one at head + 256 is then beyond head at its decision and
dropped. In release 2.0 replay therefore waits while a lane's frame may still commit head:

* a lane's frame is open from the grant of a message to the grant of its token, and the wait also
  covers the cycle in which a token is in the decision stage, so that a drain can move head before
  the replay message's decision. A lane in reset closes its frame and has no grant.
* only a replay message that lay beyond the window or in the next block against the copy of head in
  the cycle before waits, or one whose class is not yet known because it is new or because head
  jumped or crossed a block in the cycle before. The class is registered, so that the grant stays
  off the comparator path.
* each message waits at most 15 of replay's turns (cycles in which replay would have had the
  grant), so that replay is never held for good by a long frame. The count starts again with the
  next message.

A replay message that the wait does not hold, in the window against the copy, waits one cycle when
it is new while a lane's frame is open or a token is decided. The messages that wait longer lie
beyond the copy, and would be dropped as beyond if decided before head moves. The wait covers one
drain, in the cycle after the token's decision. The window pipeline model has the wait.

Release 1.1 classes the next block as beyond and grants in the cycle after a crossing. A message
at the far end of the window can then be dropped as beyond right after a drain, because it was
classed against the older head, and is counted in msg_beyond.

The decision, the drain condition, the read bypass and the arbitration use the register values at
the start of the cycle.

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Condition, in order
     - Outcome
     - Counter
   * - the request's lane is in reset
     - discarded
     -
   * - resync, no tentative head, no slot occupied, and any sequence after core reset or a sequence
       beyond the window after a gap
     - written, and sets a tentative head (see Resync)
     - msg_accepted
   * - sequence below head (release 1.2: at the decision; release 1.1: below the copy of head, or
       in the window at the index stage with bit 8 differing from the slot's lap bit)
     - dropped as late
     - msg_late
   * - sequence at head + 256 or beyond (release 1.2: against head at the decision; release 1.1:
       against the copy of head at the index stage)
     - dropped as beyond the window
     - msg_beyond
   * - slot is a spare whose owner lives on it (its first frame failed)
     - dropped as beyond the window
     - msg_beyond
   * - slot free (another spare counts as free, and is evicted)
     - written, pending under the frame's tag (multicast, full while the lane's pass flag is high
       unless it sets a tentative head) or full (replay)
     - msg_accepted
   * - slot pending for the other line's frame (for either line, for replay), and the copy is known
       to be good (replay, or its own lane's pass flag is high), and the slot is not a tentative head
     - written full, replacing the pending copy
     - msg_accepted
   * - slot pending for the other line's frame, and the copy may be kept as a second copy
     - written as a second copy, in the upper half or the spare slot
     - msg_accepted
   * - any other case
     - dropped as a duplicate
     - msg_duplicate

While a tentative head stands, every request from every source is classed against it. Replay
messages are written as full at once, because their bytes have already passed the frame check.

Commit and cancel
~~~~~~~~~~~~~~~~~

A frame's tag is its line. Each multicast lane has at most one frame with pending slots, because a
lane sends the token behind its frame's last message and the next frame's messages behind the token.
A token takes a grant like a message. In its decision cycle it commits all slots pending with its
tag (frame passed) or cancels them (frame failed).

Lane buffer and pass flag
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame's result is known when its last word leaves hdr_decode, but its token reaches the window only
behind every message that the lane still has to present. So that the head does not wait for that
queue, each lane also sends a pass flag (ra_pass, rb_pass), a register that is high while the
lane's current frame is known to have passed. The current frame is the oldest frame whose token the
window has not granted. Every frame that reaches a lane begins with its first word, and the lane
sends exactly one token for it, also when it carries no message or is malformed.

The flag register is loaded every cycle from the lane's own state, in this order:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Lane state
     - Flag in the next cycle
   * - the token waits behind the frame's last message in the output register
     - the token's result
   * - the token is in the output register
     - low
   * - the input register holds the current frame's last word
     - that word's result
   * - the lane buffer holds a last word
     - the result of the oldest one held
   * - otherwise
     - low

The flag is therefore high when a message completed by the frame's last word is decided, low in the
cycle in which the token is decided, and rises for the next frame at the earliest in the cycle after that decision. It
is low while the lane is in reset, and the window ignores it while the port's synchronized reset is
asserted, so a reset wins over a flag as it does over a token.

In every cycle in which a lane's pass flag is high, the window commits the slots pending with its
tag exactly as a passed token does, including the cancel-loss record. A tentative head is committed
by the flag in the cycle after the decision that set it, so that its gap record goes out before its
slot is drained, and no slot is drained while a tentative head stands. A copy of that lane decided
in such a cycle is written as committed (full, or a second copy whose frame has passed), except a
copy that sets a tentative head. A slot pending for a line whose flag is high counts as full for a
decision, so another copy of it is a duplicate and no cancel loss. The frame's token later commits
again, which changes nothing. A frame that fails raises no flag and is cancelled by its token as
before.

In one cycle the decision acts first, then the commits and cancels of both lines, and the reset
cancels last, each on the state that the one before left. A HEAD write clears every slot and wins
over all of them.

Second copies
~~~~~~~~~~~~~

A copy from one line that finds its slot pending for the other line's frame, whose pass flag is
low, is kept as a second copy, in the slot's upper half or in a spare slot. It goes to the upper
half when all of these hold:

* the pending copy is at most 32 bytes, so that it lies in banks 0 to 3,
* the slot holds no second copy and has not moved its data to the upper half,
* the new copy comes from a multicast lane, not from replay, and is at most 31 bytes.

A pending copy of more than 32 bytes sets a per-slot wide bit, which refuses a second copy in the
upper half. The
second copy's bytes 0 to 30 are written to slot bytes 32 to 62 (banks 4 to 7), and its length to
byte 63, the last byte of the upper half, because u_win_meta has room for one length only. It is
pending under its own tag.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Slot
     - Token of the first frame, passed
     - Token of the first frame, failed
   * - pending, second copy still pending
     - full, second copy discarded
     - pending under the second copy's tag, upper half
   * - pending, second copy's frame already passed
     - full, second copy discarded
     - full, upper half
   * - pending, no second copy
     - full
     - free

While the first frame is pending, a failed token of the second copy's frame discards the second
copy, and a passed one marks it as passed. Once the first frame has failed, the second copy is the
slot's only copy, and its own token makes the slot full or free. A slot whose data is in the upper
half takes no further second copy. Its drain takes the data from banks 4 to 7 and moves it down to
byte 0, takes the length from byte 63, gives the other line as the source and keeps the first copy's
arrival cycle from u_win_meta.

Good copies of one message have one length, so a message of up to 31 bytes always fits the upper
half. A copy that cannot use the upper half (of 32 bytes or more, or behind a pending copy of more
than 32 bytes) goes whole to the spare slot, the slot 128 sequences ahead (slot index bit 7
inverted), when the pending slot lies in the near half of the window (sequence - head below 128,
against the index stage's head), the spare slot is free and not itself a spare, the copy comes from
a multicast lane, and the slot holds no second copy and has not moved its data. The spare is written like a first copy
(banks of its length and u_win_meta) at the spare's address. The pending slot sets its alt bit, which
marks its second copy as held in the spare, and runs the same second-copy states as an upper-half
copy. A spare slot has no state of its own: slot i is a spare while slot i xor 128 has its alt bit
set. It is free for every other purpose (decisions, the gap timer, the gap search and resync).

When the first frame fails and the second copy takes over, a slot with its alt bit set keeps its
data in the spare. Its drain reads the spare's address and takes data, length, source and arrival
from it, and frees both slots. When the first frame passes or the second copy is discarded, the alt
bit clears and the spare is free again.

A message decided for a slot that is a spare, while the owner still holds its own first copy, is
written as usual and evicts the spare. The owner clears its alt bit and its second copy, keeps its
first copy as a plain pending slot, and the first copy's line records the owner's sequence in its
cancel-loss record as if the second copy had been dropped. While the owner lives on its spare (its
first frame failed), a message decided for the spare's slot is dropped as beyond the window, so
committed data is never overwritten. The one exception is an eviction decided in the cycle in which
the owner's first frame is cancelled: the owner then loses its message, and that cancel's cancel-loss
event names it. The dropped sequence is found by the gap timer once head
reaches it. Both need a line 128 sequences ahead of a pending or committed slot.

Freeing a slot (drain, cancel, HEAD write, a cancelled tentative head) clears its second-copy state
and its alt bit, which frees its spare. A message drained from the spare counts in shadow_promoted,
and its arrival for LATENCY_MAX is that of the second copy.

A copy that is known to be good replaces a pending copy of the other line: a replay message, or a
multicast copy decided while its own lane's pass flag is high. It is written as a first copy and the
slot becomes full at once. Any second copy of the slot is discarded, and a spare is freed. The slot
of a tentative head is not replaced, because only its own frame commits it. A copy that meets it is
decided as before.

Cancel loss
~~~~~~~~~~~

A copy that meets a slot pending for the other line's frame and is not kept as a second copy is
dropped as a duplicate. This covers copies that meet a slot that already holds a second copy or has
moved its data, long copies whose slot lies in the far half of the window, and long copies whose
spare slot is in use. While the slot holds no second copy, the line of the pending frame records the
drop. A slot whose data has moved to the upper half or a spare holds no second copy. Each line keeps
the lowest and highest sequence dropped against its pending slots. When its frame is cancelled, the
window sends one cancel-loss event with sequence = lowest and count = highest - lowest + 1, so that
replay can be started before the gap timer ends. The range covers every slot lost by a dropped copy and may
include sequences that were not lost. A commit or a cancel clears the record, so a reset cancel that follows a cancel by the
token sends no second event. The window sends its events one a cycle,
in the order gap, cancel loss of line A, cancel loss of line B, and cancel_loss counts events.

Bank schedule and write queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle the banks land the oldest queued write or make one drain read. A queued write goes first,
so that a backlog drains in the bank cycles that writes leave free and the writes of both lines are
never held up by it. A full head goes ahead of one queued write in three cases:

* its slot became full in the previous cycle (committed by a token or a pass flag, or written full), also
  when a drain read moved head onto it in that cycle, but not when a head jump or a gap skip did,
* the one queued write is for the head slot itself, and the drain read then takes that write from its
  register without landing it,
* it has waited DRAIN_WAIT_LIMIT (2) cycles for the banks while out_stage had a credit.

When both registers are in use, the oldest write lands and no drain read is made. Both can be in
use only after a drain read that went ahead of a queued write, and only for two cycles. A register
frees every cycle and at most one write is decided a cycle, so the queue never takes a third write.
No request is granted while both registers are in use and the decision stage holds a message,
because its write would keep both in use for another cycle. The write queue therefore costs a lane
at most one cycle of grant. A head committed by a token is read in the cycle after the commit, also
when a drain read moves head onto it in that cycle, because a token's decision adds no write. A head
committed by a pass flag in the cycle of a write decision can find both registers in use, and any
full head other than one committed by a token waits at most three cycles for the banks while
out_stage has a credit.

A write to a slot covers only the banks that it writes. A first copy covers the banks of its length
and u_win_meta, and a second copy covers banks 4 to 7 and not u_win_meta. A drain read of a slot
whose write is still queued takes each bank that the write covers from the write register and every
other bank from the macros. That write is then discarded, since the read frees the slot. No write
can be displaced and then lost, and a half that a register does not write is never read from it.

Drain
~~~~~

The slot at head is drained when it is full, out_stage has a credit, the bank schedule gives it the
banks and no gap record is waiting. The slot is read and freed and head
advances by one. out_stage has two slot buffers, and the window starts with two credits. It uses one
for each slot or gap record it sends. out_stage returns one (dr_free) when it has sent the last word
of a buffered item, or has sent a one-word item straight through without buffering it. A returned
credit can be used again in the same cycle, which closes the loop from drain read to freed buffer in
two cycles, so a backlog of one-word messages drains at one a cycle.

dr_valid follows the drain read by one cycle. Bytes past the message in dr_data are left as read.
out_stage sends ceil(L / 8) words and clears the unused bytes of the last one. It records the
largest window residence in LATENCY_MAX, as the drain cycle minus the decision cycle (arrival in
u_win_meta), modulo 2^23. Gap records are not counted there.

Gap timer and skip
~~~~~~~~~~~~~~~~~~

The gap timer counts while state[head] is free and either some slot is occupied or a message has
been dropped as beyond the window since head last moved. It is cleared whenever this condition fails
or head moves. It does not run while the head slot is pending, which keeps head from moving past a
pending slot, and it does not run in resync after core reset, while there is no head. The record of
a drop beyond the window is cleared at every head move, the tentative head jumps included, and at
the end of every gap search, which covers the entry into resync.

After GAP_TIMEOUT cycles (0 counts as 1) the window stops granting messages and waits until the
index and decision stages are empty. End-of-frame tokens are still granted, because they write no
slot, so a frame whose copy of head was decided in the timeout cycle is not delayed. The window then
searches for the next occupied slot, which takes two cycles. Head is free throughout, so no drain
falls in the search:

* If state[head] becomes occupied at any point, the timeout is abandoned at once with no record,
  and the timer starts again under its rule.
* A token that cancels the slot found by the search can split the skipped range, which is then
  reported as two gap records with correct data.
* If some other slot is occupied, the window sends a gap record (first missing = head, count = next
  occupied sequence - head) to out_stage and a gap event to the host, and moves head to that
  sequence.
* If no slot is occupied, the window enters resync.

Granting of messages then resumes. No write can land in a skipped slot, because no message is in
flight during the search.

Resync
~~~~~~

The window is in resync after core reset, with no head, and after a gap timeout that found no
occupied slot. While no slot is occupied and no tentative head stands, a message can set a tentative
head equal to its sequence. After core reset any sequence does so, and after a gap only a sequence
at head + 256 or beyond. The old head is kept. Messages within the window are decided as usual, and
a resync that followed a gap also ends when head moves by a drain or a gap skip.

* If the tentative head's frame passes, the head stands and resync ends. After a gap timeout a gap
  record and a gap event follow with first missing = old head and count = new head - old head. After
  core reset there is no record.
* If the frame is cancelled, by its token or by an rx reset of its line, head returns to the old
  value and every slot is freed, as on a HEAD write. Resync continues.
* A replay message that sets a tentative head commits it at once, with the gap record when the
  resync followed a gap, because replay bytes have passed their frame check.

Only one tentative head stands at a time, and HEAD reads it while it stands. A host write of HEAD
sets head, frees every slot and ends resync at once. A corrupt or stale first sequence therefore
costs at most one frame and cannot move head backwards.


TCP reassembly and replay
-------------------------

Each session s keeps its expected sequence (the committed end of its byte stream) and up to two held
byte ranges beyond it. replay_reparser reports base, the oldest byte it still needs for the session,
which is the start of its unfinished datagram header or message. The ring u_seg_mem[s] holds byte q
of the stream at word q[10:3], byte q[2:0].

A payload byte of a segment of session s is written into the ring when its sequence lies in
[expected, base + 2048) and no held range covers it. Bytes below expected are not written. A corrupt
retransmission cannot change committed data, and unparsed bytes are not overwritten. Partial first
and last words are merged by read-modify-write, because the macros have no byte mask. Bytes are
written as the segment streams in, before its frame check result. The limit base + 2048 follows base
while the segment streams in. It lags base by a few cycles, which can only lower it, because base
moves back only at a restart, and a restart discards the segment in progress. Once a byte of the
segment has been refused for the limit, every later byte of the segment is refused too, so the
segment writes one range that ends at its first refused byte. That byte is the limit that the
segment's end and its drop event take. For two cycles after a restart of the session, base can still
hold the old parse position, and the limit is then the written value + 2048. A segment writes
nothing from its byte 4088 on, which no segment that passes the frame check reaches.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Segment, frame passed
     - Effect
   * - covers expected
     - expected moves to the segment end, limited to base + 2048, then over each held range that
       it now reaches
   * - starts beyond expected
     - becomes or extends a held range, limited to base + 2048. A segment that overlaps or touches
       a held range extends it.
   * - needs a third held range, or has bytes at base + 2048 or beyond
     - those bytes are dropped, and replay_dropped counts the segment. One replay-drop event names
       the session and a sequence, which is the segment start when a third range is needed, and
       the first byte refused for the limit otherwise.
   * - lies wholly below expected
     - no change

When the frame fails, no session state changes. A segment of a session whose EXPECTED register is
written while the segment is in progress writes nothing more, and its end changes no state. When
both ports start a segment in the same cycle, port B waits one cycle. A port takes no new segment
until the end of its previous one has been applied. A ring is not granted to replay_reparser while a
port holds a write for it that has not yet reached the macro.

replay_reparser keeps for each session the parse position, the current message sequence and the
messages left in the datagram. It reads all its bytes from the ring, and only bytes below expected.
It reads a datagram header or a message only once the whole unit lies below expected. A failed
segment does not reach it, and it needs no checkpoint or restore. It can stall at the window without
loss, since everything it has not parsed stays in the ring. Because a unit is at most 66 bytes, the
ring always has room for the unit at base, and reassembly cannot block the parser.

replay_reparser serves one session at a time. It stays with a session until the session has no
wholly committed unit left, stops on an error, is restarted, or has delivered 16 units while another
session is ready, and then moves on in round robin. A restart takes the written expected value in
the cycle of the write. A message that was already presented to the window before a restart is still
delivered.

A session name that differs from SESSION_NAME, or a message length of 0 or more than 64, stops the
session with a replay error. The error event carries the sequence of the faulty unit's start, its
datagram header or its length field. The session stays stopped until the host writes its EXPECTED
register, which sets expected and base to the value written, clears the held ranges and the parse
state and clears the error.

The cost of reading only committed bytes is latency and ring bandwidth. A replay message leaves only
after the frame check of the segment that completes it, and each byte is read back from the ring.
Replay reads get at least half of a session's ring cycles, because a segment writes at most one ring
word in two cycles. For 64-byte messages replay reads about 0.88 ring words a cycle.


Throughput
----------

One port at 25 Gb/s delivers 3.03 bytes a core cycle. A 1518-byte frame occupies 1538 bytes of line
time (with preamble and inter-frame gap), or 507.5 cycles. Its UDP payload of 1472 bytes holds a
20-byte datagram header and 145 messages of 8 bytes, each with its 2-byte length. The table gives
the load with both ports at full rate and 1518-byte frames. A decision is one granted request
(message or end-of-frame token), and a bank cycle is one write or drain read of the window banks.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 22 24

   * - Message size
     - Messages per frame
     - Decisions per cycle
     - Bank cycles per cycle, lines close
     - Bank cycles per cycle, lines a frame or more apart
   * - 4 bytes
     - 242
     - 0.96
     - 1.43
     - 0.95
   * - 7 bytes
     - 161
     - 0.64
     - 0.95
     - 0.63
   * - 8 bytes
     - 145
     - 0.58
     - 0.86
     - 0.57
   * - 32 bytes
     - 42
     - 0.17
     - 0.25
     - 0.17
   * - 64 bytes
     - 22
     - 0.09
     - 0.13
     - 0.09

When the two lines are close, most second copies arrive while the first frame is pending. Those of
up to 31 bytes are written as second copies in the upper half, and longer ones as spares, so each
unique message costs two writes and one read. A second copy whose own frame has already passed
replaces the first copy instead, at the same cost. When the lines are far apart, the second
copy finds its slot full and costs nothing. Full rate, on one port or on both, is specified for
messages of 8 bytes and more, which leaves at least 0.42 decisions and 0.14 bank cycles a cycle for replay. Release 2.0's replay
wait (Pipeline) takes some of those decision cycles while a lane's frame is open: one cycle for each
new replay message, and up to 15 for one beyond the copy of head. At full rate a frame is open
nearly always, which halves replay's decisions at 8-byte messages to about 0.21 a cycle, still more
than its 0.14 bank cycles.

After a frame of 145 messages commits, its slots drain in the bank cycles that writes leave free.
With writes taking at most 0.57 bank cycles, the drain gets at least 0.43, and the backlog clears
within 340 cycles, before the next frame commits. Writes go first so that grants keep pace with the
ports. If drain reads went first, the write registers would fill while the next frame's messages
and their second copies arrive, grants would stop, and the lanes would fall behind their ports at 8-
and 9-byte messages. The output carries one word a
cycle. At full rate it needs at most 0.52 words a cycle for messages of 8 to 64 bytes, the most for
9-byte messages, which take two words each.

At 8-byte messages one line fills the 256 slots in about 900 cycles (0.87 us). A gap that neither
line fills therefore fills the window before the reset value of GAP_TIMEOUT (4096 cycles) ends, and
later messages are dropped as beyond the window until head moves, to be recovered by replay.


Latency
-------

The first in-order multicast message of a frame must reach the output within 20 core cycles of the
frame's last byte at the pins. It is measured from the rxclk edge at the pins that carries the last
FCS byte to the core_clk edge that launches the message's first word, with out_ready high and no
earlier message waiting at the output. When both lines carry the message, it is counted from the
last byte of the frame that ended first, unless the other line's frame ended less than 2.5 ns later,
in which case it is counted from the later one, because the copy decided first may then be the later
frame's and waits for its result. The worst case is a frame whose length is a multiple of 4
(64-byte frames among them), where the FCS ends a column and the Terminate character falls in the
next column.

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Step
     - Budget
     - Worst case
   * - last FCS byte captured, Terminate column completed and written to the FIFO
     - 1920 ps
     -
   * - rx clock insertion (limit) and clock to Q of the write pointer
     - 400 ps
     - 2320 ps
   * - write pointer caught by the first synchronizer flop
     - up to 1 cycle
     - cycle 1, 3290 ps
   * - second synchronizer flop
     - 1 cycle
     - cycle 2
   * - FIFO read register, column read by rx_frame
     - 1 cycle
     - cycle 3
   * - rx_frame, end-of-frame word with the check result
     - 3 cycles
     - cycle 6
   * - hdr_decode, end of the UDP payload
     - 3 cycles
     - cycle 9
   * - mcast_reparser, end-of-frame token presented
     - 2 cycles
     - cycle 11
   * - grant, at most one cycle lost to the other lane and one to a full write queue
     - 2 cycles
     - cycle 13
   * - decision and commit of the head slot (the index stage is the grant cycle)
     - 1 cycle
     - cycle 14
   * - drain read of the head slot
     - 1 cycle
     - cycle 15
   * - read data and dr_valid
     - 1 cycle
     - cycle 16
   * - out_stage output register, first word launched
     - 1 cycle
     - cycle 17

Cycle 17 starts 16 periods after cycle 1, and cycle 1 starts one period after the write pointer's
clock to Q at 2320 ps. At both speed grades:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.03125 GHz (969.7 ps)
     - 1.171875 GHz (853.33 ps)
   * - cycle 1 (write pointer caught)
     - 3290 ps
     - 3173 ps
   * - cycle 17, first word launched: 2320 + 17 periods
     - 18,805 ps, 19.39 cycles
     - 16,827 ps, 19.72 cycles
   * - the bound of 20 cycles
     - 19,394 ps
     - 17,067 ps
   * - left in the worst case
     - 590 ps (0.61 cycles)
     - 240 ps (0.28 cycles)

The first two rows are in rx time and do not scale with core_clk, so the faster grade leaves less of
the bound. No stage can be added on this path at either grade. When the Terminate shares the FCS's
column, the first row is 640 ps or 1280 ps instead. Without a lost grant cycle the word leaves two
cycles earlier. The bound leaves no room for another stage on this path. The window must therefore
take a request into its decision in the cycle after its grant and read a head committed in that
decision in the next cycle. That the bank read and the read data each fit one cycle rests on the
typical-only SRAM view and is an estimate (see Memories).

The table is the path of a frame whose first in-order message is completed by its last word, or whose
last word completes no message so that its token commits it. Every other frame is committed by the
pass flag, which does not wait for the messages queued in the lane or the lane buffer:

.. list-table::
   :header-rows: 1
   :widths: 58 20 22

   * - Step
     - Budget
     - Worst case
   * - last word leaves hdr_decode (rows 1 to 7 above)
     -
     - cycle 9
   * - last word stored in the lane buffer, or taken into the lane's input register
     - 1 cycle
     - cycle 10
   * - pass flag register
     - 1 cycle
     - cycle 11
   * - commit of the head slot by the pass flag
     - 0 cycles
     - cycle 11
   * - drain read of the head slot, behind writes while both write registers are in use and then at
       the two-cycle wait limit
     - 3 cycles
     - cycle 14
   * - read data and dr_valid
     - 1 cycle
     - cycle 15
   * - out_stage output register, first word launched
     - 1 cycle
     - cycle 16

This path ends at 2320 + 16 periods: 17,835 ps or 18.4 cycles at 969.7 ps, and 15,973 ps or 18.7
cycles at 853.33 ps, whatever the number of messages
that the frame's last words complete and whatever the other port does, as long as the lane buffer is
not full when the last word leaves hdr_decode. When the first message is completed by the last word,
the pass flag is high by the message's decision (it rises in the cycle after the lane's input
register holds the word, or after the lane queues the token behind the message, and stays high until
the token is in the output register), so the message is written full, and the first table holds. The buffer is full only when the window takes the lane's
messages more slowly than the port delivers their words for more than 21 cycles' worth of words.
Below 8 bytes, where no full rate is specified, one port alone can fill it over long runs (see
Throughput). Both ports together fill it whenever their messages need more than one decision a
cycle over such a span.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - u_win_bank[0..7]
     - fakeram_256x64
     - 16.72 x 42.0
     - window bank k, address = slot
   * - u_win_meta
     - fakeram7_256x32
     - 8.36 x 42.0
     - decision cycle, source and length of each slot's first copy
   * - u_seg_mem[0..7]
     - fakeram_256x64
     - 16.72 x 42.0
     - ring of session s, address = sequence bits 10:3

Each macro stands behind a wrapper (``sram_256x64``, ``sram_256x32``) with a model written for the
project. On a clock edge with ce = 1 the word at addr is read into rdata, which then holds until the
next access. The wrapper gates the macro's clock with ce through a clock gate of its own, since the
macro's Liberty view charges 1.345 pJ of internal power to every transition of its clock pin, or
2.77 mW a macro at 1.03125 GHz whether it is accessed or not. In scan shift the gate is open. With
we = 1 the word is replaced whole. A read in the same cycle as a write to the same
address returns the old word, and no unit relies on it. The Liberty views are typical only (access
218 ps, setup and hold 50 ps). Every figure of a path to or from a macro is therefore an estimate,
and such paths carry a 10% derate. Pins are on the west edge of each macro on M4, and each input
needs about 50 ps of hold at all corners.


Floorplan
---------

Area
~~~~

The estimate counts scan flops at 0.36 um2 (SDFHx1) and other cells at an average of 0.087 um2. Its
16,500 flops and 43,700 other cells give about 9,800 um2 of cells. The 16 fakeram_256x64 macros (702
um2 each) and the fakeram7_256x32 (351 um2) give 11,590 um2. At the starting utilization of 52%,
counting macros, the estimate needs a core of (9,800 + 11,590) / 0.52 = 41,200 um2, or about 287 x
144 um at 2:1 with the long edges north and south.

The first synthesis has 11,434 um2 of standard cells before the scan swap, and its record puts the
core at about 310 x 155 um (run record First synthesis of the RTL). The floorplan script derives the
outline from the synthesized netlist rather than from the estimate. It counts each flop at the area
of its scan cell, adds the macros and the well taps of each row, divides by the utilization and
makes the die exactly 2:1, with a margin of 2.16 um around the core. The floorplan of the first
placement run gave the outline below. Three 42 um macros stacked in a column take 126 um of the
153.36 um core height. The outline is fixed since the RTL freeze (``DIE_SIZE`` in the Makefile), and
the utilization is measured against that core. The lane buffers and the window change raised the
synthesized cells to 84,665, and release 1.0's layout filled 56% of the core with its cells and
macros. The clock gates of release 1.1 bring the synthesized cells to 84,746.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Item
     - Value
     - Source
   * - die
     - 315.36 x 157.68 um
     - first placement run
   * - core
     - 311.04 x 153.36 um, 2.16 um inside the die
     - first placement run
   * - utilization
     - 52%, macros and taps included
     - flow setting
   * - standard cells
     - 83,308, of which 17,178 registers, at N_FILTER = 32
     - run record First synthesis of the RTL
   * - scan chains
     - 48, of 349 to 360 flops
     - run record First synthesis of the RTL
   * - keep-out
     - 25 x 25 um, centered 20 um inside the west edge midpoint
     - requirement

Placement
~~~~~~~~~

::

              north: host_in_*, host_out_*
   +-------------------------------------------------------------------+
   | cap A  | host_if      | mcast_    | merge_window logic  | bank |   |
   |        | front end A  | reparser  |                     | bank | o |
   | [keep- | group_filter |           +---------------------+ bank | u |
   |  out]  | session_table| replay_   | seg  seg  seg  seg  |(3x3) | t |
   |        | front end B  | reparser  | seg  seg  seg  seg  |      |   |
   | cap B  | tcp_reassembly           |                     |      |   |
   +-------------------------------------------------------------------+
              south: core_clk, scan_clk, resets, scan_*        east: out_*

The units are placed along the data flow, west to east. Each front end (rx_frame, rx_fifo and
hdr_decode of its port) sits beside its capture region. group_filter and session_table sit east of
the two decoders, and host_if under its pins at the north end of the front-end column.
tcp_reassembly and replay_reparser sit west of the rings, whose pins face them, and mcast_reparser
north of replay_reparser. The window's logic fills the strip between the reparsers and the first
window column, north of the rings, and out_stage sits east of the last column beside the east pins.
Against the first drawing, tcp_reassembly leaves the front-end column for the south-west of the
rings, beside the rings' pins and replay_reparser, the units that it exchanges most wires with
(1,496 nets with replay_reparser in release 1.0), and the window's logic moves north of the rings,
where its write queue and decoded data reach the window columns without crossing a ring.

The keep-out is 25 x 25 um, centered 20 um inside the midpoint of the west edge, for the die's
thermal and process monitor. It holds no cells and blocks M1 to M4, and M5 to M7 may cross it. The
PCS A pins enter just north of it and the PCS B pins just south, each clock pin in the middle of its
18 lanes, so that the two ports mirror each other about the west midline. Each port's capture flops
sit in a fenced region beside its pins with their own small clock tree.

The nine window macros stand in three columns of three in the east, pins facing west towards the
window's logic, with a channel of about 9 um on each pin side for hold buffers and the read buses.
The eight rings stand in two rows of four in the south of the middle, pins facing west towards
replay_reparser and tcp_reassembly.

Units are placed by guides, not fences. The floorplan script assigns every cell to a unit by query:
a register by its instance name, and any other cell to the unit of the nearest cell that it drives,
else of one that drives it. Clock, scan and memory wrapper cells stay free. Each unit gets a slot,
which keeps the side named below and is cut to the unit's cell area at a density of 0.80
(``GUIDE_DENSITY``). Global placement first solves the wire length of the whole design, then
spreads each unit's cells evenly over its guide in the order that solution gave them, and goes on
from there with its timing-driven placement. A unit may therefore leave its guide where its wires
pull it. Fences were tried first and cost 40% of wire length (run record Placement along the data
flow).

.. list-table::
   :header-rows: 1
   :widths: 20 36 12 14 18

   * - Guide
     - Units
     - Side kept
     - Cells
     - Box at 0.80 (um)
   * - front_a
     - rx_frame_a, rx_fifo_a, hdr_decode_a
     - west
     - 3,849, 639 um2
     - 10.8-36.1 x 92.3-123.9
   * - front_b
     - rx_frame_b, rx_fifo_b, hdr_decode_b
     - west
     - 3,662, 635 um2
     - 10.8-33.4 x 30.2-65.3
   * - host_if
     - host_if
     - north
     - 6,588, 1,043 um2
     - 10.8-68.0 x 132.6-155.5
   * - group_filter
     - group_filter
     - west
     - 4,236, 671 um2
     - 45.0-69.9 x 66.2-99.9
   * - session_table
     - session_table
     - west
     - 4,871, 739 um2
     - 45.0-71.0 x 30.2-65.9
   * - tcp_reassembly
     - tcp_reassembly
     - east
     - 8,815, 1,401 um2
     - 63.8-126.9 x 2.2-30.0
   * - replay_reparser
     - replay_reparser
     - east
     - 8,999, 1,421 um2
     - 96.2-126.9 x 30.2-88.3
   * - mcast_reparser
     - mcast_reparser
     - east
     - 9,297, 1,633 um2
     - 81.0-118.0 x 100.2-155.5
   * - merge_window
     - merge_window, without its memories
     - east
     - 29,358, 4,249 um2
     - 151.2-230.5 x 88.6-155.5
   * - out_stage
     - out_stage
     - east
     - 4,911, 915 um2
     - 305.7-313.2 x 2.2-155.5

The cell counts are those of the synthesized netlist of this release after the scan swap, before port
buffers, clock trees and repair. Of its 84,763 instances, 84,586 cells are in guides, 72 in the
capture fences and 88 clock, reset and scan cells are free, and 17 are macros. Slots that cannot
hold their unit at the guide density stop the floorplan. A guide only seeds global placement, whose
density target stays 0.62, so the guides need no room for the cells that repair adds. Placing the
units along the flow costs wire in the window's slot logic, which is shortest as a compact block:
the first layout of this placement routed about 11% more wire than release 1.0's free placement.

Spare cells
~~~~~~~~~~~

The block carries spare cells for metal-only changes after tape-out. A stage between placement and
the clock tree (``flow/spares.tcl``) places them by query in clusters of nine cells: two INVx2, two
NAND2x1, one NOR2x1, one AO22x1 and one DFFHQNx1 flop without scan, all RVT, with a TIEHI and a TIELO
cell of their own. The core is cut into 40 um tiles, and every tile whose cells fill at least 30% of
its rows gets a cluster at the cell nearest its cells' centroid. A tile where merge_window and the
two reparsers hold at least half of the registers gets one cluster in each of its four 20 um
quarters instead, so that the clusters are densest over the window's logic and the reparsers. A
place within 10 um of an earlier one is dropped.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Cell
     - In a cluster
     - In the block
     - Inputs
   * - INVx2_ASAP7_75t_R
     - 2
     - 116
     - tied low
   * - NAND2x1_ASAP7_75t_R
     - 2
     - 116
     - tied low
   * - NOR2x1_ASAP7_75t_R
     - 1
     - 58
     - tied high
   * - AO22x1_ASAP7_75t_R
     - 1
     - 58
     - tied low
   * - DFFHQNx1_ASAP7_75t_R
     - 1
     - 58
     - D tied low, CLK on core_clk
   * - TIEHIx1 and TIELOx1
     - 1 each
     - 58 each
     - none

Inputs are tied so that every series stack is off, and outputs are left open. The flops are clocked
by core_clk, because a register with a tied clock is unclocked for the timing checks, so they are
sinks of the core_clk tree. Spare cells are held in place and kept out of repair. The counts are
those of the layout of release 1.1 (58 clusters, 522 cells, 51.6 um2), and change with the
placement.

Release 1.2 uses 23 of them in nine clusters around merge_window (eight AO22, four flops, six
inverters, four NOR2 and one NAND2) for its change of the window, wired in metal and vias on release
1.1's layout. The cells are picked nearest to the nets that they join, and the four flops carry the
next-block registers of the three sources and a copy of bit 1 of the decided source. The run record
Metal-only ECO of release 1.2 gives the gates and their places.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Pins
     - Content
   * - west
     - 38
     - two forwarded clocks, 36 lanes
   * - north
     - 134
     - host stream in and out
   * - east
     - 140
     - merged output
   * - south
     - 103
     - core_clk, scan_clk, three resets, scan_mode, scan_en, 48 scan inputs, 48 scan outputs

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 are left to the top's grid. The block's grid has M1 and M2
rails, M5 and M6 straps, and M7 straps that are the block's supply pins. Macros are strapped on M5
over their M4 supply stripes.

The static drop is limited to 2.5% of the supply on each rail, which is the block's share of the
chip's budget. At the typical corner (0.70 V) used for the analysis this is 17.5 mV on VDD and on
VSS, measured from the M7 pins. At 3 mW each, the 17 macros draw 51 mW (73 mA at 0.70 V), of which
27 mW sits in the window columns in the east and 24 mW in the rings. The cells' power comes from the
activity of the sustained workload run.


Clock trees
-----------

core_clk is one tree with its root near the middle of the die. Its insertion must be at most 350 ps
and its skew at most 80 ps over all core_clk sinks, macros included, which a project script
measures. The memory clock gates are taken off the clock before the tree is built and hung on the
register tree, so that the macros and the flops that they talk to share one tree and need fewer hold
buffers. Each gate is upsized to ICGx4 (SLVT, ``MEMORY_GATE_CELL``) to drive the macro's clock pin,
stands 2 um west of that pin, and is fed from the leaf net near the memory, or from a net one or
two levels above it, whose arrival plus the gate's delay comes closest to the median arrival of the
leaf nets. The rx trees are local to their capture regions and FIFO write sides, with insertion of
at most 350 ps.

At most 35% of cells may be SLVT. Synthesis and repair use SLVT where a path needs it, and after the
ECO a recovery stage (``flow/recover.tcl``) moves cells one threshold up, SLVT to LVT and LVT to
RVT, where setup at SS in both modes keeps at least 10 ps (``RECOVER_SETUP_MARGIN``) or its slack
before the swap, hold gets no worse where it is under the ECO's hold margin, and no slew or
capacitance limit is broken. A swap keeps the cell's footprint and pins, so the routes stay as they
are. Clock network cells, registers, held cells and the cells on port nets keep their threshold.

Port budgets count from the mean clock arrival at the port registers, so the insertion cancels
except for the OCV on it. The north outputs therefore keep their margin with RVT flops.


Scan
----

All flops except those of the reset synchronizers and the spare flops are mux-D scan flops (SDFH, or SDFL for the
falling-edge capture flops). These cells have inverted outputs only. Each stage inverts the shifted
data, and the scan shift simulation allows for it. At most 400 flops are allowed a chain. The block
has 48 chains (SCAN_CHAINS), which leaves room for 19,200 flops. The first synthesis has 17,168 scan
flops, stitched as 349 to 360 a chain (run record First synthesis of the RTL). Chains 0 to 45 are on
the core_clk tree, chain 46 on the rxclk_a tree and chain 47 on the rxclk_b tree.

Chains stay within one clock tree, which gives each rx domain its own chain, and falling-edge flops
lead their chains. No chain ends on the first stage of a synchronizer. Chains are stitched by
location after global placement. In the RTL scan_out is tied to 0 until the chains are stitched.
scan_en reaches the scan flops and clock gates through a buffer tree.


Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - From
     - To
     - Signal
     - Scheme
   * - rxclk_a, rxclk_b
     - core_clk
     - FIFO write pointer, Gray
     - sync_2ff
   * - rxclk_a, rxclk_b
     - core_clk
     - FIFO entries
     - qualified by the synchronized write pointer
   * - core_clk
     - rxclk_a, rxclk_b
     - FIFO read pointer, Gray
     - sync_2ff
   * - rx reset pins
     - core_clk
     - rxa_rst_core_n, rxb_rst_core_n
     - reset_edge_sync
   * - rx reset pins
     - rxclk_a, rxclk_b
     - rxa_rst_rx_n, rxb_rst_rx_n
     - sync_2ff
   * - core reset pin
     - core_clk, rxclk_a, rxclk_b
     - core reset of each domain
     - reset_sync

Crossings are bounded by set_max_delay -ignore_clock_latency with set_false_path -hold, not by clock
groups, so that two bits of a Gray pointer cannot arrive more than one period apart. No
configuration reaches an rx domain.


Sign-off and own checks
-----------------------

The sign-off command runs on the one level, ``moraine_mrg``, in both modes at SS and FF with 5% OCV,
and covers the testbench on RTL and netlists, coverage, mutants, equivalence, crossings, timing,
electrical rules, layout and IR drop. The project's own scripts cover what it does not measure:

* core_clk insertion and skew, and the SLVT share,
* the per-lane table of setup and hold margin and data-to-clock mismatch for all 36 lanes at SS and
  FF, every lane inside +/-50 ps,
* the floorplan and scan rules on the placed design and the flow's settings (utilization, keep-out,
  pin sides, macro orientation, routing layers, chain count and length),
* a scan shift simulation that flushes each chain,
* a short four-state simulation in which no control output is unknown after reset,
* each hand-off Liberty view read back at a top and its port slack held to the block's own within
  2 ps, the block being timed as the view models it, and the slack of the paths that the view leaves
  out held to a quarter of the clock uncertainty of each check (7.5 ps for setup, 2 ps for hold),
  and the LEF's pins, obstructions and supply pins held to the floorplan,
* the further testbenches' runs that watch nets inside the design (the window's request ports, the
  rx reset synchronizers' outputs), which the sign-off's flattened netlist lacks.

The window rules are model-checked as described in the next section. The testbench asserts the
20-cycle latency bound in all runs, reports the largest latency over the frames of the latency run
as the figure that the sign-off holds to the specification's goal, and its sustained workload run measures the throughput and gives
the activity for power.


Model checking
--------------

The window rules are checked in two explicit-state models, written in Murphi and checked with rumur
(model/murphi). Each model runs at the smallest sizes at which requests collide.

merge_protocol checks the rules at message level. Each decision, end-of-frame token, pass flag rise,
drain, gap skip and rx reset is one atomic step, so the model covers the rules but not their timing.
Lines A and B send frames of consecutive messages. A frame passes or fails its check or is lost on
the line, and an rx reset can cut it at any point. A failed frame carries corrupt data and may carry
any sequence, while replay sends correct messages of any sequence. A line's pass flag may rise at
any step of a frame that will pass and falls with its token. The model holds the slot states and tags,
the pass flag commit, the replacement of a pending copy by a known-good copy, second copies in the
upper half and in the spare slot with the wide and alt bits, eviction of a spare, commit and cancel,
the cancel-loss event, the drain, the gap timer and skip, and resync with a tentative head.

window_pipeline checks the pipeline cycle by cycle, one rule firing to a core cycle. It holds the
arbitration with tokens granted during a gap skip, the index stage with its copy of head one cycle
old, the decision stage, the pass flags and their commits, the slot state with its lap, upper half,
alt bit and spare, eviction (also in the cycle of the owner's cancel), the two write registers with
the read bypass at the drain's read address, the bank schedule and the gap skip with its wait and
two-cycle search. A flag rises at any cycle of a frame that will pass, but not while the frame's
token is presented or decided. In both models the spare is half the slot count ahead (128 in the
design).

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Check
     - Model
     - Fails when
   * - drained data is the head sequence
     - both
     - the data delivered for head belongs to another sequence or to a failed frame
   * - no second copy from a failed frame
     - protocol
     - a drain from the upper half or the spare returns a failed frame's data
   * - output in order and once
     - protocol
     - a message or gap record does not follow the last output in sequence, or a message is
       delivered twice
   * - no sequence passed unreported
     - protocol
     - head passes a sequence that was neither delivered nor named by a gap record or a cancel-loss
       event
   * - slots and lap bits inside the window
     - both
     - a slot holds a copy, or a lap bit, that does not belong to the window at head
   * - spares
     - both
     - an owner's spare is occupied, is itself an owner or lies beyond the window, a spare is read
       for a slot that does not own it, or an owner that lives on its spare loses it by eviction
   * - pass flag
     - both
     - a flag commits a frame that fails, stays high over a slot of its line, or is high at its
       token's decision
   * - every arrival has an outcome
     - both
     - a copy meets a slot pending for its own frame or holding another sequence, or a message
       arrives with no head that it can set
   * - long message intact
     - pipeline
     - the upper half of a long copy changes before its drain
   * - no live write behind head
     - pipeline
     - a write whose copy is pending or full lands after head has passed its sequence
   * - gap skip
     - pipeline
     - the skip moves head past a slot that was written while it waited
   * - committed head read at once
     - pipeline
     - the drain read of a head committed by a token (also as a drain read moves head onto it) does
       not follow in the next cycle while out_stage is ready
   * - full head served
     - pipeline
     - any full head is not read by the third consecutive cycle in which out_stage is ready
   * - write queue
     - pipeline
     - a third write would be queued
   * - no deadlock
     - both
     - no move is left before every line has finished and every slot is free

merge_protocol leaves out the HEAD write, the event queue, out_stage backpressure, the counters and
all timing, so an eviction never falls in the step of its owner's cancel there. window_pipeline
leaves out resync and the tentative head, corrupt sequences, the HEAD write, events, counters,
u_win_meta and the path of the gap record, and its replay copies are long. The cancel-loss event of
an eviction in the cycle of the owner's cancel is therefore checked by neither model. Neither model
covers the receive path, the lane buffer, the datagram parsers or reassembly. Both assume that good
copies of one message have one length.

Some cover points cannot be reached at some sizes. A cancel in the cycle of a message decision
needs an rx reset, because a token takes the decision stage, so only the pipeline size with resets
reaches an eviction in the cycle of the owner's cancel and a second copy that takes over in the
cycle in which it is written. No size reaches a drain from the spare that takes a queued write from
its register. A spare is placed only for an owner in the near half against the index stage's head,
which at two slots is that head itself. Head then stays at the owner from two cycles before the
spare's decision, no drain read goes ahead of the spare's write, and the write lands in the next
cycle, before the owner can be read. The three-slot size, whose owner can also lie one ahead of
head, does not reach it either. The compare of the read bypass with the spare's address is
therefore not model-checked: with the bypass compared against the head slot instead, the main
two-slot size and the three-slot size find no error. The protocol model at three slots has no
replay and cannot reach a tentative head that commits after a gap, and those cover points are not
required at that size.

The figures below are from ``make model``, with rumur 2025.02.02 and four threads on a shared,
loaded machine. Times are those of each check. With translation and compilation, the protocol
model took 82 s and the pipeline model 184 s.

.. list-table::
   :header-rows: 1
   :widths: 22 48 12 8 10

   * - Check
     - Size
     - States
     - Time
     - Result
   * - merge_protocol
     - 2 slots, sequences 0 to 3 (corrupt up to 5), frames of 1 or 2, 1 replay message
     - 3,438,103
     - 45 s
     - pass
   * - merge_protocol, 3 slots
     - 3 slots, sequences 0 to 3 (corrupt up to 4), frames of 1 to 3, no replay
     - 1,174,841
     - 15 s
     - pass
   * - window_pipeline
     - 2 slots, sequences 0 to 2, frames of 1 or 2, 1 replay message, no rx reset
     - 8,129,820
     - 98 s
     - pass
   * - window_pipeline, reset
     - 2 slots, sequences 0 and 1, frames of 1 or 2, no replay, 2 rx resets of one cycle or more
     - 1,109,914
     - 13 s
     - pass
   * - window_pipeline, 3 slots
     - 3 slots, sequences 0 to 2, frames of 1 or 2, no replay, no rx reset
     - 1,982,382
     - 28 s
     - pass

Release 1.2's rules (section Pipeline) are a variant of window_pipeline, which ``make eco-model`` runs
from the patched copy of the model. A constant selects the rules of either release. The variant adds
the next-block class, the decision against the lap bit, the pause after head crosses a block and the
rule that a next-block sequence takes no spare, and two checks: a message in the window against head
at its decision is not dropped as beyond, and no spare lies outside the window. It passes every check
at the three sizes above and at a fourth one, two slots with sequences 0 to 4 and no replay, at which
head can cross a block in the cycle before a far-end grant (10,888,135 states in 101 s). With release
1.1's rules the new check fails at the main size, in three cycles (head 0 is drained while replay's
copy of 2 is classed against the copy of head, then dropped although it lies in the window of head
1), and so do the variants without the pause (far size) and with spares for the next block (spare
outside the window). The figures are those of the run record Window pipeline model of release 1.2.

The first versions of the rules failed in nine cases. Each became a rule of this specification and a
testbench case, and ``make counterexamples`` in model/murphi undoes each rule and requires its
counterexample again. Under the bank schedule the two-slot pipeline model no longer reaches cases 6
and 9, and both are found at three slots. H is head.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - Case
     - Counterexample
     - Rule
     - Testbench
   * - 1
     - In resync after a gap at H, replay writes H + 5. A frame on line A then carries H + 261
       and sets a tentative head, and the slot of H + 5 is delivered as H + 261.
     - A tentative head is set only while no slot is occupied (Resync).
     - covered by the outage run
   * - 2
     - In resync at H, a failing frame on line A sets a tentative head at H + 256, and line B
       writes H + 257 as pending. A is cancelled and head returns to H with the slot still
       pending, and B's data is later delivered as H + 1.
     - A cancel of the tentative head's frame frees every slot (Resync).
     - covered by the outage run
   * - 3
     - A short second copy from line A takes over a slot when B's frame fails. A later B frame with
       a bad FCS carries the same sequence and is written over it as a second copy, and its bytes
       are delivered.
     - A slot whose data is in the upper half takes no second copy (Second copies).
     - covered by the fcs_error run
   * - 4
     - Line A's long copy of s is pending, and a failed B frame writes a short copy of s into banks
       4 to 7. A commits, and bytes 32 to 63 of s come from the failed frame.
     - A second copy goes to the upper half only behind a first copy of at most 32 bytes (Second
       copies).
     - covered by the fcs_error run
   * - 5
     - Line A's failing frame holds s and s + 2 long and s + 1 short. B's copies of s and s + 2 are
       dropped, and s + 1 becomes a second copy. The cancel-loss event names s with a count of 2
       and misses s + 2.
     - The event names the range from the lowest to the highest dropped sequence (Cancel loss).
     - covered by the fcs_error run
   * - 6
     - A head that has waited two cycles is read ahead of A's queued second copy of H + 1, whose
       register holds only the upper half, and B's token commits H + 1 in the same cycle. The drain
       of H + 1 then takes the whole slot from that register, and the lower half is wrong.
     - A drain read takes from a write register only the banks that its write covers (Bank
       schedule and write queue).
     - covered by the copies run
   * - 7
     - The gap timer ends in the cycle in which A's copy of H is decided as pending. The skip moves
       head to the next full slot with a gap record for H, and H is later delivered as H + 256.
     - The skip waits for empty stages and is abandoned if head is no longer free (Gap timer and
       skip).
     - covered by the gap run
   * - 8
     - A's first message of a frame is granted as A's synchronized reset is asserted. The cancel
       finds nothing pending, and the message is decided as pending after the reset. No token
       follows, or the next good frame's token commits the orphan slot and the flushed data is
       delivered.
     - A lane in reset is not granted and its items in the index and decision stages are
       discarded (Decisions, Commit and cancel).
     - covered by the resets run
   * - 9
     - A's copy of H is written full under A's pass flag while out_stage is not ready. Writes of
       H + 1 and H + 2 are then decided one a cycle and each lands first, so H is not read in three
       cycles with out_stage ready. With back-to-back writes the wait has no bound.
     - A drain read takes the one queued write of its own slot from the register, and a head that
       has waited two cycles goes ahead of one queued write (Bank schedule and write queue).
     - covered by the stalls run

The rules of the pass flag, the spare slot and the known-good copy gave six further cases. Each
is a constant in its model, and ``make counterexamples`` undoes it and requires the error again. The
testbench cases were each seen to fail on a copy of the RTL without the rule, except where the last
column says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - Case
     - Counterexample
     - Rule
     - Testbench
   * - 10
     - Line B's frame passes and its token commits, but B's flag stays high. B's next frame fails
       its check, and its first message is written committed under the flag. The pipeline model
       reports the flag high at the token's decision.
     - The flag is low from the cycle after the token reaches the lane's output register (Lane
       buffer and pass flag).
     - fcs_error run (a flag left high). A flag high only through the token's decision shows at
       no port and is caught only by the RTL assertion.
   * - 11
     - Line A's short copy of s is pending, and B's failing long copy of s is in the spare. A
       message of s + 128 is written to the spare's slot, and the owner keeps its alt bit, so its
       spare holds another message.
     - An eviction clears the owner's alt bit and second copy and records the owner for the
       cancel-loss event (Second copies).
     - copies run (eviction sweep over every slot)
   * - 12
     - Line A's failing copy of s is pending and B's failing long copy is in the spare. An rx reset
       of A hands the slot to B's copy. A's next frame carries s and passes, and its copy, decided
       under A's flag, replaces B's copy as full. The slot keeps its alt bit, and the drain
       delivers B's corrupt data from the spare.
     - A known-good copy discards any second copy and frees the spare (Second copies).
     - resets run
   * - 13
     - Line A's long copy of s is pending, and B's long copy goes to the spare, clearing the wide
       bit. An rx reset of B discards the spare copy, and a failed B frame then writes a short
       copy of s into banks 4 to 7. A's flag commits s, and bytes 32 to 63 come from the failed
       frame.
     - A second-copy write keeps the slot's wide bit (Second copies).
     - fcs_error and resets runs
   * - 14
     - A failing frame on line A sets a tentative head T. Replay replaces A's pending copy of T as
       full, and T is drained. A's token then cancels, and head returns behind the delivered
       sequence (after core reset, to no head at all).
     - The slot of a tentative head is not replaced, and no slot is drained while a tentative head
       stands (Decisions, Resync). Either rule alone prevents the trace, so the variant undoes both.
     - outage run
   * - 15
     - Found at three slots. A head that has waited two cycles is read ahead of a queued write of
       H + 2, and head moves to H + 1, which B's token commits in the same cycle. In the next cycle
       the write of H + 2 lands first, and H + 1 is read a cycle late.
     - A head that became full in the previous cycle goes ahead of one queued write (Bank schedule
       and write queue). At two slots every write queued at that point is for the head slot
       itself.
     - none: no run tells a read one cycle late apart, since the flag commits a passed frame
       before its token

The models also settled rules that the first versions left open. They are part of the Window
section:

* an rx reset cancels like a failed frame, with the cancel-loss event,
* a resync that followed a gap ends when head moves by a drain or a gap skip,
* the record of a drop beyond the window is cleared at every head move and on entering resync,
* every source is decided against a tentative head,
* a decided write enters the write registers at the end of its cycle,
* no drain is made while a gap skip moves head,
* tokens take a grant like messages,
* a short copy in the lower half writes nothing into the upper half.


Known limitations
-----------------

* A second copy that meets a slot which already holds a second copy, a long copy for a slot in the
  far half of the window, and a long copy whose spare slot is in use are dropped. If the first
  frame is then cancelled, the message is missing although the other line delivered it. The cancel-loss event names the range so that replay can recover it before the gap
  timer ends, and a gap record follows if it does not. A spare evicted by a line 128 sequences ahead
  is named by the cancel-loss event of its owner's line.
* Full line rate on both ports is specified for messages of 8 bytes and more. When the lines are
  close, 7-byte messages leave almost no bank cycles for replay (0.95 a cycle used), and 6-byte
  messages need more than one a cycle (1.07). Below 4 bytes the decisions alone exceed one a cycle.
  The ports then back up into the rx FIFOs and frames can be lost.
* Two copies of a long run of 1-byte messages on both ports at once need two decisions a cycle. The
  lane buffers fill, the ports back up into the rx FIFOs and frames are lost, so no latency bound
  can hold for them. A lost frame is counted in rx_X_errors, and the messages of each pair of
  frames reach the output from one line whole or not at all. They are recovered by replay or
  reported by gap records.
* A frame holds its messages pending until its result is known, and the window holds 256 sequences.
  A frame of more than 256 messages (1-byte messages fill a 1518-byte frame with 484) therefore
  keeps only the first 256 from head on. Its later messages are dropped as beyond the window, because
  head cannot move past the frame's pending slots before its result is known, and are recovered by
  replay, or reported by a gap record once later traffic starts the gap timer. The first message
  of such a frame still meets the latency bound.
* A message that sets a tentative head is written pending even while its lane's pass flag is high,
  and is committed by the flag in the next cycle, so that the gap record goes first.
* Mutant 26 of the sign-off's draw (hdr_decode_b's output register waiting for the ready of its
  previous word's consumer) survives. A change of consumer never meets a consumer that is not ready,
  since a frame needs the register at its second payload word, at least 25 cycles after the
  previous frame's last word, while tc_ready is low for at most 6 cycles after a segment and
  mc_ready for at most 3. Within one multicast frame the mutant takes a word one cycle late while
  lane buffer B is full. At the end of a frame that carries padding after its IP packet, this
  delays lane B's pass flag by a cycle, so that the frame's messages leave a cycle later and a few
  of line A's copies are kept as second copies instead of counted as duplicates. The difference
  arises only with lane buffer B full, where no latency bound holds, and the split between second
  copies and duplicates follows cycle timing that this specification does not fix, so no stated
  property tells the mutant apart. Frame loss was the same in every trial of three sweeps of
  one-byte overload (4,248 trials).
* A frame that fails its check after setting a tentative head in resync frees all slots, including
  copies that the other line wrote meanwhile.
* A replay message dropped as beyond the window is not read again. The host must restart the session
  to recover it.
* Release 2.0's replay wait lasts at most 15 of a message's turns, and ends in the cycle after the
  token's decision. A far-end replay message is still decided before head moves, and dropped as
  beyond, when the lane's token comes later than that, when the drain of head is delayed past that
  cycle (a queued write, out_ready low), or when the frame holds head and the next slot pending, so
  that head must move twice.
* Sequences are not expected to come within 512 of 2^64. There the window's next block wraps to 0,
  and a sequence can be below the copy of head and in its window or next block at once.
* Release 1.1 only: a message at the far end of the window can be dropped as beyond right after a
  drain, because the index stage compares against a head one cycle old. Release 1.2 decides it
  against head at its decision (Pipeline).
* A frame whose rx clock stops before the Terminate column is written to the FIFO is aborted and
  counted as an error, although all its bytes were on the pins.
* LATENCY_MAX counts modulo 2^23 cycles (8.1 ms).
