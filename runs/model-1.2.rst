Window pipeline model of release 1.2
====================================

Release 1.2 changes the index and decision stages of the window (specification, section Pipeline).
A sequence beyond the window against the index stage's copy of head is in the next block when its
bits 63:8 are one more than the copy's and its bits 7:0 are not below the copy's. At the decision it
is written as in the window when its bit 8 matches the slot's lap bit, and dropped as beyond
otherwise. No request is granted in the cycle after head's bit 8 changed, and a next-block sequence
never takes the spare slot. The window pipeline model takes these rules from
``eco/window_pipeline.patch``, which ``make eco-sources`` applies to the copy of the model in the
release's build folder.

Model
-----

The window of SLOTS sequences stands for the 256 of the design, so a block is SLOTS sequences and
the lap bit stands for bit 8. The constant ``FAR_END_AT_DECISION`` selects the rules: true gives
release 1.2, and false gives the classes and grants of release 1.1. With it true,
``PAUSE_AFTER_CROSSING`` and ``NEXT_BLOCK_NO_SPARE`` each undo one part of the change when set false.

* The index stage classes a sequence as late, inside, next block or beyond against its copy of
  head, which is one cycle old.
* A next-block message is decided as inside when the slot's lap bit at the start of the decision
  cycle matches its sequence, and as beyond otherwise.
* The arbiter grants nothing, tokens included, while head and its copy lie in different blocks.
* The near-half flag of a next-block sequence is taken from the slot offsets, because the RTL
  compares bits 7:0 only, and such a sequence is not written to a spare. Every other sequence keeps
  the flag of release 1.1.

The drain read, the write registers and the bank schedule are unchanged. A slot written one or two
cycles after its drain has had its read, and the new write is queued like any other, so the checks
of drained data and of live writes behind head cover it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check or cover point
     - Fails when, or reached when
   * - far end dropped as beyond
     - a message is dropped as beyond by its class although its sequence lies in the window against
       head at its decision (a drop at a spare whose owner lives on it is not counted)
   * - spare outside the window
     - an owner's spare lies beyond the window at head, as in the protocol model
   * - cover: next-block message dropped as beyond
     - a next-block message fails the lap bit at its decision
   * - cover: far end written into a slot drained one or two cycles before
     - a next-block message is written as a first copy into a slot that a drain freed in the
       decision's cycle before or the one before that
   * - cover: grant held after head crossed a block
     - the pause holds back a waiting request

The cover point of the drained slot needs two ghost bits, one in the decision stage and one for a gap
skip in the previous cycle, since a skip also moves head past a slot. Both stay constant with the
switch off.

Sizes
-----

A drain and a far-end grant meet at the main size already. With two slots and sequences 0 to 2, a
message of H + 2 (H + SLOTS) can be granted in the cycle in which H is drained, against a copy of head
that still reads H. A probe with further cover points, not kept in the model, reached at this size
writes into slots drained one cycle and two cycles before the decision, at head + 1 and at head.
H + SLOTS + 1 after two drains needs a fourth sequence.

The pause matters only when head crosses a block in the cycle before a far-end grant and the message
lies two blocks beyond the copy. At two slots that is a copy at 1, head at 2 and then 3, and a
message of 4, so the far size has sequences 0 to 4, with frames of 1 or 2 and no rx reset. It leaves
out replay to stay within the time limit. The probe reached H + SLOTS + 1 there too.

The three sizes of the model's own Makefile keep their cover deletions. At the reset and three-slot
sizes no sequence reaches the next block (NSEQ is at most SLOTS), so the two next-block cover points
are removed there.

Runs
----

Each run is ``check.sh`` in the patched copy of model/murphi, with rumur 2025.02.02 and four threads
on a shared machine at a load average of 7 to 9. Times are those of each check. The four sizes of
release 1.2 took 246 s together with translation and compilation, within the model's 300 s. With
the switch off and the new check removed, the three existing sizes give exactly the states of release
1.1's model in the Murphi models' notes (section Sizes and results). A counterexample search stops at
the first error that any thread finds, so its states differ from run to run.

.. list-table::
   :header-rows: 1
   :widths: 24 22 24 12 6 12

   * - Run
     - Rules
     - Size
     - States
     - Time
     - Result
   * - window_pipeline
     - release 1.2
     - 2 slots, sequences 0 to 2, frames of 1 or 2, 1 replay message, no rx reset
     - 7,647,124
     - 68 s
     - pass
   * - window_pipeline_reset
     - release 1.2
     - 2 slots, sequences 0 and 1, no replay, 2 rx resets
     - 1,112,697
     - 10 s
     - pass
   * - window_pipeline_3slots
     - release 1.2
     - 3 slots, sequences 0 to 2, no replay, no rx reset
     - 1,991,947
     - 19 s
     - pass
   * - window_pipeline_far
     - release 1.2
     - 2 slots, sequences 0 to 4, frames of 1 or 2, no replay, no rx reset
     - 10,888,135
     - 101 s
     - pass
   * - release_1_1
     - release 1.1, no far-end check
     - main
     - 8,129,820
     - 77 s
     - pass
   * - release_1_1_reset
     - release 1.1, no far-end check
     - reset
     - 1,109,914
     - 9 s
     - pass
   * - release_1_1_3slots
     - release 1.1, no far-end check
     - three slots
     - 1,982,382
     - 19 s
     - pass
   * - release_1_1_far_end
     - release 1.1
     - main
     - 24,989
     - 0 s
     - far end dropped as beyond
   * - release_1_1_far_end_far
     - release 1.1
     - far
     - 36,142
     - 0 s
     - far end dropped as beyond
   * - no_pause_after_crossing
     - release 1.2 without the pause
     - far
     - 6,238,310
     - 37 s
     - far end dropped as beyond
   * - next_block_spare
     - release 1.2 with spares for the next block
     - main
     - 2,648,987
     - 12 s
     - spare outside the window
   * - the eight rule changes of the model
     - release 1.2, each rule undone
     - as in the model's Makefile
     - 10,380 to 2,857,118
     - 0 to 21 s
     - each gives its expected error

Counterexample of release 1.1
-----------------------------

Run release_1_1_far_end, at the main size, with the fields that the model printed for each clock
rule (the changed ones), one cycle a line. Lines 0 and 1 are A and B::

    cycle 1  out_ready: false  decision_stage.line:1 decision_stage.seq:0 decision_stage.class:INSIDE
    cycle 2  out_ready: false  slot[0].state:FULL slot[0].seq:0 queued:1 decision_stage.line:0
    cycle 3  out_ready: true   slot[0].state:FREE slot[0].lap:1 head:1 queued:0
                               decision_stage.replay:true decision_stage.seq:2 decision_stage.class:BEYOND
    cycle 4  out_ready: false  Assertion failed: far end dropped as beyond

Line B's long copy of 0 is granted in cycle 1 while B's flag is high and is written full in cycle 2,
when line A's failing copy of 0 is granted. In cycle 3 head has just become full and the queued
write is its own, so the drain read takes it from the register and head moves to 1. Replay's copy of
2 is granted in that cycle against the copy of head, which still reads 0, and is classed beyond. In
cycle 4 it is decided against head 1, where it lies at the far end of the window, and is dropped.
Under release 1.2 it is in the next block, the drain has flipped slot 0's lap bit to that of 2, and
the message is written into the slot drained one cycle before. In the design this is a message of
H + 256 granted in the cycle in which H is drained.

Without the pause, at the far size, head moves from 1 to 2 and B's token is granted in the same
cycle. In the next cycle head moves to 3 and B's failing copy of 4 is granted against the copy at
1, two blocks ahead, so it is classed beyond, and at its decision it lies at the far end against
head 3. With spares allowed for the next block, at the main size, B's failing copy of 2 is written
into slot 0 one cycle after the drain of 0. A's failing long copy of 2 is granted against the copy
at 0, its bits 7:0 put it in the near half, and at its decision against head 1 it goes to the spare,
slot 1. That spare stands for sequence 3, beyond the window.

Not checked
-----------

* The model has no resync or tentative head. In the RTL a next-block sequence counts as beyond for
  the start of a tentative head, and this is not checked.
* HEAD writes and head jumps are left out as before, and so are the counters. The check reads the
  decision's outcome, not msg_beyond.
* At two slots a gap skip moves head by one slot at most. The three-slot size, where it can move by
  two, has no sequence in the next block, so a long skip and a drain before a far-end decision are
  not reached.
* The far size has no replay and no rx reset, and only the reset size has rx resets.
* The RTL of the change is read against the model's rules but is not simulated here, and the
  model gives no figure for the grant cycles that the pause costs.
