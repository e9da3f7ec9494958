Moraine-MRG interface specification
===================================

This document gives what is seen at each port and register of ``moraine_mrg``, with the rules that
decide each output. The window and reassembly rules that decide which message is delivered are given
in the specification, sections Window and TCP reassembly and replay.

Byte k of a word is bits 8k + 7 to 8k. Byte 0 is first on the wire, at the lowest address and of the
lowest sequence. Multi-byte fields inside frames and datagrams are big-endian. Fields of host words
are given by bit position.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 18 40

   * - Port
     - Dir.
     - Width
     - Clock
     - Use
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.03125 GHz; release 2.0 also at 1.171875 GHz
   * - rxclk_a, rxclk_b
     - in
     - 1
     -
     - forwarded PCS clocks, 781.25 MHz
   * - scan_clk
     - in
     - 1
     -
     - shift clock, 100 MHz
   * - core_rst_n, rxa_rst_n, rxb_rst_n
     - in
     - 1
     - asynchronous
     - active-low resets of the core and rx domains
   * - scan_mode, scan_en
     - in
     - 1
     -
     - 0 in functional mode, 1 during shift
   * - scan_in
     - in
     - 48
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 48
     - scan_clk
     - chain outputs (0 in the RTL, whose chains are not stitched)
   * - rxa_lane, rxb_lane
     - in
     - 18
     - rxclk_a, rxclk_b, both edges
     - PCS receive lanes
   * - host_in_valid, host_in_last
     - in
     - 1
     - core_clk
     - host request stream
   * - host_in_data
     - in
     - 64
     - core_clk
     - host request stream
   * - host_in_ready
     - out
     - 1
     - core_clk
     - host request stream
   * - host_out_valid, host_out_last
     - out
     - 1
     - core_clk
     - replies and events
   * - host_out_data
     - out
     - 64
     - core_clk
     - replies and events
   * - host_out_ready
     - in
     - 1
     - core_clk
     - replies and events
   * - out_valid, out_first, out_last, out_gap
     - out
     - 1
     - core_clk
     - merged output
   * - out_data
     - out
     - 64
     - core_clk
     - merged output
   * - out_len
     - out
     - 7
     - core_clk
     - merged output
   * - out_seq
     - out
     - 64
     - core_clk
     - merged output
   * - out_ready
     - in
     - 1
     - core_clk
     - merged output

Each output is driven by a flop, and no path runs from an input to an output without a flop. On both
streams a word is transferred in a cycle in which valid and ready are both high. valid does not
depend on ready, and a source holds all fields while valid is high and ready is low.


Receive lanes
-------------

Each port delivers one 36-bit column per rxclk period, {ctrl[3:0], data[31:0]}. Byte k of the column
is data[8k + 7:8k], and ctrl[k] marks it as a control character. A column starts at a rising edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Lanes
     - Rising edge
     - Falling edge
   * - lane[13:0]
     - data[13:0]
     - data[31:18]
   * - lane[17:14]
     - data[17:14]
     - ctrl[3:0]

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Control character
     - Code
     - Use
   * - Idle
     - 0x07
     - between frames
   * - Start
     - 0xFB
     - first byte of a frame, byte 0 only
   * - Terminate
     - 0xFD
     - the byte after the last FCS byte
   * - Error
     - 0xFE
     - marks a faulty byte

A frame on the lanes is a column {0xFB, 0x55, 0x55, 0x55} with ctrl = 0001, a column {0x55, 0x55,
0x55, 0xD5} with ctrl = 0000, then the frame bytes from the destination MAC address in byte 0 to the
last FCS byte. The Terminate character takes the next byte position, which is byte 0 of the next
column when the FCS ends a column, and the rest of that column is Idle. Idle columns fill the gap
between frames, which is at least 12 bytes including the Terminate.

Frame check
~~~~~~~~~~~

A frame begins at a Start character and ends at its Terminate or at the first fault that ends it.
Columns outside a frame are ignored. The frame length counts the bytes from the destination MAC
address to the end of the FCS. A frame is taken through its frame check when it has been found good
or bad. It is bad when any of these holds:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Fault
     - Condition
   * - FCS
     - the CRC-32 of IEEE 802.3 over the frame does not match its FCS
   * - preamble
     - the column after the Start column is not the preamble column given above
   * - runt
     - frame shorter than 64 bytes
   * - giant
     - frame longer than 1522 bytes. A frame that fills 381 data columns (1524 bytes) without a
       Terminate ends there.
   * - control
     - a control character other than the Terminate inside the frame, the Error character included
   * - overflow
     - a column of the frame was lost because the receive FIFO was full
   * - Start
     - a Start character inside the frame (the frame ends, and the new Start begins the next frame)
   * - stall
     - no column for more than 4 consecutive core_clk cycles after the Start (the frame ends)

A frame ends at once on a preamble fault, an Error or unexpected control character, an overflow, a
new Start or its 381st full data column. After a frame ends on a fault, its remaining columns up to the next Start
are ignored, and so are the bytes after a Terminate. A frame whose only fault is its FCS counts in
rx_X_bad_fcs. A frame with any other fault, runts and giants included, counts in rx_X_errors only. A
frame that ends before its first data column is counted by its fault and forwards nothing. The FCS
is removed before the header decode. A frame whose Start column was itself lost to a full FIFO is
not seen and is not counted.

The column that holds the Terminate character enters the receive FIFO at the next rising edge of the
rx clock. If the rx clock stops before that edge, the frame ends by the stall rule and counts in
rx_X_errors, although all its bytes were on the pins.


Header decode and matching
--------------------------

A frame that passes its check is forwarded when its headers are accepted and it matches a table.
Otherwise it is dropped and counted in rx_X_other. Offsets are given without a VLAN tag, and a tag
adds 4 to all later offsets. IPv4 addresses are taken with their first byte on the wire in bits
31:24, and ports and the TCP sequence as big-endian numbers, which is also how the FILTER and
SESSION registers hold them.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Field
     - Offset
     - Rule
   * - destination, source MAC
     - 0, 6
     - any
   * - EtherType
     - 12
     - 0x0800, or 0x8100 followed by a 2-byte tag (ignored) and the EtherType 0x0800. A second
       tag is not accepted.
   * - IPv4 version, IHL
     - 14
     - 4 and 5 (no options)
   * - IPv4 total length
     - 16
     - must fit within the frame, and bytes after it (padding) are ignored. A frame that matches
       and whose total length runs past its end is forwarded and then withdrawn at its end.
   * - IPv4 flags, fragment offset
     - 20
     - MF = 0 and offset = 0. The reserved bit is ignored, and DF may be set.
   * - IPv4 protocol
     - 23
     - 17 (UDP) or 6 (TCP)
   * - IPv4 header checksum
     - 24
     - must be correct
   * - IPv4 source, destination
     - 26, 30
     - used for matching
   * - UDP destination port
     - 36
     - used for matching
   * - UDP length
     - 38
     - more than 8 and at most the IPv4 total length - 20. The payload is the UDP length - 8
       bytes. The UDP checksum is ignored.
   * - TCP source, destination port
     - 34, 36
     - used for matching
   * - TCP sequence number
     - 38
     - sequence of the first payload byte
   * - TCP data offset, flags
     - 46, 47
     - offset 5 to 15, header within the IPv4 total length, SYN = 0 and RST = 0. Options are
       skipped.
   * - TCP payload
     - 34 + 4 x offset
     - IPv4 total length - 20 - 4 x offset bytes, at least 1

Matching is done once per frame, when its header is decoded, with the table contents of that cycle.
In both tables the lowest-numbered matching entry wins.

* A UDP frame of port P (A = 0, B = 1) matches FILTER[i] when enable = 1, line = P, group = the IPv4
  destination and udp_port = the UDP destination port. Its payload goes to the multicast datagram
  parser of port P.
* A TCP frame of port P matches session s when enable = 1, line = P, server_ip = the IPv4 source,
  client_ip = the IPv4 destination, server_port = the TCP source port and client_port = the TCP
  destination port. Its payload goes to the reassembly of session s.
* While CONTROL bit P is 0, frames of port P match nothing and count in rx_X_other. While CONTROL
  bit 2 is 0, no TCP frame of either port matches a session.


Datagrams
---------

Both the multicast payloads and the replay byte streams carry datagrams:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Offset
     - Size
     - Field
   * - 0
     - 10
     - session name, compared with SESSION_NAME (byte 0 with name byte 0)
   * - 10
     - 8
     - first sequence
   * - 18
     - 2
     - message count. 0 (heartbeat) and 0xFFFF (end of session) carry no messages.
   * - 20
     - 2 + L
     - each message: its length L (1 to 64), then L bytes

Message i of a datagram (from 0) has sequence first + i, modulo 2^64.

A UDP payload carries one datagram. Bytes after the last message are ignored. A datagram is
malformed when its payload ends inside the header, its name differs from SESSION_NAME, a message
length is 0 or above 64, or the payload ends inside a message or before count messages. A name
mismatch drops the whole datagram. Any other fault drops the rest of the datagram, and the messages
before it stand. Messages are sent to the window before the frame check result, and a failed frame
withdraws them. The datagram counters count in the same way whatever the frame's check result. A
payload of fewer than 20 bytes counts as malformed only, and a complete header counts as a datagram
even when its name does not match, which also counts as malformed.

A replay session's byte stream carries datagrams back to back from the sequence written into its
EXPECTED register. A name mismatch or a message length of 0 or above 64 stops the session with a
replay error event, sets its error flag, and the session parses nothing until EXPECTED is written
again. Which segment bytes enter the stream is given in the specification, section TCP reassembly
and replay.


Merged output
-------------

Each message of L bytes leaves as ceil(L / 8) words, and a gap record as one word. The words of a
message leave in consecutive cycles while out_ready is high, and the next item can follow in the
next cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Signal
     - Message word w
     - Gap record
   * - out_data
     - message bytes 8w to 8w + 7, byte 8w + k in bits 8k + 7 to 8k, unused bytes 0
     - number of missing sequences
   * - out_first
     - 1 on word 0
     - 1
   * - out_last
     - 1 on the last word
     - 1
   * - out_seq
     - message sequence on word 0, 0 on other words
     - first missing sequence
   * - out_len
     - L on word 0, 0 on other words
     - 0
   * - out_gap
     - 0
     - 1

Items leave in sequence order without overlap. A message of sequence s is followed by an item that
starts at s + 1, and a gap record of first missing sequence s and count n by an item that starts at
s + n. After core reset the first message leaves with no record before it. A write of HEAD restarts
the order at the written sequence. out_valid is low while core reset is asserted and until the first
item.


Host stream
-----------

A packet is the words up to and including the word with last = 1. Each request is one packet, and
requests are executed in order, one at a time. host_in_ready is low from a request's last word until
its reply's last word has left, so a request's reply leaves before the next request is taken.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Packet
     - Words
     - Content
   * - READ request
     - 1
     - [63:56] 0x01, [55:48] tag, [47:16] ignored, [15:0] register address
   * - WRITE request
     - 2
     - word 0 as READ with opcode 0x02, word 1 data
   * - READ reply
     - 2
     - word 0: [63:56] 0x81, [55:48] tag, [47:32] status, [31:16] 0, [15:0] address. Word 1 data,
       which is 0 when the status is not 0.
   * - WRITE reply
     - 1
     - as the READ reply word 0, with 0x82
   * - error reply
     - 1
     - as the READ reply word 0, with 0x80
   * - event
     - 2
     - word 0: [63:56] type, [55:32] 0, [31:0] info. Word 1 sequence.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0
     - done. A write to a read-only register is ignored and also answered with 0.
   * - 1
     - unknown address. A read returns data 0, and a write is ignored.
   * - 2
     - unknown opcode, answered with an error reply, the packet discarded
   * - 3
     - bad length (READ of more than 1 word, WRITE of other than 2), answered with an error reply,
       the request not executed

An unknown opcode is reported ahead of a bad length. The error reply carries the request's tag and
address.

.. list-table::
   :header-rows: 1
   :widths: 10 20 40 30

   * - Type
     - Event
     - info
     - Sequence
   * - 0xE1
     - gap timeout
     - number of missing sequences, saturated at 0xFFFF_FFFF
     - first missing sequence
   * - 0xE2
     - cancel loss
     - highest - lowest + 1 of the sequences whose copies were dropped against the cancelled frame
     - lowest such sequence
   * - 0xE3
     - replay drop
     - session in [31:29], 0 elsewhere
     - TCP sequence of the first dropped byte, in [31:0]
   * - 0xE4
     - replay error
     - session in [2:0], 0 elsewhere
     - TCP sequence of the unit that failed (its header or its length field), in [31:0]

A cancel-loss event is sent when a frame is cancelled after copies of the other line were dropped
against its pending slots, and names every sequence that the cancel lost in this way. Its range can
include sequences that were delivered. The window raises its events one a cycle, in the order gap,
cancel loss of line A, cancel loss of line B.

The event queue holds 4 events besides the packet being sent on host_out_*. An event raised while the queue holds 4 is lost and counted in
event_lost, even when an event leaves the queue in that cycle. Events raised in the same cycle enter
the queue in the order window, reassembly, replay. Replies and events are sent as whole packets, not
interleaved, and a reply goes ahead of waiting events.


Register map
------------

Addresses are word indices. Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 40 16

   * - Address
     - Name
     - Access
     - Content
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x4D52_4700_0000_0000 with N_FILTER in [7:0]
     -
   * - 0x001
     - CONTROL
     - RW
     - [0] port A enable, [1] port B enable, [2] replay enable
     - 0x7
   * - 0x002
     - GAP_TIMEOUT
     - RW
     - [31:0] gap timeout in core_clk cycles, 0 counts as 1
     - 4096
   * - 0x003
     - HEAD
     - RW
     - read: head in use, a tentative head included. Write: set head, free all slots, end
       resync.
     - 0
   * - 0x004
     - SESSION_NAME_LO
     - RW
     - name bytes 0 to 7, byte 0 in [63:56]
     - 0
   * - 0x005
     - SESSION_NAME_HI
     - RW
     - name bytes 8 and 9, byte 8 in [63:56]
     - 0
   * - 0x006
     - STATUS
     - RO
     - [0] resync, [1] port A in reset, [2] port B in reset
     -
   * - 0x007
     - LATENCY_MAX
     - RW
     - read: [22:0] largest window residence in cycles, from a message's decision to its drain
       read, gap records excluded. Write: clear.
     - 0
   * - 0x100 + i
     - FILTER[i]
     - RW
     - [63] enable, [62] line, [47:32] udp_port, [31:0] group. Unknown for i >= N_FILTER.
     - 0
   * - 0x200 + 4s
     - SESSION[s].IP
     - RW
     - [63:32] server_ip, [31:0] client_ip
     - 0
   * - 0x201 + 4s
     - SESSION[s].PORT
     - RW
     - [63] enable, [62] line, [31:16] server_port, [15:0] client_port
     - 0
   * - 0x202 + 4s
     - SESSION[s].EXPECTED
     - RW
     - [31:0] expected TCP sequence. A write restarts the session.
     - 0
   * - 0x203 + 4s
     - SESSION[s].STATUS
     - RO
     - [0] error, [2:1] number of held ranges, [63:32] parse position: TCP sequence of the first
       byte of the next unit to parse (a datagram header or a message's length field), the failed
       unit's after a replay error, the written value after an EXPECTED write.
     - 0
   * - 0x300 + c
     - COUNTER[c]
     - RW
     - [31:0] count, wrapping. Write: clear.
     - 0

A port is in reset for STATUS while its synchronized rx reset is asserted. Addresses not listed are
unknown. A write of SESSION[s].EXPECTED sets the session's expected sequence and the oldest byte it
needs to the value written, clears its held ranges and parse state, so that the next byte is a
datagram header, and clears its error flag.


Counters
--------

Each counter holds 32 bits and wraps. A read returns the count of all events up to and including the
cycle in which the read is executed. A write clears the counter, and an event in the same cycle
counts after the clear.

.. list-table::
   :header-rows: 1
   :widths: 7 24 69

   * - c
     - Name
     - Counts
   * - 0
     - rx_a_frames
     - frames of port A taken through the frame check, good or bad. A frame cut by a reset is not
       counted.
   * - 1
     - rx_a_bad_fcs
     - frames of port A whose only fault is the FCS
   * - 2
     - rx_a_errors
     - frames of port A with any other fault
   * - 3
     - rx_a_other
     - frames of port A that passed the check and were not delivered good: no table hit (a
       disabled port or replay included), a header that breaks a rule above (SYN or RST
       included), an empty UDP or TCP payload, or an IPv4 total length beyond the frame
   * - 4 to 7
     - rx_b_frames, rx_b_bad_fcs, rx_b_errors, rx_b_other
     - the same for port B
   * - 8
     - mcast_datagrams
     - datagrams whose 20-byte header arrived complete, whether the name matched or not and
       whatever the frame's check result
   * - 9
     - mcast_malformed
     - malformed datagrams, once each, whatever the frame's check result
   * - 10
     - msg_accepted
     - messages written into a slot, second copies included
   * - 11
     - msg_duplicate
     - messages dropped as duplicates
   * - 12
     - msg_late
     - messages dropped as late
   * - 13
     - msg_beyond
     - messages dropped as beyond the window, against head at their decision (release 1.2) or
       against the copy of head at their grant (release 1.1)
   * - 14
     - msg_delivered
     - messages whose last word was transferred on the merged output, gap records excluded
   * - 15
     - gap_records
     - gap records issued by the window
   * - 16
     - replay_segments
     - TCP segments of a matched session whose frame passed its check, discarded segments
       excluded
   * - 17
     - replay_dropped
     - segments from which bytes were dropped, each with one replay drop event
   * - 18
     - replay_messages
     - messages taken by the window from the replay parser
   * - 19
     - cancel_loss
     - cancel-loss events (0xE2), one for each cancelled frame that sends one
   * - 20
     - event_lost
     - events lost because the queue was full
   * - 21
     - shadow_promoted
     - messages delivered from a second copy, counted at their drain from the window

For each port, frames = bad_fcs + errors + other + frames delivered good. Each message taken by the
window counts in exactly one of msg_accepted, msg_duplicate, msg_late and msg_beyond, except a
message that the window discards because its port has entered reset. Messages withdrawn from a lane
by a reset before they reach the window are not counted either.


Resets
------

An rx reset pin reaches the port's core-domain logic at the second or third core_clk rising edge after
it falls, and its rx domain at the second or third rising edge of its rxclk. A pulse of any width
resets the core-domain logic, for at least 9 core_clk cycles, and one shorter than an rxclk cycle
can miss the rx domain, whose columns the core-domain logic then discards. The rx domain is released at the
second rxclk rising edge after the pin rises, and the core-domain logic at the third or fourth
core_clk rising edge, before the first column captured after release reaches it. A port is out of
reset when both domains have released it. No port accepts a transfer while the logic behind it is in
reset.

The write side of each receive FIFO is cleared by core_rst_n alone, on rxclk edges only. Each rx
clock must therefore have at least one rising edge while core_rst_n is asserted, and at least two
while its own port's reset pin is asserted, so that its rx domain takes the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Reset alone
     - While asserted
     - After release
   * - rxa_rst_n
     - Port A's FIFO writes no column and discards what it holds. Frame check, header decode and
       multicast lane with its lane buffer are cleared. A frame in progress on port A is dropped and not counted, its messages still in the
       lane, the lane buffer or the window's stages are discarded, all slots pending for port A are
       cancelled as by a failed frame (with a cancel-loss event where one applies), and a TCP segment in progress from port
       A is discarded. STATUS[1] is 1. Port B, replay, the window, the registers, the
       counters and the host stream go on.
     - Columns are ignored up to the next Start. A Start in the first column captured after
       release begins a frame normally.
   * - rxb_rst_n
     - the same for port B, with STATUS[2]
     - as for rxa_rst_n
   * - core_rst_n
     - All core_clk registers, both FIFO read sides and both rx domains are cleared. Registers,
       tables and counters return to their reset values, all slots are free and the window is in
       resync with no head. host_in_ready, host_out_valid and out_valid are low. A host packet in
       progress is discarded.
     - host_in_ready rises at the third core_clk rising edge after core_rst_n rises, so the first
       word can be taken at the fourth. The first word taken is the first word of a packet. out_valid stays low until the first message. HEAD reads 0 until a
       head is set.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - both multicast lanes request one slot in the same cycle
     - round robin picks the first. The other is decided in a later cycle against the state that
       the first left.
   * - a multicast lane and replay request one slot in the same cycle
     - multicast first. The replay message is decided later. It replaces the multicast copy as a
       committed message if the slot is then pending, and is dropped as a duplicate if it is full.
   * - an rx reset of port P after the last word of a passed frame of P has left header decode
     - the frame's messages already decided are committed by the lane's pass flag and are
       delivered. Its messages not yet decided are discarded.
   * - two requests for one slot in consecutive decisions
     - the second sees the state that the first left
   * - an end-of-frame token and a drain on one slot
     - only full slots are drained. A slot committed in cycle t can be drained from t + 1. A
       cancelled slot is not drained, and no token changes a full slot.
   * - a gap timeout and a late or replayed message for the same slot
     - granting stops at the timeout. A message already in the index or decision stage is decided
       first. If it lands in the head slot the timeout is abandoned, and if it lands in a slot that
       would be skipped, head moves only as far as the first occupied slot. A message decided after
       the skip sees the new head, and a skipped sequence is late.
   * - an rx reset and the end-of-frame token of the same port in one cycle
     - the reset wins and the port's pending slots are cancelled
   * - an rx reset asserted while a message of that port is granted or in the window's stages
     - the message is discarded. A copy of the other line decided in the cycle of the cancel sees
       the slot as it was before the cancel.
   * - a message at the far end of the window, granted while head moves by drains or a gap skip
     - release 1.2: a message whose sequence lies in the window against head at its decision is
       decided as in the window, whatever head did in the cycles before, and may be written into a
       slot drained one or two cycles earlier. Release 1.1: a message more than 255 ahead of head
       as it was in the cycle before its grant is dropped as beyond and counted in msg_beyond,
       although it may lie in the window at its decision.
   * - a write of HEAD and a message decided in the same cycle
     - the write wins and frees the slot. Later messages are decided against the new head.
   * - a host write to a FILTER entry, a SESSION entry or CONTROL that a frame is using
     - the frame's lookup uses the entry as it was when the frame's header was decoded. A write
       executed in the cycle of the lookup takes effect from the next frame's lookup.
   * - a write of SESSION_NAME while a datagram is parsed
     - the name is compared with the register value of the cycle of the comparison
   * - a write of SESSION[s].EXPECTED while a segment of session s is in progress
     - the segment is discarded. A replay message already presented to the window is still
       delivered, and parsing restarts at the value written. A segment is in progress from the
       cycle its first payload word reaches reassembly until its end is applied. A segment whose
       first payload word arrives later is applied against the written value.
   * - segments of one session from both ports
     - applied in the order their frame checks complete, port A first in the same cycle
   * - a write of GAP_TIMEOUT while the gap timer runs
     - the new value applies from the next cycle, and a timer already at or past it ends at once
   * - a counter or LATENCY_MAX read while it counts
     - the value includes all events up to and including the cycle of the read
   * - a counter or LATENCY_MAX write and an event in the same cycle
     - the event counts after the clear
   * - a host write and a read of one register
     - executed in the order received. The read returns the written value unless the block has
       changed the register since (HEAD, counters, LATENCY_MAX, SESSION[s].EXPECTED,
       SESSION[s].STATUS).
   * - a reply and an event on host_out
     - whole packets, the reply first when both are waiting
   * - several events in one cycle
     - queued in the order window, reassembly, replay. Those that find the queue full are lost.
