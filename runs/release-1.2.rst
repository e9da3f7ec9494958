Release 1.2
===========

Release 1.2 is release 1.1's final layout (commit ``4f68a7c``) with one functional change of the
window made in metal and vias only, on release 1.1's spare cells: a message whose sequence lies in
the window against head at its decision is written, whatever drains or a gap skip did in the cycles
before (specification, section Pipeline). Release 1.1's RTL, flow scripts and sign-off configuration
are unchanged, so ``make signoff`` still rebuilds release 1.1. The RTL, bench and model changes are
the patches in ``eco/``, the gate patch is ``eco/patch.json``, and ``signoff/moraine_mrg_eco.toml``
is the release's sign-off configuration, with release 1.1's locked limits and goals, the goals of a
metal-only change and a frozen table against release 1.1's final DEF. The plan, its nine tries and
its wiring are in the run record Metal-only ECO of release 1.2.

Run from a clean checkout
-------------------------

Each recorded run cloned the commit into a new folder whose ``build`` linked to an empty folder, and
ran alone on the machine at 8 threads::

    make eco-signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

The target rebuilds release 1.1's flow to GDS from the clean checkout, synthesizes the patched RTL,
maps the gate patch, wires it on release 1.1's final database, extracts, times and writes the
hand-off views of the new layout, then runs the sign-off of ``moraine_mrg_eco.toml`` and the own
checks (``make eco-checks``, and the net comparison's bad case).

The first run, of ``9e65d06`` from 00:30, rebuilt release 1.1's layout byte for byte (its final DEF
equals that of the release 1.1 build) and the ECO's layout equal to the development build's. Its
sign-off passed every check up to and including equiv, routing and drc, and failed rtl::

    FAIL  rtl          4 of 6 items passed, 4032 s
            fail registers: 2330 of 18216 registers' next states differ from the RTL: u_merge_window.beyond_seen, ...
            note: 1 registers of the final netlist have no partner: spare_35_dffhqn_1
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis
            moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

spare_35_dffhqn_1 is the copy of the decided source's bit 1 that the ECO puts beside the decision.
The same check on the same netlist and RTL had paired it and passed (6 of 6 items, a run of ``--only
equiv,rtl`` at 6 jobs) before the recorded run, so the pairing of a register that the RTL lacks is
not certain from run to run. The run was stopped, the source register was listed under
``[[retimed]]`` with its reason (the rtl check alone then passed, 6 of 6 items in 190 s), and the
second run started from a clean clone of ``37457a0`` at 02:12.

The second run took 1 h 48 min from the clone to the end of the own checks. The sign-off ended::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 128 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 166 s
    PASS  bench        17 of 17 items passed, 223 s
    PASS  crossings    5 of 5 items passed, 385 s
    PASS  design       14 of 14 items passed, 395 s
    PASS  frozen       9 of 9 items passed, 733 s
    PASS  coverage     3 of 3 items passed, 736 s
    PASS  grid         7 of 7 items passed, 1131 s
    PASS  lvs          7 of 7 items passed, 1230 s
    PASS  placement    4 of 4 items passed, 1334 s
    PASS  rtl          6 of 6 items passed, 1697 s
    PASS  electrical   13 of 13 items passed, 1855 s
    PASS  parasitics   3 of 3 items passed, 1855 s
    PASS  slack        39 of 39 items passed, 1861 s
    PASS  corners      11 of 11 items passed, 1863 s
    PASS  power        5 of 5 items passed, 2053 s
    PASS  macros       11 of 11 items passed, 2157 s
    PASS  gatesim      24 of 24 items passed, 2206 s
    PASS  ir           2 of 2 items passed, 2623 s
    PASS  routing      6 of 6 items passed, 3258 s
    PASS  drc          3 of 3 items passed, 3373 s
    PASS  mutants      2 of 2 items passed, 3429 s
    PASS  equiv        6 of 6 items passed, 3468 s
    PASS  exceptions   3 of 3 items passed, 5372 s
    PASS  constrained  19 of 19 items passed, 5374 s
    PASS  clocks       16 of 16 items passed, 5374 s
    PASS  sdc          22 of 22 items passed, 5374 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS moraine_mrg_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

and the own checks (clock trees, lanes, cells, scan shift, reset X, views, each with its bad case)
and the net comparison's bad case all passed, each bad case failing as expected. ``runs/signoff.csv`` holds the run's figures under the
name ``moraine_mrg_eco``.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.1
     - Change
   * - setup, func at SS
     - +17.8 ps
     - +17.6 ps
     - +0.2 ps
   * - hold, worst of every mode and corner (shift at FF)
     - +8.1 ps
     - +7.6 ps
     - +0.5 ps
   * - hold, func at FF
     - +12.0 ps
     - +12.0 ps
     -
   * - workload power at TT
     - 86.2 mW
     - 86.1 mW
     -
   * - cell area with spare cells
     - 14,925.4 um2
     - 14,925.4 um2
     -
   * - placed cells
     - 102,828
     - 102,828
     -
   * - routed wire
     - 928,034 um
     - 927,353 um
     -
   * - static IR drop, VDD
     - 0.78%
     - 0.78%
     -
   * - DRC markers beyond the stock rules, stock markers (103 windows)
     - 0, 53,745
     - 0, 53,729
     -
   * - mutants killed
     - 96.7%
     - 96.7%
     -
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     -
     -
   * - nets rerouted
     - 55
     -
     -

The setup and hold margins of release 1.2 are the sign-off's against release 1.1's recorded +17.6 ps
and +7.6 ps (goals ``setup_change_ps`` and ``hold_change_ps``). Lanes (worst mismatch -21.5 ps) and
the hand-off views (1,638 port slacks within 2 ps of the block as modelled, worst -0.8 ps) are as in
release 1.1, from the run's own checks.

The change
----------

The spares used, by kind and place (``build/release-1.2/patch/spares.csv``, written by
``scripts/eco_patch.py``):

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Cluster
     - Place
     - Cells used
   * - spare_16
     - 114, 131 um
     - AO22x1, NOR2x1
   * - spare_24
     - 153, 111 um
     - DFFHQNx1
   * - spare_25
     - 133, 132 um
     - AO22x1, NOR2x1
   * - spare_26
     - 153, 132 um
     - AO22x1, NOR2x1
   * - spare_27
     - 135, 146 um
     - AO22x1, NOR2x1, INVx2
   * - spare_34
     - 174, 111 um
     - AO22x1, DFFHQNx1, INVx2
   * - spare_35
     - 193, 113 um
     - AO22x1, DFFHQNx1, NAND2x1, INVx2 (two)
   * - spare_36
     - 173, 132 um
     - AO22x1, INVx2
   * - spare_37
     - 193, 132 um
     - AO22x1, DFFHQNx1, INVx2

That is 23 cells (eight AO22x1, four DFFHQNx1, six INVx2, four NOR2x1, one NAND2x1) of nine clusters,
and four input pins of release 1.1's logic moved to new nets. 55 nets were rerouted (23 new, 17 that
lost a pin and were routed again from scratch, 15 that only gained pins and kept their wire), 856.8 um
of wire added and 175.4 um removed. The masks that change are M1 (under new V1 vias only), M2 to M6
and V1 to V5; M7 and V6, the base layers, every cell, fill cell and pin, the outline and the clock
tree are release 1.1's, as the frozen check shows.

Paths through the changed cone
------------------------------

The report of the worst paths through the changed cone (``make eco-paths``) was not run on the recorded build.

DRC of the changed wires
------------------------

The sign-off's DRC draws 103 of the die's 512 windows of about 10 um. 31 windows hold a wire or
via that the change added or removed (``scripts/drc_coverage.py --nets``, comparing the changed nets'
routing in release 1.2's DEF with release 1.1's), all around merge_window in rows 11 to 14 and
columns 11 to 20. The recorded run drew 12 of them (364, 367, 369, 370, 371, 400, 401, 402, 403, 428, 460, 463), with no marker beyond the
stock rules. No further seeds were drawn (``make eco-drc-seeds``), since a draw takes 25 to 48 minutes
on this machine and the session had no time left; windows 365, 366, 368, 395, 396, 397, 398, 399, 427, 429, 430, 431, 432, 433, 434, 435, 436, 461, 462 were not drawn. The router
reported no marker on the changed nets and none in the whole design.

Bench case on release 1.1's RTL
-------------------------------

The far-end case (``+test=malformed +then=far_end``, written from the specification) drives 80
trials in which head moves by drains while replay presents messages at head + 255 to head + 257
against the copy of head, with head at 253 to 0 in its block, crossing a multiple of 256 on the first,
second or third drain, and a heartbeat frame for a drain in each of the two cycles before the
decision. It checks that every message from head on is delivered in order, that msg_beyond does not
move and that the counters add up. On release 1.2's RTL the whole bench passes (17 of 17 items). On
release 1.1's RTL, with the patched bench and model, it failed 30 of 53 trials before its failure
limit, every one with msg_beyond at +1 or +2::

    FAIL  bench        16 of 17 items passed, 99 s
    BENCH FAIL at 5514000 ps: output: message 12884898815 not delivered
    BENCH FAIL at 5514000 ps: window: far end, head 12884898559 (255 in its block), lead line A, no heartbeat,
        replay 12884898815 to 12884898815 (head + 256 to 256): msg_accepted +256 (expected 257 to 257)
        msg_beyond +1 (expected 0 to 0) msg_delivered +256 (expected 257 to 257)
    BENCH FAIL at 10886000 ps: window: far end, head 12884902655 (255 in its block), lead line B, heartbeat
        11 columns after, replay 12884902911 to 12884902912 (head + 256 to 257): msg_accepted +256
        (expected 258 to 258) msg_beyond +2 (expected 0 to 0) msg_delivered +256 (expected 258 to 258)
    BENCH FAIL: run stopped after 60 failures

``make eco-bench-release-1.1`` repeats that run and requires the failure. Line A and line B carry no
far-end message in this case, only replay does, because the specification fixes no order between a
lane's message and the decision that starts the drains.

Equivalence
-----------

The sign-off's equiv check compares the ECO'd netlist with the resynthesized patched RTL, and its rtl
check with the patched RTL. Both passed in the recorded runs (equiv also in the first). The
equivalence tool's own proof of the same pair (``make eco-equivalence``) ends INCONCLUSIVE, because it
pairs no spare flop with the RTL register that it carries (run record Metal-only ECO of release 1.2).

Release bars
------------

``signoff run signoff/moraine_mrg_eco.toml --release`` was not run. The first recorded run failed the
rtl check and had to be started again, and the release bars (about 1 h 36 min for release 1.1) did not
fit in the session after the second. It is the next step, on the build of the second run.

Findings of release 1.1's review
--------------------------------

* The README's open items are one bullet each.
* The router's own power recovery against the project's stage, on a copy of release 1.1's ECO
  database at the same margins: run record Leakage recovery against the router's own. The router's
  recovery gives up its repair at a 10 ps setup margin, and at 12 ps resizes 4,887 cells and changes
  1,203 registers for 8.7 uW more saving. A later release should keep the project's stage.
* core_clk skew of 54.4 ps: the run record Clock trees, section Skew of release 1.1. The worst pair is
  two memories of u_tcp_reassembly, one behind a clock gate hung on an early leaf net and one behind a
  buffer with a gate 67.5 um away. A later release would count as leaves only nets that drive
  registers, aim each memory gate at the register median with its own wire, and keep gates off small
  drivers.

Not run
-------

* the release bars (above) and further DRC draws (above);
* the equivalence tool's proof of the ECO, which ends INCONCLUSIVE (run record Metal-only ECO of
  release 1.2);
* the landing checks on the final commit: they last ran on ``4f0c84b`` (8 steps passed, 1,122 s);
* the far-end case with a lane carrying the far-end message, and an rx reset beside a next-block write
  (review row DR-60).
