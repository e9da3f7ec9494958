Landing checks side by side
===========================

The landing checks ran their steps one after another: the sign-off of the sources (lock, design,
bench, coverage and mutants), the flow to the stitch with its checks and the equivalence proof, the
early sign-off of the placed design and the floorplan rules. The last landing took 16 minutes and an
earlier one 33.

``.ci/run`` now starts the sign-off of the sources beside the flow. Once the stitch is done, the early
sign-off, the flow checks with the equivalence proof and the floorplan rules run side by side, and the
new bad case of the equivalence check starts on the cores of the proof when the proof ends. Each step
is a make call of its own at a pinned thread count. Its output goes to ``build/ci/STEP.log`` and is
printed with the step's time when the step is collected. When the flow fails, the four steps that read
the stitch fail without a run, because each would otherwise start the flow again beside the others (seen
with a stub make that fails the stitch).

================================ ======================== =======
Step                             Runs                     Threads
================================ ======================== =======
signoff-function                 from the start           6
flow-to-placement                from the start           4
signoff-early                    after the stitch         6
flow-checks                      after the stitch         4
floorplan-rules                  after the stitch         1
equivalence-bad                  after flow-checks        4
================================ ======================== =======

The early sign-off is the longest path. It runs six timing sessions (two modes at three corners) and
then one constraint audit for each mode, every session at one thread. With three jobs (run 1) the
sessions ran in two waves and the audits one after the other. With six (run 3) each group ran at once.
The audit of the functional mode took 12 minutes under the load of run 3, and no thread count shortens
it.

Equivalence bad case
--------------------

``make equivalence-bad`` copies the stitched netlist, places an inverter between out_data[0] and its
driver, and runs the job of ``make equivalence`` on the copy with a budget of 900 s instead of 600 s.
It passes only on exit 1 with out_data[0] named. In landing run 3 the equivalence step reported
the two netlists not equivalent, with one difference at the primary output out_data[0], found in
the second frame, and the make target then printed
``equivalence: the netlist with out_data[0] inverted fails as expected``. The tool's own lines are
in the tools folder's notes.

The check did not decide this fault quickly. It reports the difference in frame 2, but in every run it
searched for four minutes or more first, and under the heaviest load it ran out of its 600 s budget
(landing run 2). Five other faults, among them a whole inverted bus and an output wired to an input,
fared no better, so the fault was kept and the budget of the bad case was raised to 900 s. In run 3 the
search took 829 s of it (846 s with the reference), which leaves little margin at such a load.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 14 26

   * - Fault
     - Threads
     - Budget
     - Load average
     - Result
   * - out_data[0] inverted
     - 4
     - 300 s
     - 18
     - exit 1 after about 250 s
   * - out_data[0] inverted, first difference only (max_reported_differences 1)
     - 4
     - 300 s
     - 20
     - exit 2, budget spent
   * - out_data[0] inverted
     - 8
     - 600 s
     - 23
     - exit 1, 333 s
   * - out_valid inverted
     - 4
     - 600 s
     - 25
     - exit 1, 516 s
   * - host_out_data[0] inverted
     - 4
     - 600 s
     - 25
     - exit 1, 492 s
   * - we_in of u_merge_window.u_win_meta inverted
     - 4
     - 600 s
     - 25
     - no answer after 300 s, stopped
   * - out_data[0] driven from host_in_data[0]
     - 4
     - 600 s
     - 29
     - no answer after 180 s, stopped
   * - out_data[0] to out_data[63] inverted
     - 4
     - 600 s
     - 20
     - no answer after 180 s, stopped
   * - out_data[0] inverted, landing run 1
     - 4
     - 600 s
     - 25
     - exit 1, 484 s with the reference
   * - out_data[0] inverted, landing run 2
     - 4
     - 600 s
     - 29
     - exit 2, 622 s with the reference
   * - out_data[0] inverted, landing run 3
     - 4
     - 900 s
     - 20 to 36
     - exit 1, 846 s with the reference
   * - out_data[0] inverted, landing run 4 (ecd1821)
     - 4
     - 900 s
     - 14 to 21
     - exit 1, 535 s with the reference
   * - out_data[0] inverted, ``make equivalence-bad`` alone
     - 4
     - 900 s
     - 17 to 19
     - exit 1, 342 s with the reference

The correct netlist was proved in 69 s at 8 threads, and in 86 s to 167 s (with the flow checks) in
the landing runs. Load averages are those that ``uptime`` showed during each run.

Timed runs
----------

Each run was a clean clone with the changed files copied in, an empty ``build`` folder, ``HOME``
empty, ``CI=true`` and no standard input (``bash .ci/run``). Runs 1 to 3 are of 6b6b1e1. Run 4 is of
ecd1821, with the newer RTL and flow, at the thread counts of run 3 and a lower load. Every run passed
every step but for the bad case in run 2.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Step (seconds)
     - Run 1
     - Run 2
     - Run 3
     - Run 4
   * - threads: sources, flow, early, bad case
     - 7, 4, 3, 4 (bad case beside the proof)
     - 5, 4, 6, 4 (bad case beside the proof)
     - 6, 4, 6, 4
     - 6, 4, 6, 4
   * - load average
     - 17 to 27
     - 17 to 29
     - 8 to 36
     - 14 to 21
   * - signoff-function
     - 707
     - 1214
     - 1099
     - 874
   * - flow-to-placement
     - 169
     - 183
     - 88
     - 121
   * - flow-checks
     - 92
     - 167
     - 128
     - 86
   * - equivalence-bad
     - 484
     - 622 (exit 2)
     - 846
     - 535
   * - signoff-early
     - 1658
     - 1167
     - 1200
     - 692
   * - floorplan-rules
     - 19
     - 28
     - 13
     - 10
   * - whole run
     - 1828 (30.5 min)
     - 1351 (22.5 min)
     - 1288 (21.5 min)
     - 874 (14.6 min)

The machine was shared throughout. Other work and the DRC runs of the record DRC coverage by further
draws of windows (eight KLayout sessions) kept the load average between 8 and 36 on 15 cores (table), so every
step ran slower than it would alone. In run 1 the early sign-off took 28 minutes, against 9 minutes
(549 s) in an earlier early run on a quieter machine, and its audit of the functional mode alone took
10.5 minutes.

Not done
--------

The earlier script was not timed on a clone under the same load, so the table has no figure before the
change. No run was made on a quiet machine. On 6b6b1e1 the best run took 21.5 minutes, just over the
20-minute goal, and in it the early sign-off (20 minutes after the 1.5-minute flow) set the time. On
ecd1821 at a lower load the run took 14.6 minutes, set by the sign-off of the sources.
The bad equivalence case is the step most at risk from load: at the load of run 2 it gave no answer
within 600 s, and in run 3 its search needed 829 s of its 900 s.


Final landing run
-----------------

``.ci/run`` on a clean clone of ``e3db63e`` with an empty build folder and an empty HOME, on a
machine that nothing else used at the time, passed all seven steps in 9 min 0 s::

    == flow-to-placement: pass (84 s)
    == flow-checks: pass (50 s)
    == floorplan-rules: pass (7 s)
    == equivalence-bad: pass (305 s)
    == signoff-early: pass (456 s)
    == signoff-function: pass (512 s)
    7 passed, 0 failed

The landing run of the release record, on a clean clone of ``6a3a960`` in the same way, passed all
seven steps in 10 min 18 s, with the mutation check of ``signoff-function`` (590 s) setting the
time::

    == flow-to-placement: pass (107 s)
    == flow-checks: pass (62 s)
    == floorplan-rules: pass (10 s)
    == equivalence-bad: pass (348 s)
    == signoff-early: pass (510 s)
    == signoff-function: pass (594 s)
    landing checks took 618 s
    7 passed, 0 failed

The commits after ``6a3a960`` change only documents and records.

Landing run of release 1.2
--------------------------

``.ci/run`` on a clean clone of ``fd4b5bc`` with an empty build folder and an empty HOME, with
nothing else running, passed all eight steps in 555 s (9 min 15 s of wall time from the shell), with
the mutation check of the ECO configuration (``signoff-eco-function``, three jobs) setting the
time::

    == install: pass (1 s)
    == flow-to-placement: pass (44 s)
    == flow-checks: pass (25 s)
    == floorplan-rules: pass (3 s)
    == equivalence-bad: pass (135 s)
    == signoff-early: pass (224 s)
    == signoff-function: pass (303 s)
    == signoff-eco-function: pass (554 s)
    landing checks took 555 s
    8 passed, 0 failed

Mutant 27 (``u_hdr_decode_b.out_free``) survives in both function steps, as the README lists. The
commit after ``fd4b5bc`` changes documents and records only.

Landing run of release 2.0
--------------------------

``bash .ci/run`` on a clean clone of ``cc9d748`` in a new folder, with ``build`` linked to an empty folder
and an empty home folder, ran beside the release bars and the further DRC seeds of release 2.0 on this
machine. It no longer has the steps of release 1.2's patched copies::

    == install: pass (0 s)
    == flow-to-placement: pass (217 s)
    == flow-checks: pass (52 s)
    == floorplan-rules: pass (8 s)
    == equivalence-bad: pass (277 s)
    == signoff-early: pass (336 s)
    == signoff-function: pass (635 s)
    landing checks took 635 s
    7 passed, 0 failed

signoff-function now runs the further benches too (the bench at 969.7 ps and ``tests/replay_wait``) in
its coverage and mutants, and flow-to-placement synthesizes for speed at the highest effort.

Landing run of release 2.1
--------------------------

``bash .ci/run`` on a clean clone of ``cccea27`` in a new folder, with ``build`` linked to an empty folder
and ``HOME`` empty, ran beside the release bars of release 2.1 on this machine. It has one step more,
the further benches with design probes (``make further-benches``)::

    == install: pass (0 s)
    == flow-to-placement: pass (150 s)
    == flow-checks: pass (39 s)
    == floorplan-rules: pass (4 s)
    == equivalence-bad: pass (199 s)
    == signoff-early: pass (252 s)
    == signoff-function: pass (602 s)
    == further-benches: pass (118 s)
    landing checks took 602 s
    8 passed, 0 failed

signoff-function now also runs the further bench ``tests/further`` at both periods in its bench,
coverage and mutants.

Landing run of 3b98131
----------------------

``HOME= bash .ci/run`` on a clean clone of ``3b98131`` (release 2.1's layout inputs; the sign-off
configuration's crossing and scan reasons and one comment changed), with an empty ``build`` folder in
the clone, alone on this machine::

    == install: pass (0 s)
    == flow-to-placement: pass (113 s)
    == flow-checks: pass (25 s)
    == floorplan-rules: pass (4 s)
    == equivalence-bad: pass (126 s)
    == signoff-early: pass (190 s)
    == signoff-function: pass (521 s)
    == further-benches: pass (103 s)
    landing checks took 521 s
    8 passed, 0 failed

An attempt before it ran under ``env -i``, which left out the machine's tool environment: synthesis
could not read the platform's Liberty files, and the five flow steps failed while signoff-function
and further-benches passed. That was the invocation, not the project; the run above used the
machine's environment with only ``HOME`` emptied, as CI does.
