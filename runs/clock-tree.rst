Clock trees
===========

The clock tree stage (``make cts``) builds the core_clk tree from the core clock mux at the
die centre, a local tree for each rx clock from its mux at the east side of its capture
fence, and then repairs setup and hold in both modes at SS and FF. Insertion and skew are
measured over every sink of a clock, the 17 memory clock pins included, at the midpoint of
the early and late arrival (``flow/clock_report.tcl``).

Insertion
---------

The first trials ran on the placement of the RTL before the last edits, with the tree
builder's defaults. The builder picked RVT buffers, copied the clock muxes (33 copies, 12
of the core mux), and moved the core mux from the centre to (53.8, 113.7)::

    [INFO CTS-0901]  Latency 351.2 - 361.0 ps, skew 9.8 ps, largest slew at a register 37.6 ps

With the muxes fixed at their places, copies forbidden and LVT buffers, the tree came to
318.0 to 333.5 ps. Its path showed where the time went before the first buffer::

     1   13.2   60.3   23.2   23.2 ^ core_clk (in)
     1    1.2   27.1   61.0   84.2 ^ u_clock_mux_core.u_mux/Y (AO22x1_ASAP7_75t_R)

The 78 um from the south pin to the centre give the mux a slow edge, and its x1 output
takes 61 ps. The stage now sizes the three muxes to ``AO22x2_ASAP7_75t_SL`` and builds
with SLVT buffers (``CLOCK_MUX_CELL``, ``CTS_BUF_LIST``), which gave 248.4 to 263.9 ps by
the builder's count. The trees hold about 550 cells, and SLVT cells are 9.0% of the 87,402
cells of the final netlist.

The rx tree had the same cause. With the LVT tree its insertion was 158 ps at SS, and the
capture flops missed hold from their own lanes::

    rxa_lane[3] -> u_rx_capture_a.rise_q[3]    hold -14.6 ps (SS)

With the SLVT tree the rx insertion is 87 to 95 ps at SS, and those paths meet hold
without repair.

Memory clocks
-------------

The memory clock pins are taken off before the build, so that the builder gives them no
tree of their own. In the first routed layouts each pin was then joined to the nearest leaf
net of the ungated core tree, which put the memories within the spread of the registers
(249.9 to 267.7 ps against 230.7 to 267.7 ps at SS). One of those leaves was a
``BUFx4f`` with seven flops, and the memory's 25 fF clock pin took its edge over the limit
at TT in the sign-off::

    fail slew/func/TT: 60.227 ps (at most 60), u_out_stage.dr_free$_SDFF_PP0_/CLK

    clknet_leaf_423__017593_   BUFx4f_ASAP7_75t_SL, 8 loads, 31.6 fF, 94 ps at the flops (SS)
                               u_tcp_reassembly.u_seg_mem[3].u_macro/clk 25.00 fF

Each memory now gets a ``BUFx6f_ASAP7_75t_SL`` of its own, 2 um left of its clock pin in
the pin channel (``MEMORY_CLOCK_CELL``), fed from the net that feeds the nearest leaf
buffer. The memory is thus a sibling of that leaf and sees about the same arrival, and the
leaves keep the loads they were sized for.

Scan clock
----------

The first complete stage timed only the functional mode in its repairs. The shift mode then
missed hold at every input whose register sits on an rx tree::

    shift ss  scan_clk  hold WNS -119.3 ps  36 endpoints
    shift ff  scan_clk  hold WNS  -65.9 ps  40 endpoints

    rxa_lane[0] -> u_rx_capture_a.rise_q[0]
      reference register (mean arrival)        326.2 ps
      u_clock_mux_rxa.u_mux/Y                  384.0 ps, through rebuffer955 and rebuffer956
      u_rx_capture_a.rise_q[0]/CLK             449.5 ps

In functional mode scan_clk is no clock, so placement had buffered its net to the three
muxes as data, with an inverter pair 200 um long to the rx muxes. The stage now removes
those cells, builds a tree on the scan clock net alone in shift mode, which delays each mux
so that all registers see scan_clk together, and repairs hold in both modes.

That build also resized 481 of the 527 cells of the functional trees for the scan clock,
which took core_clk from 15.5 to 48.4 ps of skew at SS. An even-out of the trees in the same
session changed nothing. Holding the functional trees (``dont_touch``) while the scan clock
is built keeps core_clk at 15.5 ps, and gives scan_clk 20.2 ps, on that placement.

Result
------

Last run of ``make final`` on the present RTL (16,536 flops), SS and FF:

=============================== ========= ========= ============ ============
figure                          after CTS after CTS after route  after route
                                SS        FF        SS           FF
=============================== ========= ========= ============ ============
core_clk insertion              268.6 ps  169.5 ps  252.7 ps     158.1 ps
core_clk skew, memories in      26.6 ps   26.5 ps   27.8 ps      23.6 ps
memories' arrival               254.4 to  152.7 to  239.3 to     144.4 to
                                268.6 ps  169.5 ps  252.7 ps     158.1 ps
rxclk_a insertion               121.6 ps  75.7 ps   111.6 ps     69.5 ps
rxclk_b insertion               115.6 ps  71.7 ps   108.0 ps     68.5 ps
scan_clk skew (shift)           \-        \-        30.1 ps      23.6 ps
=============================== ========= ========= ============ ============

After CTS the figures rest on placement estimates with the clock wires on M5, after route
on the extracted wires. The limits are 350 ps of insertion and 80 ps of skew for core_clk.

The rx trees of this placement are longer than in the first trials (118 against 88 ps at
SS, with 591 um of tree wire against 446 um), and the lanes follow them (below). Leaf clusters of the tree are at most 25 um across (``CTS_CLUSTER_DIAMETER``),
which gave 728 leaf buffers for core_clk.

Lanes
-----

After the trees, each lane gets ``BUFx2_ASAP7_75t_R`` delay cells ahead of its capture flops
until its data arrives within 15 ps of its clock's insertion at SS, and the lane is then
held, so that the hold repairs neither pad nor strip it. In the last run the 36 lanes took
108 cells, and their data arrived 1 to 15 ps ahead of the clock at SS by the stage's own
estimate. The per-lane table of both corners is the lane check's.

Hold repair in both modes at 10 ps of margin, and on paths from input ports at 30 ps,
added 2,213 buffers at this stage and 2,303 more at global route.

Skew of release 1.1
-------------------

Release 1.1 gates each memory's clock with an ``ICGx4_ASAP7_75t_SL`` beside its clock pin
(``MEMORY_GATE_CELL``). The gates come off the clock before the tree is built, and the stage then
hangs each one on the leaf net nearest its memory or on a net one or two levels above it, whichever
brings the memory's arrival nearest the median arrival of the leaf nets. core_clk skew went from
22.8 ps in release 1.0 to 54.4 ps (limit 80 ps).

The figures below come from the clock insertion report (``flow/clock_insertion.tcl``) of the
release layout after leakage recovery with its extracted parasitics, run at SS and at FF in the
environment that ``make check-clock`` gives it, and from the arrivals that the same session reports
at every pin of the clock paths, midway between early and late as in the report. Levels count the
clock nets below the core mux, whose output net is level 0. Register leaf nets are at level 6 (335
nets) and 7 (44 nets).

=============================================== ================== ==================
sinks                                           SS                 FF
=============================================== ================== ==================
all 17,569 (the report, memories included)      215.9 to 270.3 ps  128.0 to 166.0 ps
skew                                            54.4 ps            38.0 ps
17,552 registers alone                          222.5 to 265.4 ps  136.3 to 159.1 ps
17 memories                                     215.9 to 270.3 ps  128.0 to 166.0 ps
registers outside ``clkbuf_5_17_0__019253_``    222.5 to 254.0 ps  136.3 to 157.1 ps
=============================================== ================== ==================

Skew is worst at SS, and both ends of it are memories. The earliest sink is
``u_tcp_reassembly.u_seg_mem[5].u_macro/clk`` at 215.9 ps, 6.6 ps before the earliest register
(``u_host_if.queue_seq_3__45_``). The latest is ``u_tcp_reassembly.u_seg_mem[3].u_macro/clk`` at
270.3 ps, 4.9 ps after the latest register (``u_merge_window.slot_wide_51_``). At FF the earliest
is the same memory at 128.0 ps and the latest ``u_merge_window.u_win_bank[3]`` at 166.0 ps
(``u_seg_mem[3]`` 164.8 ps).

The two paths at SS share the trunk down to ``clkbuf_3_4__f__019253_``. Arrivals are at each
cell's input and output, and loads are those of the cell's output net:

================================================ ==================== ====== ====== =====
cell                                             master               in ps  out ps loads
================================================ ==================== ====== ====== =====
core_clk (port)                                  \-                   \-     0.0    1
u_clock_mux_core.u_mux                           AO22x2_ASAP7_75t_SL  26.0   54.1   1
clkbuf_0__019253_                                BUFx16f_ASAP7_75t_SL 54.6   79.0   3
clkbuf_2_1_0__019253_                            BUFx10_ASAP7_75t_SL  83.3   113.2  3
clkbuf_3_4__f__019253_                           BUFx12f_ASAP7_75t_SL 115.4  138.3  8
*to u_seg_mem[5]*
clkbuf_leaf_18__019253_                          BUFx12f_ASAP7_75t_SL 141.2  165.9  10
u_tcp_reassembly.u_seg_mem[5].u_clock_gate.u_icg ICGx4_ASAP7_75t_SL   167.9  213.4  1
u_tcp_reassembly.u_seg_mem[5].u_macro/clk        \-                   215.9  \-     \-
*to u_seg_mem[3]*
clkbuf_leaf_24__019253_                          BUFx10_ASAP7_75t_SL  141.7  168.3  4
clkbuf_5_14__f__019253_                          BUFx10_ASAP7_75t_SL  170.6  206.0  16
u_tcp_reassembly.u_seg_mem[3].u_clock_gate.u_icg ICGx4_ASAP7_75t_SL   218.8  268.0  1
u_tcp_reassembly.u_seg_mem[3].u_macro/clk        \-                   270.3  \-     \-
================================================ ==================== ====== ====== =====

Of the 54.4 ps, 50.9 ps lie ahead of the gates. ``u_seg_mem[3]`` passes one buffer more
(``clkbuf_5_14__f__019253_``, 35.4 ps with 16 loads), and its gate stands 67.5 um from that buffer,
which takes 12.8 ps of wire. The other 2.7 ps come from ``clkbuf_leaf_24__019253_`` and its wire,
against ``clkbuf_leaf_18__019253_``. The gate itself takes 3.7 ps more on the slower edge (49.2
against 45.5 ps).

Every memory's path, at SS:

================ ========================= ===== ======== ======== ========= ========= =========
memory           net of the gate           level driver   distance gate's    gate      memory
                                                          um       input ps  delay ps  ps
================ ========================= ===== ======== ======== ========= ========= =========
u_seg_mem[5]     clknet_leaf_18__019253_   4     BUFx12f  14.4     167.9     45.5      215.9
u_seg_mem[0]     clknet_5_12__f__019253_   5     BUFx12f  21.2     200.9     47.4      250.1
u_seg_mem[6]     clknet_5_17_0__019253_    5     BUFx4f   17.6     201.6     47.6      251.4
u_win_bank[1]    clknet_5_22__f__019253_   5     BUFx12f  22.5     204.8     47.5      254.2
u_seg_mem[4]     clknet_5_17_0__019253_    5     BUFx4f   60.5     204.5     47.8      254.5
u_seg_mem[1]     clknet_5_12__f__019253_   5     BUFx12f  47.1     204.6     47.7      254.6
u_win_bank[4]    clknet_5_23__f__019253_   5     BUFx12f  32.2     204.6     48.2      254.8
u_seg_mem[7]     clknet_5_21__f__019253_   5     BUFx12f  21.7     205.8     48.1      255.9
u_win_bank[7]    clknet_5_20__f__019253_   5     BUFx12f  30.9     206.7     48.3      257.2
u_win_bank[5]    clknet_5_23__f__019253_   5     BUFx12f  32.9     208.0     48.5      258.3
u_win_bank[2]    clknet_5_23__f__019253_   5     BUFx12f  43.4     207.8     48.4      258.4
u_win_bank[0]    clknet_5_21__f__019253_   5     BUFx12f  40.9     209.8     48.6      260.2
u_win_meta       clknet_5_23__f__019253_   5     BUFx12f  58.6     210.3     48.6      261.1
u_win_bank[6]    clknet_5_20__f__019253_   5     BUFx12f  54.5     211.3     48.9      262.2
u_win_bank[3]    clknet_5_20__f__019253_   5     BUFx12f  80.4     212.2     49.1      263.8
u_seg_mem[2]     clknet_5_14__f__019253_   5     BUFx10   41.5     214.3     48.8      265.0
u_seg_mem[3]     clknet_5_14__f__019253_   5     BUFx10   67.5     218.8     49.2      270.3
================ ========================= ===== ======== ======== ========= ========= =========

The distance is from the net's driver to the memory's clock pin, beside which the gate stands.
The registers' median is 235.8 ps at SS, and 99% of them arrive by 263.3 ps.

Cause
~~~~~

Three things set the skew, all of them in how the gates are hung.

``u_seg_mem[5]`` is early because its candidates were all early. The stage counts as a leaf every
net with no buffer among its loads, and that includes 25 nets that feed only clock gates (those of
the group filter's entries, of lane buffer B's entries and 23 of the 40 word gates of release 1.1).
The tree builder balances those gates against the registers behind them, so their nets stand at
levels 4 and 5 (153 to 185 ps at SS), and the 1,536 word-gated registers still arrive at 236.1 to
250.8 ps. The four nets nearest ``u_seg_mem[5]`` are such nets of the multicast lanes' word gates,
and their parents and grandparents are earlier still, so every candidate gave 163 to 216 ps. The
stage took the latest of them, ``clknet_leaf_18__019253_``, which also feeds nine word gates of
lanes A and B. Its log at the tree stage already read::

    memory clock u_tcp_reassembly.u_seg_mem\[5\].u_macro from clknet_leaf_18__019253_, expected 219.8 ps against a leaf median of 244.6 ps

The other 16 gates hang on level-5 nets, most of which feed leaf buffers, and their memories arrive
at 250.1 to 270.3 ps, later than 95% of the registers. ICGx4 takes 45 to 49 ps at SS, more than a
buffer level of the tree (about 25 to 35 ps with its wire), and the level-5 nets' drivers stand in
the register area, up to 80 um from the memories' pins, which adds up to 15 ps of wire. With each
gate's present delay added, a leaf net would put the memories at 285 to 316 ps, and a level-4 net at
217 to 233 ps. The choice was made on placement estimates, which put ``u_seg_mem[3]`` at 263.4 ps
against a leaf median of 244.6 ps, and the routed layout moved both (270.3 ps against 232.1 ps).
``clknet_leaf_24__019253_``, its grandparent, now gives 232.6 ps.

Two gates hang on ``clknet_5_17_0__019253_``, whose driver is a ``BUFx4f`` that the builder chose
while its one load was ``clkbuf_6_2__f__019253_``. With the two ICGx4 inputs, one of them 60.5 um
away, the buffer takes 31.3 ps, against 18.6 ps for the single-load ``BUFx4f`` two levels above it.
The 328 registers behind it are the latest of all (254.2 to 265.4 ps), and without them the
registers span 31.5 ps. On placement estimates, taking the two gates off that net moves
``u_merge_window.slot_wide_51_`` 19.7 ps earlier and narrows the registers' span from 34.5 ps to
22.3 ps.

Skew without the memories would be 42.9 ps at SS, so the memories add 11.5 ps at SS and 15.2 ps at
FF directly, and the loaded ``BUFx4f`` adds 11.4 ps to the registers' own spread (42.9 against
31.5 ps). How much of the remaining 31.5 ps is new in release 1.1 was not measured, since release
1.0's report gives the skew with the memories only.

A later release would:

* count as leaf nets only nets that drive register clock pins, so that no gate lands on a
  clock-gate net (``u_seg_mem[5]`` would then come to a level-5 net like the others),
* aim at the median arrival at the registers' clock pins, and time each candidate with the gate
  connected to it, rather than take the delay measured on the nearest leaf for all of them,
* hang no gate on a net whose driver was sized for fewer loads, or resize that driver after the
  gates are hung,
* balance the gated branches where no level fits, because ICGx4 is slower than a tree level: for
  example each gate fed from a level-4 net through a buffer of its own, or the gates left on the
  clock so that the builder places them as it places the word gates.

The first change alone would leave ``u_seg_mem[3]`` against the earliest register, about 48 ps,
and the memories come to the registers' median (235.8 ps) only with the last. None of these was
tried, so their effect on skew is an estimate from the figures above.
