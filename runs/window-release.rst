Early release of frames, lane buffers and spare slots
=====================================================

The RTL was frozen at ``d632b7d``. Three targets of the specification were still missed or untested
on it, and the changes of ``9625c64`` were made for them (specification, sections Lane buffer and
pass flag, Second copies and Latency; review rows DR-31 to DR-44).

Misses on the frozen RTL
------------------------

New bench cases (``811397f``) were first run on the RTL of ``d632b7d``. The latency run read::

    latency: 10 1-byte messages, line A alone: 8 of 8 frames over 20 cycles, largest 22
    latency: 20 1-byte messages, line A alone: 8 of 8 frames over 20 cycles, largest 27
    latency: 10 3-byte messages, line A alone: 1 of 8 frames over 20 cycles, largest 21
    latency: 20 1-byte messages, both lines, ...: 8 of 8 frames over 20 cycles, largest 37
    latency: 484 1-byte messages, line A alone: 4 of 4 frames not out within 250 cycles

and the fcs_error run lost every 32- to 64-byte message that line B delivered while line A's frame
failed its check::

    output: gap record at 20600 for 5 messages that line B delivered intact

A probe of the lane showed the cause of the first. The lane spent two cycles on each word in which a
message ended before its last byte, so with 1- to 3-byte messages it fell behind the port, the words
backed up into the rx FIFO (ten cycles for twenty 1-byte messages), and the frame's end-of-frame
token then waited behind every queued message.

Fix
---

* Each lane takes its words through a lane buffer of 16 words, and the lane takes the length field
  behind a message in the same pass.
* Each lane sends a pass flag once its frame's last word has left hdr_decode and passed. The window
  commits the frame's pending slots while the flag is high, so the head no longer waits for the
  token.
* A long second copy goes whole to the spare slot 128 sequences ahead, and a copy known to be good
  replaces a pending copy of the other line.

The change was read as text before its RTL by a reader who had no part in it. Its ten findings are
DR-34 to DR-41. DR-42 was found by the fcs_error run on the first RTL, and DR-43 and DR-44 by the
protocol model once it held the new rules.

================================================ ============== ==============
figure                                           ``d632b7d``    ``811397f``
================================================ ============== ==============
bench latency_max_cycles, every frame            37             16
frames of 10 or 20 1-byte messages over 20       48 of 48       0 of 48
long copies of line B lost behind a failed A     all            0
line-rate frames lost through a jump and a skip  not run        0
bench runs passing                               10 of 12       12 of 12
bench wall time, twelve runs (Verilator)         14.1 s         24.7 s
synthesis cells / registers                      77,419/16,539  83,987/18,131
================================================ ============== ==============

The bench figures come from Verilator runs of the twelve runs on each RTL with the new bench. The
cell counts come from the flow's synthesis of each RTL.

Layout
------

A scratch flow of a first draft of the new RTL (before the review's fixes) on the fixed outline
was read at placement. The worst setup path at
SS was +26.4 ps in tcp_reassembly, unchanged logic. The worst path of the new logic ran from a lane
buffer's read pointer through the buffer's output and the lane's parse to ``clear_next`` at +28.1 ps.
No path of the window's new decision logic was among the worst.

Two faults of the flow showed on that layout and were fixed before the final build:

* The lanes were matched to stop 15 ps short of their clock's insertion, which left the shift mode's
  hold from the lane pins at +1.4 ps after the ECO. The lanes now stop 5 ps short
  (``LANE_TOLERANCE``), and the same hold read +18.7 ps, with every lane's mismatch within -17 ps.
* Each memory's clock buffer was fed from the parent of its nearest leaf net. A leaf that hangs from
  a shallow level of the tree has a parent far earlier than its registers, and the core_clk skew,
  set by two memories, rose to 92.2 ps at SS against the limit of 80 ps. The buffer is now fed from
  one of the four nearest leaf nets or their parents, whichever brings the memory closest to the
  median leaf arrival, with the buffer's delay measured in place. The skew after the tree fell to
  20.0 ps (memories between 250.4 and 260.9 ps, registers 243.9 to 263.9 ps).

The scratch flow used the ECO stage's register names, not those of synthesis. A third fault showed
on the layout of the final RTL with the names from synthesis: the setup repair at placement moved an
AO32 onto the port net of host_in_data[57], and the sign-off's electrical check found a port without
its buffer. The nets between the ports and their buffers are now held (``db78be9``). The release
layout of ``f3a9066`` then passed the whole sign-off, with setup +28.7 ps, hold +8.8 ps and a
core_clk skew of 22.8 ps (``runs/release-1.0.rst``).
