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

The memory clock pins are taken off before the build and each is joined afterwards to the
nearest leaf net of the ungated core tree, 4 to 21 um from the leaf buffer. The memories
then arrive within the spread of the registers (249.9 to 267.7 ps against 230.7 to 267.7
ps at SS after routing), so no separate macro tree exists.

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

Run of ``make final`` on the present RTL (16,536 flops), SS and FF:

=============================== ========= ========= ============ ============
figure                          after CTS after CTS after route  after route
                                SS        FF        SS           FF
=============================== ========= ========= ============ ============
core_clk insertion              290.3 ps  185.2 ps  267.7 ps     167.1 ps
core_clk skew, memories in      44.8 ps   35.1 ps   37.0 ps      26.1 ps
rxclk_a insertion               92.2 ps   56.6 ps   85.8 ps      53.4 ps
rxclk_b insertion               94.6 ps   59.4 ps   88.5 ps      55.8 ps
scan_clk skew (shift)           \-        \-        37.3 ps      26.1 ps
=============================== ========= ========= ============ ============

After CTS the figures rest on placement estimates with the clock wires on M5, after route
on the extracted wires. The limits are 350 ps of insertion and 80 ps of skew for core_clk.

Hold repair in both modes at 10 ps of margin added 2,564 buffers at this stage. The match of
each lane's data delay to its forwarded clock (within 50 ps) is not judged by this stage.
