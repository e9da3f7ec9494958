Release 2.0
===========

Release 2.0 is the 1.171875 GHz speed grade: core_clk at 853.333 ps in functional mode, a new layout
from the RTL with release 1.2's window change folded in, in release 1.1's outline with its pins,
memories and locked limits. How the layout came to meet the clock is in the record Speed grade of
release 2.0.

Changes against release 1.2
---------------------------

================================== ==================================================================
change                             reason and record
================================== ==================================================================
constraints and design.json at     the speed grade; the reset pins and FIFO crossings keep their
853.333 ps                         bound of one core period, now 853.333 ps
synthesis for speed at the highest the default build missed the clock at placement by 156.8 ps, in
effort                             deep chains built for area (Speed grade, Synthesis for speed)
host_if's port-driven enables      ``host_out_ready`` and ``host_in_valid`` reached 64 enables each
                                   (Speed grade, host_if)
replay wait                        at the new clock a far-end replay message could be granted between
                                   a lane's last message and its token and be dropped; the locked
                                   bench's far-end case failed (specification, Pipeline; design review
                                   DR-62 to DR-69)
SLVT clock gate cell               lane word gates' enables missed by up to 4.1 ps, 66 ps of it the
                                   RVT gate's setup time (Speed grade, Clock gates)
placement repair to 20 ps, ECO to  margins for the new period; the ECO repairs setup again after hold
10 ps, setup again after hold      (Speed grade, ECO)
further benches                    the locked bench again at 969.7 ps, and ``tests/replay_wait``
================================== ==================================================================

Run from a clean checkout
-------------------------

A clean clone of ``cc9d748`` in a new folder, with ``build`` linked to an empty folder and an empty home
folder, alone on the machine, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in one
invocation from 19:09 to 20:14 (3,912 s). It rebuilt every stage to GDS, the hand-off views with the lane
table and view check, ran the whole sign-off and then the own checks, and ended with exit 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  bench        17 of 17 items passed, 138 s
    PASS  coverage     3 of 3 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  rtl          6 of 6 items passed, 1239 s
    PASS  power        5 of 5 items passed, 1264 s
    PASS  gatesim      24 of 24 items passed, 1567 s
    PASS  drc          3 of 3 items passed, 1938 s
    PASS  mutants      2 of 2 items passed, 2186 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS moraine_mrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the lines of the other 17 checks, all PASS, are left out here). ``runs/signoff.csv`` is that run's
record. Its figures::

    figures: bench_rx_lost_frames=0 bench_drain_words_per_kcycle=1000 bench_cycles=21299
    bench_latency_max_cycles=17 bench_latency_overload_frames=0 synth_cells=84408 die_area_um2=49726
    core_area_um2=47701 cell_area_um2=15048 wire_length_um=9.353e+05 power_mw=89.822 period_ns=0.85333
    setup_slack_ns=0.004592 hold_slack_ns=0.011826 ...

The own checks, each with its bad input failing as expected::

    clock trees: core_clk insertion 271.7 ps skew 42.9 ps, rxclk_a insertion 121.6 ps, rxclk_b insertion
    114.5 ps (worst of ss, ff; limits 350 ps and 80 ps) ... PASS
    clock trees: core_clk skew goal of 30 ps missed (42.9 ps)
    lanes: worst mismatch -20.2 ps, 0 of 72 capture flops outside +/-50 ps, worst setup 55.5 ps and hold
    101.2 ps (over ss, ff) ... PASS
    cells: SLVT 9.8% of 104217 cells (at most 35%), utilization 56.4% (start 52%) ... PASS
    scan shift: 48 of 48 chains flushed in 445 cycles of scan_clk, longest chain 381 flops ... PASS
    reset x: 4 of 4 resets leave every control output known, RTL in rtl PASS
    views: 1638 of 1638 port slacks at ff, ss within +/-2 ps of the block as modelled (worst -1.1 ps,
    scan_out[30] setup at ss ...)

The first recorded try, of ``558a474`` (17:56 to 19:03, 4,020 s), ended in SIGNOFF FAIL: the mutants
check could not build the further bench, which then read the window's nets inside the design, and the
reset-X check failed because the SLVT clock gate had no simulation model. ``cc9d748`` mends both and
changes no input of the layout, which the second run rebuilt with the same slack in every stage.

Own checks, the skew goal, the mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core_clk skew goal of 30 ps is missed (42.9 ps; limit 80 ps). Two mutants survive the draw:
27 (``u_hdr_decode_b.out_free``), as in release 1.1, and 12, a clock gate's test enable stuck at 1::

    note: survivor 12 (all): rtl/clock_gate.sv:8: u_mcast_reparser.u_buffer_a.g_entry[0].u_entry_gate.test_enable
    stuck at 1 at pin SE of u_replay_reparser.g_slot_word[6].u_word_gate.u_icg

The draw changed with the clock gate's cell. No test answers mutant 12 yet.

Release bars
------------

``signoff run signoff/moraine_mrg.toml --release -j 8`` was started on the build of the recorded run at
20:21, after its sign-off folder had been copied aside. It ran until 21:17 (56 min 6 s), beside the landing checks and the further DRC
seeds in its last hour, and ended::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 65 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  bench        17 of 17 items passed, 97 s
    PASS  placement    4 of 4 items passed, 110 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  crossings    5 of 5 items passed, 217 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  equiv        6 of 6 items passed, 281 s
    PASS  lvs          7 of 7 items passed, 597 s
    PASS  rtl          6 of 6 items passed, 1067 s
    PASS  power        5 of 5 items passed, 1087 s
    PASS  parasitics   3 of 3 items passed, 1118 s
    PASS  electrical   13 of 13 items passed, 1119 s
    PASS  slack        39 of 39 items passed, 1123 s
    PASS  corners      11 of 11 items passed, 1123 s
    PASS  macros       11 of 11 items passed, 1127 s
    PASS  ir           2 of 2 items passed, 1658 s
    PASS  gatesim      24 of 24 items passed, 1851 s
    PASS  drc          3 of 3 items passed, 2139 s
    PASS  routing      6 of 6 items passed, 2192 s
    PASS  mutants      2 of 2 items passed, 2416 s
    PASS  exceptions   3 of 3 items passed, 3349 s
    PASS  clocks       16 of 16 items passed, 3349 s
    PASS  constrained  19 of 19 items passed, 3349 s
    PASS  sdc          22 of 22 items passed, 3350 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moraine_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every recorded figure met again (record, 20 of 20 items).

DRC
---

Beside the release bars, ``signoff run signoff/moraine_mrg.toml --only drc --seed N -j 2`` ran seeds 1,
2, 8 and 9 side by side on the release layout (20:51 to 21:30), each with its own ``--out``. Each
passed (3 of 3 items, no marker beyond the stock rules), and ``scripts/drc_coverage.py`` on the
release bars' run and the four seeds gave::

    run,status,windows,new,union,drc_violations,drc_stock_markers
    build/signoff/moraine_mrg,pass,103,103,103,0,54733
    build/signoff/drc_seed1,pass,103,68,171,0,54429
    build/signoff/drc_seed2,pass,103,46,217,0,52814
    build/signoff/drc_seed8,pass,103,32,249,0,51193
    build/signoff/drc_seed9,pass,103,26,275,0,53073
    union: 275 of 512 windows (53.7%)
    windows with cells: 405, of which drawn 270 (66.7%)

Figures against releases 1.2 and 1.1
------------------------------------

Slack is the sign-off's, with its own extraction, in each mode and corner (the worst of the checks
of that kind), hold included at TT. Release 1.2 and 1.1 run at 969.7 ps.

=================================== ===================== ===================== =====================
figure                              release 2.0 (cc9d748) release 1.2 (f723127) release 1.1 (4f68a7c)
=================================== ===================== ===================== =====================
core_clk period                     853.33 ps             969.7 ps              969.7 ps
setup, func SS / TT / FF            +4.6 / +88.9 /        +17.8 ps (func SS)    +17.6 ps (func SS)
                                    +107.6 ps
setup, shift SS                     +2255.3 ps            \-                    \-
hold, func SS / TT / FF             +23.6 / +16.3 /       +12.0 ps (func FF)    +12.0 ps (func FF)
                                    +11.8 ps
hold, shift SS / TT / FF            +23.6 / +16.3 /       +8.1 ps (shift FF)    +7.6 ps (shift FF)
                                    +11.8 ps
worst setup path, func SS           host_in_data[40] to   u_merge_window        u_merge_window
                                    host_if.reg_wdata     slot_alt to slot_full slot_alt to slot_full
synthesized cells                   84,408                84,746                84,746
cells of the final layout           104,217               102,828               102,828
cell area with spares               15,048 um2            14,925.4 um2          14,925.4 um2
SLVT share                          9.8%                  6.4%                  6.4%
utilization of the core             56.4%                 56.1%                 56.1%
routed wire                         935,300 um            928,034 um            927,353 um
workload power at TT                89.8 mW               86.2 mW               86.1 mW
static IR drop, VDD and VSS         0.56%, 0.60%          0.78%                 0.78%, 0.68%
core_clk insertion / skew           271.7 / 42.9 ps       270.3 / 54.4 ps       270.3 / 54.4 ps
rxclk_a / rxclk_b insertion         121.6 / 114.5 ps      \-                    \-
lane mismatch, worst                -20.2 ps              -21.5 ps              -21.5 ps
view check, worst                   -1.1 ps               -0.8 ps               -0.8 ps
bench latency, cycles               17 at 853.33 ps,      16                    16
                                    16 at 969.7 ps
bench latency, ns                   14.5 at 853.33 ps,    15.5                  15.5
                                    15.5 at 969.7 ps
worst-case latency (specification)  19.72 cycles, 16.8 ns 19.39 cycles, 18.8 ns 19.39 cycles, 18.8 ns
bench throughput                    0 frames lost, 1000   0, 1000               0, 1000
                                    words per kcycle
surviving mutants                   12 and 27             27                    27
=================================== ===================== ===================== =====================

The 969.7 ps figures of release 2.0's RTL come from the sign-off's bench check on a copy of design.json
with that period (the further bench's runs at 969.7 ps count only toward coverage and mutants). Release
1.1 and 1.2 figures are those of their records. The worst setup paths of release 2.0 at SS, by the unit
of the endpoint, from the flow's timing after the leakage recovery on the same layout: mcast_reparser
+4.1 ps (lane A's slot word gate enables, 29 cells), out_stage +4.9 ps (``out_ready`` to ``out_data``),
host_if +5.0 ps (``host_in_data`` to ``reg_wdata``); every other unit's worst path is further from zero
than the flow's report of the twenty worst paths reaches.

What each change gained is in the record Speed grade of release 2.0: synthesis for speed took placement
from -156.8 ps to +5.0 ps; host_if's change took placement's failing endpoints from 99 to 39; the SLVT
clock gate took the word gates' enables from -4.1 ps to +2.6 ps after the route; the second setup pass
of the ECO took the routed layout from -3.5 ps to +4.1 ps. No floorplan or clock tree change was made.

Not run or not checked
----------------------

* The skew plan of the clock-tree record (leaf nets that drive registers, memory gates aimed at the
  register median, gates off small drivers) was not carried out; core_clk skew is 42.9 ps against
  the goal of 30 ps.
* No test answers mutant 12 of this draw.
* DRC beyond the stock rules was judged on 275 of the 512 windows: the run's draw and seeds 1, 2, 8
  and 9, each clean (below); the other 237 windows, 135 of them holding cells, were not drawn.
* The landing checks ran on a clean clone of ``cc9d748`` with an empty home folder (``bash .ci/run``),
  beside the release bars and the DRC seeds: 7 passed, 0 failed, in 635 s. The commits after it change
  records and documents only.
* The power breakdown by unit and the via count of earlier records were not taken for this layout.
