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

The recorded run cloned ``f723127`` into a new folder whose ``build`` linked to an empty folder, and
ran alone on the machine at 8 threads::

    make eco-signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

The target rebuilds release 1.1's flow to GDS from the clean checkout, synthesizes the patched RTL,
maps the gate patch, wires it on release 1.1's final database, extracts, times and writes the
hand-off views of the new layout, then runs the sign-off of ``moraine_mrg_eco.toml`` and the own
checks (``make eco-checks``, and the net comparison's bad case).

It ran once, from 04:47 to 05:44 (56 min 57 s wall time, 15.7 GB the largest process), and ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 108 s
    PASS  bench        17 of 17 items passed, 118 s
    PASS  design       14 of 14 items passed, 255 s
    PASS  frozen       9 of 9 items passed, 424 s
    PASS  coverage     3 of 3 items passed, 432 s
    PASS  grid         7 of 7 items passed, 484 s
    PASS  lvs          7 of 7 items passed, 588 s
    PASS  placement    4 of 4 items passed, 758 s
    PASS  crossings    5 of 5 items passed, 1095 s
    PASS  power        5 of 5 items passed, 1147 s
    PASS  macros       11 of 11 items passed, 1202 s
    PASS  electrical   13 of 13 items passed, 1268 s
    PASS  parasitics   3 of 3 items passed, 1270 s
    PASS  rtl          6 of 6 items passed, 1274 s
    PASS  slack        39 of 39 items passed, 1276 s
    PASS  corners      11 of 11 items passed, 1277 s
    PASS  gatesim      24 of 24 items passed, 1686 s
    PASS  ir           2 of 2 items passed, 1814 s
    PASS  drc          3 of 3 items passed, 1943 s
    PASS  routing      6 of 6 items passed, 2069 s
    PASS  mutants      2 of 2 items passed, 2107 s
    PASS  equiv        6 of 6 items passed, 2235 s
    PASS  exceptions   3 of 3 items passed, 2855 s
    PASS  constrained  19 of 19 items passed, 2856 s
    PASS  clocks       16 of 16 items passed, 2856 s
    PASS  sdc          22 of 22 items passed, 2856 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS moraine_mrg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the own checks (clock trees, lanes, cells, scan shift, reset X, views, each with its bad case)
and the net comparison's bad case all passed, each bad case failing as expected. The figures it wrote
to ``runs/signoff.csv`` under the name ``moraine_mrg_eco`` equal, to the last digit, those of an
earlier run of the same sources.

Why the configuration lists a retimed register: an earlier run of the same build, before the entry
was there, passed every check up to and including equiv, routing and drc, and failed rtl::

    FAIL  rtl          4 of 6 items passed, 4032 s
            fail registers: 2330 of 18216 registers' next states differ from the RTL: u_merge_window.beyond_seen, ...
            note: 1 registers of the final netlist have no partner: spare_35_dffhqn_1
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis
            moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

spare_35_dffhqn_1 is the copy of the decided source's bit 1 that the ECO puts beside the decision.
The same check on the same netlist and RTL had paired it and passed (6 of 6 items, a run of ``--only
equiv,rtl`` at 6 jobs) before, so the pairing of a register that the RTL lacks is not certain from
run to run. The source register is therefore listed under ``[[retimed]]`` with its reason; the rtl
check alone then passed (6 of 6 items in 190 s), as it did in the recorded run.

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

``make eco-paths`` times the recorded build's ECO layout in functional mode, with its extracted
parasitics, one corner a session, and lists the worst path through each changed pin (spare outputs and
the four moved pins). It ran on the build of the recorded run after that run had ended. The worst
setup paths at SS (slack in ps; 27 pins in all, ``build/release-1.2/paths/ss.csv``)::

    pin                           check  slack_ps  startpoint                           endpoint
    spare_26_ao22_1/Y             max    19.6      u_merge_window.slot_occupied_93_/QN  u_merge_window.head_jumped/D
    u_merge_window.head_jumped/D  max    19.6      u_merge_window.slot_occupied_93_/QN  u_merge_window.head_jumped/D
    _121199_/B                    max    35.5      u_merge_window.dec_src_0_/QN         u_merge_window.slot_full_26_/D
    spare_34_ao22_1/Y             max    35.5      u_merge_window.dec_src_0_/QN         u_merge_window.slot_full_26_/D
    spare_24_dffhqn_1/QN          max    37.8      spare_24_dffhqn_1/QN                 u_merge_window.slot_full_26_/D
    _134518_/B1                   max    69.6      u_merge_window.slot_occupied_93_/QN  u_merge_window.beyond_seen/D

and the worst hold paths at FF (``ff.csv``)::

    pin                check  slack_ps  startpoint                                endpoint
    spare_16_nor2_1/Y  min    85.7      u_mcast_reparser.u_lane_b.msg_seq_6_/QN   spare_24_dffhqn_1/D
    spare_25_nor2_1/Y  min    108.4     u_replay_reparser.out_seq_7_/QN           spare_37_dffhqn_1/D
    spare_25_ao22_1/Y  min    118.7     u_mcast_reparser.u_lane_a.msg_seq_61_/QN  spare_34_dffhqn_1/D

The worst setup through a changed pin is the new head_jumped term (the carry out of head's bits 7:0
through spare_36_inv_1 and spare_26_ao22_1), 19.6 ps; the decision's write of slot_full through the
decided source's copies keeps 35.5 ps, and the cone's worst hold is 85.7 ps. These are the flow's own
timing sessions, not the sign-off's. The sign-off's worst setup of the block, +17.8 ps at SS in func,
runs from u_merge_window.slot_alt_225_/QN to u_merge_window.slot_full_42_/D, and its worst hold,
+8.1 ps, is in shift mode at FF; neither report was searched for a path through a changed pin beyond
the worst one of each pin above.

DRC of the changed wires
------------------------

The sign-off's DRC draws 103 of the die's 512 windows of about 10 um. 31 windows hold a wire or
via that the change added or removed (``scripts/drc_coverage.py --nets``, comparing the changed nets'
routing in release 1.2's DEF with release 1.1's), all around merge_window in rows 11 to 14 and
columns 11 to 20. The recorded run drew 12 of them (364, 367, 369, 370, 371, 400, 401, 402, 403,
428, 460, 463).

To draw the other 19, seeds 1 to 13 and 15 of the drc check were started on the recorded build, two
at a time while the release bars ran, and stopped as soon as each had written its 103 window clips (a few minutes each), and the
clips' places were read with the functions of ``scripts/drc_coverage.py``. Seeds 1, 2, 8 and 9
together hold every one of the 19, so those four ran to the end, side by side at 3 cores each, from
06:50 to 07:12 (``make eco-drc-seeds``, whose default seeds they now are). Each passed (3 of 3
items, 1,222 to 1,250 s) with no marker beyond the stock rules. The coverage over the release run's
folder and the four seeds::

    run,status,windows,new,union,drc_violations,drc_stock_markers
    build/signoff/moraine_mrg_eco,pass,103,103,103,0,53745
    build/signoff/eco_drc_seed1,pass,103,72,175,0,53885
    build/signoff/eco_drc_seed2,pass,103,45,220,0,54016
    build/signoff/eco_drc_seed8,pass,103,32,252,0,52698
    build/signoff/eco_drc_seed9,pass,103,24,276,0,54452
    union: 276 of 512 windows (53.9%)
    windows with the nets' wires: 31, drawn 31, not drawn 0

So every window that holds a changed wire has been drawn, and none holds a marker beyond the stock
rules. The router reported no marker on the changed nets and none in the whole design. The first
reading of the coverage failed, because the release run's report names release 1.1's final DEF (the
frozen check's start) beside release 1.2's, and the script required the same list of layouts in
every run; it now requires every layout file that two runs both name to have the same content, and
was seen to fail on a copy of a seed's report with another digest for release 1.2's DEF.

Bench case on release 1.1's RTL
-------------------------------

The far-end case (``+test=malformed +then=far_end``, written from the specification) drives 80
trials in which head moves by drains while replay presents messages at head + 255 to head + 257
against the copy of head, with head at 253 to 0 in its block, crossing a multiple of 256 on the first,
second or third drain, and a heartbeat frame for a drain in each of the two cycles before the
decision. It checks that every message from head on is delivered in order, that msg_beyond does not
move and that the counters add up. On release 1.2's RTL the whole bench passes (17 of 17 items), and
the sign-off's gatesim ran the case on the resynthesized netlist and on the ECO'd final netlist
(items ``synth/test=malformed,then=far_end`` and ``final/test=malformed,then=far_end``), passing from
seeds 1 to 3 and the all-ones start in the recorded run and again under the release bars. On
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

On the build of the recorded run, after it had ended and its sign-off folder had been copied aside,
``signoff run signoff/moraine_mrg_eco.toml --release -j 8`` ran from 05:50 to 06:41 (50 min 56 s)
and ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 118 s
    PASS  bench        17 of 17 items passed, 127 s
    PASS  design       14 of 14 items passed, 271 s
    PASS  placement    4 of 4 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 370 s
    PASS  frozen       9 of 9 items passed, 424 s
    PASS  crossings    5 of 5 items passed, 706 s
    PASS  grid         7 of 7 items passed, 871 s
    PASS  lvs          7 of 7 items passed, 944 s
    PASS  rtl          6 of 6 items passed, 956 s
    PASS  macros       11 of 11 items passed, 1114 s
    PASS  electrical   13 of 13 items passed, 1295 s
    PASS  parasitics   3 of 3 items passed, 1298 s
    PASS  slack        39 of 39 items passed, 1304 s
    PASS  corners      11 of 11 items passed, 1305 s
    PASS  power        5 of 5 items passed, 1412 s
    PASS  gatesim      24 of 24 items passed, 1920 s
    PASS  ir           2 of 2 items passed, 2035 s
    PASS  drc          3 of 3 items passed, 2196 s
    PASS  routing      6 of 6 items passed, 2332 s
    PASS  mutants      2 of 2 items passed, 2378 s
    PASS  equiv        6 of 6 items passed, 2414 s
    PASS  exceptions   3 of 3 items passed, 3034 s
    PASS  constrained  19 of 19 items passed, 3035 s
    PASS  clocks       16 of 16 items passed, 3035 s
    PASS  sdc          22 of 22 items passed, 3035 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS moraine_mrg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every recorded figure met again (record, 22 of 22 items). The lock check compared the project's
copies of the specification's limits; the rtl check passed again with the retimed entry.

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

* the equivalence tool's proof of the ECO, which ends INCONCLUSIVE (run record Metal-only ECO of
  release 1.2);
* the far-end case with a lane carrying the far-end message, and an rx reset beside a next-block write
  (review row DR-60).
