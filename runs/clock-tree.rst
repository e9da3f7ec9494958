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
