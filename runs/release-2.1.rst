Release 2.1
===========

Release 2.1 mends five faults of release 2.0's RTL and its rx reset crossing, found against the
interface specification and the requirements, in one change of RTL, constraints and flow that was
laid out once: a new layout run from synthesis, in release 2.0's outline with its pins, memories,
locked limits and speed grade. No metal-only ECO was tried, because the reset crossing adds
registers and changes the receive FIFOs of both ports. The metal-ECO stage stays in the flow for a
later change (release 1.2 was made so, at ``f723127``).

Faults and mends
----------------

================================== ==================================================================
fault                              mend
================================== ==================================================================
a gap event's info wrapped         merge_window saturates the 0xE1 info at 0xFFFF_FFFF; the reference
(2^32 + 5 missing read as 5)       model, copied from the specification's limits, compares so
a passed second copy was lost when merge_window keeps a second copy whose frame has passed through a
its line's next frame failed or    later cancel of its line, and promotes it when the first frame
its port was reset                 fails, also when both cancels fall in one cycle; the protocol model
                                   had the same rule and now keeps it too (new cover hit at both sizes)
an in-order TCP stream of          the limit base + 2048 follows base while a segment streams in and
1460-byte segments was cut         stops at the first refused byte, which the segment's end and its
(5 replay drops in 8430 bytes)     drop event take (specification, TCP reassembly and replay)
a frame whose IPv4 length ran past hdr_decode clips the last payload words to frm_keep and flushes
its end was parsed a byte long or  the tail whenever the last word has bytes in its upper half, for UDP
two bytes short                    and TCP
an rx reset's assertion reached    each rx pin enters core_clk through ``reset_edge_sync`` (a flop that
running core_clk logic at any      holds a pulse of any width, then two flops that assert and release
moment of a cycle                  on edges, held 9 cycles at least) and its rx clock through a
                                   ``sync_2ff``; the receive FIFO keeps its pointers through a port
                                   reset (the write side stops, the read side discards), so that the
                                   two domains may enter and leave the reset at different times
================================== ==================================================================

Each mend has a case in the further testbench ``tests/further`` that fails on release 2.0's RTL at both
periods. Built against ``15df7a7`` with the reference model of this release::

    gap_info at 0.853333 ns: BENCH FAIL: 7 failures
        host: gap event for 1000 count 4294967301 has info 00000005, expected ffffffff
    second_copy at 0.853333 ns: BENCH FAIL: 1 failures
        passed second copies lost: lead A, 3 messages of 1 to 31 bytes from 200000, FCS fault: 0 of 3
        delivered, no gap record, shadow_promoted +0, expected +3
    tcp_stream at 0.853333 ns: BENCH FAIL: 21 failures
        host: unexpected event type e3 info 40000000 seq 973080714
    short_datagram at 0.853333 ns: BENCH FAIL: 2 failures
        messages taken from a frame cut short: 72-byte frame on line A (last word 4 bytes), 1 whole,
        ending on a message: window took 0
    reset_pulse at 0.853333 ns: BENCH PASS
    reset_phase at 0.853333 ns: BENCH FAIL: 4 failures
        port_a_rst_n fell between clock edges: port A low 0.025 ns after a core edge, high 0.452 ns
        after one: fell 0.000 ns after the pin, before the next clock edge

and the same at 969.7 ps. ``reset_pulse`` guards the new crossing and passes on both RTLs.
``core_release`` was added after the first sign-off of the function groups, whose mutation draw held a
survivor that no port can show (below); it passes on this RTL and fails all eight of its trials on a
copy whose reset synchronizers leave their first flop unreset.

The locked bench told the reset mend's form. A plain two-flop synchronizer of the rx pin into core_clk
failed the resets run at 853.333 ps, because its reset sweep drives pin pulses of 0.3 to 2.3 ns, which
such a synchronizer misses (``reset sweep: single steps on port 0 did not cross the first decision``).
A three-flop synchronizer in the rx domain failed its release case (``rx: Start on edge 2 after the
release of port 0 counted 0 frames, expected 1``). Hence the pulse-holding flop on the core side and
the two-flop rx side, with which every run of the locked bench passes at both periods, resets also
with seeds 2 to 7.

Layout
------

The first layout of the mends, with release 2.0's flow (8 threads throughout), met the clock in the
flow's own timing after the leakage recovery (+10.0 ps setup at func SS, +12.4 ps hold at func FF) and
failed the sign-off's slack on two items (``signoff run --only slack,electrical``)::

    fail setup/func/SS: -0.0132 ns (at least 0), u_out_stage.reg_rdata_2_/QN to u_host_if.reg_wdata_2_/D
    fail hold/shift/FF: -0.001135 ns (at least 0), rxa_lane[8] to u_rx_capture_a.rise_q_8_/D

Extraction. The flow's timing read the setup path at +26.5 ps, 39.7 ps more than the sign-off. Its
longest net held 10.27 fF in the flow's SPEF and 12.47 fF in the sign-off's. The layout tool's own
extraction of the ECO found 863,363 coupling capacitances, where the open tool, with the same rules,
found 1,666,187, and it took the tech LEF's cuts, which hold no resistance. Before this layout the
difference had stayed off the worst paths (release 2.0: flow +4.1 ps, sign-off +4.6 ps). The ECO and
the leakage recovery, which repair to 10 ps, had thus left the path as met. ``flow/extract.tcl`` now
extracts the routed and the ECO DEF with the open tool and the platform's cut resistances, and the ECO,
the recovery, the timing reports and the hand-off read that SPEF. On the release layout its SPEF gives
each of the 105,915 nets the same total capacitance as the sign-off's extraction of the final DEF.

Lanes in shift. The failing lanes were the five that had met their forwarded clock within 5 ps with
two delay cells. In shift their hold at FF is taken against the mean register arrival of scan_clk, which
the port budgets count from, and scan_clk reaches their capture flops through the rx clock muxes about
24 ps after that mean. Counting each lane from its own capture flop instead left the five lanes 0.0 to
0.2 ps (second column), because the clock's on-chip variation between the reference and the capture
arrival takes about 19 ps of their 36 ps data path. The delay cells now go in until every lane's data
reaches its flops at least 8 ps after its clock (``LANE_TOLERANCE`` -8, was 5), which gave those five
lanes a third cell (third column). The recorded run of that layout (``38a2221``) then failed the
sign-off's sdc check, and only it, because a budget counted from a capture flop is no longer the
block's budget against the mean arrival::

    fail input_delay/shift: rxa_lane[0]: [-0.006881, 2.493] ns against the mean clock arrival at SS
    (min at most 0, max at least 2.5); ... and 32 more

The lanes count from the mean arrival again (``cccea27``), as in release 2.0, and the third delay cell
carries their hold: timed so on the third column's layout, the lanes' worst hold at shift FF is +7.2 ps
in the flow. The release layout is that of ``cccea27`` (fourth column).

================================== ========== ========== ========== ==========
layout, flow after recovery and    first      extraction lane delay release
sign-off slack                                and lanes  cells      (cccea27)
                                              from flops
================================== ========== ========== ========== ==========
flow setup, func SS                +10.0 ps   +9.9 ps    +10.1 ps   +10.3 ps
flow hold, func FF                 +12.4 ps   +12.4 ps   +12.1 ps   +12.2 ps
flow hold, shift FF                -1.9 ps    +0.2 ps    +7.7 ps    +7.3 ps
sign-off setup (worst)             -13.2 ps   +10.5 ps   +10.5 ps   +10.4 ps
sign-off hold (worst)              -1.1 ps    +0.0 ps    +7.3 ps    +6.3 ps
worst lane mismatch (own check)    -18.7 ps   -18.5 ps   +16.4 ps   +16.3 ps
================================== ========== ========== ========== ==========

The first placement of the mends (before the reassembly's change) had -43.5 ps at SS on 53
endpoints, on the gap timer's skip state (22 cells) and the reassembly's segment end (29 cells), paths
that the mends did not touch. Placement repair, the tree and the ECO closed them as in release 2.0. No
floorplan or tree setting changed.

Run from a clean checkout
-------------------------

A clean clone of ``cccea27`` in a new folder, with ``build`` linked to an empty folder and an empty home
folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in one invocation from 09:26
to 10:34 (1:07:36). A 4-thread timing session of 40 s ran beside its synthesis, and nothing else. It
rebuilt every stage to GDS and the hand-off views with the lane table and view check, ran the whole
sign-off, the own checks and the further benches, and ended with exit 0::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 218 s
    PASS  bench        17 of 17 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 571 s
    PASS  rtl          6 of 6 items passed, 932 s
    PASS  power        5 of 5 items passed, 1386 s
    PASS  slack        39 of 39 items passed, 1402 s
    PASS  gatesim      24 of 24 items passed, 1694 s
    PASS  drc          3 of 3 items passed, 1924 s
    PASS  mutants      2 of 2 items passed, 2181 s
    PASS  sdc          22 of 22 items passed, 3199 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS moraine_mrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the lines of the other 16 checks, all PASS, are left out here). ``runs/signoff.csv`` is that run's
record. Its figures::

    figures: bench_rx_lost_frames=0 bench_drain_words_per_kcycle=1000 bench_cycles=21299
    bench_latency_max_cycles=17 bench_latency_overload_frames=0 synth_cells=85332 die_area_um2=49726
    core_area_um2=47701 cell_area_um2=15035 wire_length_um=9.4523e+05 power_mw=89.484 period_ns=0.85333
    setup_slack_ns=0.010371 hold_slack_ns=0.006274 ...

The own checks, each with its bad input failing as expected::

    clock trees: core_clk insertion 272.4 ps skew 47.1 ps, rxclk_a insertion 85.8 ps, rxclk_b insertion
    88.4 ps (worst of ss, ff; limits 350 ps and 80 ps) ... PASS
    clock trees: core_clk skew goal of 30 ps missed (47.1 ps)
    lanes: worst mismatch +16.3 ps, 0 of 72 capture flops outside +/-50 ps, worst setup 59.3 ps and hold
    115.8 ps (over ss, ff) ... PASS
    cells: SLVT 9.7% of 104626 cells (at most 35%), utilization 56.3% (start 52%) ... PASS
    scan shift: 48 of 48 chains flushed in 446 cycles of scan_clk, longest chain 382 flops ... PASS
    reset x: 4 of 4 resets leave every control output known, RTL in rtl PASS
    views: 1638 of 1638 port slacks at ff, ss within +/-2 ps of the block as modelled (worst -0.7 ps,
    out_data[29] setup at ss ...) ... PASS

and the further benches, every run passing: ``tests/replay_wait`` (far_tail, bound, reset_tail) and
``tests/further`` (gap_info, second_copy, tcp_stream, short_datagram, reset_pulse, reset_phase,
core_release), each at 853.333 and 969.7 ps.

The first recorded run, of ``38a2221`` (08:25 to 09:20, 55 min), ended in SIGNOFF FAIL on the sdc check
alone (27 passed), with every own check and further bench passing; the Layout section gives its line
and the mend.

Mutants
~~~~~~~

Three mutants survive the draw (bars met: 90.0% of all, 95.0% of control)::

    note: survivor 12 (all): rtl/clock_gate.sv:8: u_mcast_reparser.u_buffer_a.g_entry[0].u_entry_gate.test_enable
    stuck at 1 at pin SE of u_replay_reparser.g_slot_word[6].u_word_gate.u_icg
    note: survivor 15 (all): rtl/reset_sync.sv:10: u_reset_sync_rxa.meta is never reset
    note: survivor 27 (all): rtl/hdr_decode.sv:374: '!out_valid' stuck at 0 in '!out_valid || (out_tcp ?
    tc_ready : mc_ready)', in the logic of u_hdr_decode_b.out_free

12 and 27 are release 2.0's. 15 is new with the reset change: the core reset's copy in rx domain A
then leaves reset one rxclk edge early, which no port shows, because the core domain discards the
columns until its own ports leave reset. ``core_release`` of ``tests/further`` watches that copy in its
own build and fails on the mutant, but the sign-off's runs cannot watch it, so 15 survives there.


Release bars
------------

``signoff run signoff/moraine_mrg.toml --release -j 8`` was started on the build of the recorded run at
10:36, after its sign-off folder had been copied aside. It ran until 11:22 (46 min), beside the landing
checks and two further DRC seeds, and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 103 s
    PASS  crossings    6 of 6 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  slack        39 of 39 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 1824 s
    PASS  mutants      2 of 2 items passed, 2107 s
    PASS  sdc          22 of 22 items passed, 2785 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS moraine_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(the lines of the other 19 checks, all PASS, are left out here), with every recorded figure met again.

DRC
---

Beside the release bars, ``signoff run signoff/moraine_mrg.toml --only drc --seed N -j 3`` ran seeds 1
and 2 side by side on the release layout (10:50 to 11:13), each with its own ``--out``. Each passed (3
of 3 items, no marker beyond the stock rules), and ``scripts/drc_coverage.py`` on the recorded run and
the two seeds gave::

    run,status,windows,new,union,drc_violations,drc_stock_markers
    build/signoff/recorded,pass,103,103,103,0,57069
    build/signoff/drc_seed1,pass,103,70,173,0,54615
    build/signoff/drc_seed2,pass,103,48,221,0,54498
    union: 221 of 512 windows (43.2%)
    windows with cells: 417, of which drawn 216 (51.8%)

Seeds 8 and 9, which release 2.0 also drew, were not run for this layout.

Figures against release 2.0
---------------------------

Slack is the sign-off's, with its own extraction, in each mode and corner (the worst of the checks
of that kind). Both releases run at 853.333 ps.

=================================== ===================== =====================
figure                              release 2.1 (cccea27) release 2.0 (cc9d748)
=================================== ===================== =====================
setup, func SS / TT / FF            +10.4 / +89.2 /       +4.6 / +88.9 /
                                    +106.5 ps             +107.6 ps
setup, shift SS                     +2290.0 ps            +2255.3 ps
hold, func SS / TT / FF             +24.7 / +17.5 /       +23.6 / +16.3 /
                                    +12.2 ps              +11.8 ps
hold, shift SS / TT / FF            +24.7 / +17.5 /       +23.6 / +16.3 /
                                    +6.3 ps               +11.8 ps
synthesized cells                   85,332                84,408
cells of the final layout           104,626               104,217
cell area with spares               15,035 um2            15,048 um2
SLVT share                          9.7%                  9.8%
utilization of the core             56.3%                 56.4%
routed wire                         945,227 um            935,300 um
workload power at TT                89.5 mW               89.8 mW
static IR drop, VDD and VSS         0.80%, 0.85%          0.56%, 0.60%
core_clk insertion / skew           272.4 / 47.1 ps       271.7 / 42.9 ps
rxclk_a / rxclk_b insertion         85.8 / 88.4 ps        121.6 / 114.5 ps
lane mismatch, worst                +16.3 ps              -20.2 ps
view check, worst                   -0.7 ps               -1.1 ps
bench latency, cycles               17 at 853.33 ps       17 at 853.33 ps
bench throughput                    0 frames lost, 1000   0, 1000
                                    words per kcycle
surviving mutants                   12, 15 and 27         12 and 27
=================================== ===================== =====================

The rx trees are shorter than release 2.0's, and the five lanes with a third delay cell moved the
worst lane mismatch from early to late. Static IR drop rose to 0.80% (VDD) and 0.85% (VSS), both at a clock
leaf buffer (clkbuf_5_20), against the limit of 2.5%. Its cause was not looked into.


Not run or not checked
----------------------

* The skew plan of the clock-tree record was not carried out; core_clk skew is 47.1 ps against the
  goal of 30 ps (limit 80 ps).
* No test answers mutant 12. Mutant 15 is answered only in the further bench's own build.
* The first two layouts' sign-off slack came from ``signoff run --only slack,electrical`` on builds in
  the working tree, not from recorded runs.
* The window pipeline model was not rerun: merge_window's pipeline did not change. The protocol model
  ran at both sizes (pass, with the new cover hit) and its counterexample variants.
* The locked bench's resets run was repeated with seeds 2 to 7 on the RTL; the other runs and the
  further benches ran with seed 1 only.
* An rx reset pulse shorter than an rxclk cycle can miss the rx domain; the bench's pulses are of 4
  rxclk cycles and more (reset_pulse) or hold the pin for 20 core cycles (reset_phase), apart from the
  locked bench's sweep of 0.3 to 2.3 ns.
* DRC beyond the stock rules was judged on 221 of the 512 windows; the other 291, 201 of them holding
  cells, were not drawn.
* The landing checks ran on a clean clone of ``cccea27`` with an empty home folder (``bash .ci/run``),
  beside the release bars: 8 passed, 0 failed, in 602 s.
* The power breakdown by unit and the via count of earlier records were not taken for this layout.
