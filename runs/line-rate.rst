Full line rate with 8- and 9-byte messages
==========================================

The specification sustains full line rate on both ports for messages of 8 bytes and more. A
scratch bench run at 8 bytes, with line B about 13 ns behind line A, lost frames, and the new
bench run ``+test=line_rate`` (three phases of six 1518-byte frames a line: 8-byte messages with
the lines 11 ns apart, 9-byte messages 12 ns apart, 8-byte messages 520 ns apart) fails on the
window of commit ``e499605``::

    line rate, 8-byte messages, 145 a frame, line B 10.88 ns behind: 12 frames offered, 12 taken, 2 failed their check
    line rate, 9-byte messages, 132 a frame, line B 12.16 ns behind: 12 frames offered, 12 taken, 2 failed their check
    line rate, 8-byte messages, 145 a frame, line B 520.32 ns behind: 12 frames offered, 12 taken, 4 failed their check

Cause
-----

Frames commit whole, so each frame's 145 slots become full at once and drain while the next
frame's messages, and with the lines close their second copies, are written. Drain reads went
ahead of a queued write whenever one write register was free. Each drain read that met a new write
filled both registers, which stopped the grants for a cycle. A lane then lost a grant to the queue
and another to the other lane, more than the two cycles that the rx FIFOs allow, so both FIFOs
overflowed and cut frames. The old ``rx_lost_frames`` figure counted only frames that the front end
never took, and read 0 here, since a cut frame is taken and fails its check. It now also counts
frames that fail their check in the runs whose frames are all good.

Fix
---

Queued writes now go first. A drain read goes ahead of one queued write for a head that has just
become full, for the one queued write of its own slot (taken from the register and discarded), or
after two cycles of waiting (commit ``d632b7d``, DR-30). A review of the change on a unit bench of
the window found two faults in its first version, both mended before it landed:

* after a drain read that went first, the write granted in that cycle kept both registers in use
  for a second cycle, so a lane could still go three cycles without a grant. Grants now stop only
  while both registers are in use and the decision stage holds a message.
* a slot that a token commits in the cycle in which a drain read moves head onto it was not taken
  as just full and was read two cycles late, against the 20-cycle latency budget. The state now
  comes from that slot itself.

========================================== ============ ============= ============
figure                                     ``e499605``  first version ``d632b7d``
========================================== ============ ============= ============
line_rate frames failed, three phases      8 of 72      0 of 72       0 of 72
longest lane wait for a grant (unit bench) not run      3 cycles      2 cycles
late head reads after a token (unit bench) not run      1             0
workload ``rx_lost_frames``                0            0             0
workload ``drain_words_per_kcycle``        1000         1000          1000
largest latency over the runs              18 cycles    18 cycles     18 cycles
========================================== ============ ============= ============

The thirteen bench runs pass in Verilator on ``d632b7d``. The window pipeline model passes at both
of its sizes with the new schedule. At its size it reaches no bank wait beyond two cycles even
without the two-cycle rule, so it checks the three-cycle bound but cannot show that the rule is
needed. The unit bench of the review is not part of the project.
