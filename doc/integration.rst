Moraine-MRG integration notes
=============================

``moraine_mrg`` is a hard block with a 2:1 outline, long edges north and south. The NIC places four
instances, each beside the PCS hard macros of its pair of 25GbE ports, which sit against the block's
west edge. The function and the ports are given in the specification and the interface
specification.

Release 2.1 is a new layout of the 1.171875 GHz speed grade (core_clk at 853.333 ps) with five faults
of release 2.0's RTL mended and the rx resets synchronized into core_clk on clock edges, in the same
outline, with the same pins, memories and port budgets as release 2.0. It serves the 1.03125 GHz grade as well,
since the block's period is a longest period: a top may clock it at 969.7 ps or at 853.333 ps, with
the same budgets at the ports in ns and the same views. The hand-off SDC clocks core_clk at 853.333 ps; at 969.7 ps every
setup check on core_clk gains 116.4 ps and hold checks are unchanged. The reset bound of one core
period is 853.333 ps. The clock, lane and reset figures below are release 2.1's (layout of cccea27);
the other tables give release 1.1's layout where they name it.

Release 1.2 is release 1.1's layout with a change of the window made in metal and vias on spare
cells (``make eco-handoff`` writes its views into ``build/release-1.2/handoff``). Its cells, places,
pins, outline and clock tree are release 1.1's, so the figures below hold for both releases unless a
row names release 1.2. Release 1.2's lane table and view check give the same figures as release
1.1's (worst lane mismatch -21.5 ps, views within 2 ps of the block, worst -0.8 ps), from the
recorded run of release 1.2 (run record Release 1.2).

Figures come from the layout of release 1.1 at commit 4f68a7c, built in a clean checkout (``make
final handoff``, RTL of d075562), and its runs, as the Source column of each table or the text
names. The layout and the hand-off views were written at 9159763, which the hand-off record names,
and 4f68a7c changes only the sign-off goals. Figures are refreshed from the final layout by the same
targets, and each will change with the layout unless it is a limit or a floorplan setting.


Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Item
     - Value
     - Source
   * - die
     - 315.36 x 157.68 um (49,726 um2), origin at the south-west corner
     - floorplan (``DIE_SIZE``), fixed since the RTL freeze
   * - core
     - 311.04 x 153.36 um (47,701 um2), 2.16 um inside the die on every side
     - floorplan
   * - utilization
     - 56.1% of the core with the macros, against the floorplan's start of 52%
     - ``make check-cells``, layout of 4f68a7c
   * - keep-out
     - x 7.5 to 32.5 um, y 66.34 to 91.34 um
     - floorplan
   * - signal pins
     - 415 rectangles of 0.024 x 0.084 um, each on the die edge
     - LEF of the hand-off, layout of 4f68a7c

The outline follows from the synthesized cell area at the starting utilization of 52%, and has
been fixed since the RTL freeze at d632b7d. The lane buffers, the pass flag and the spare slots
added after the freeze (9625c64 and 6d39fc7) raised the utilization of the same core from 52.9% on
the layout of b60947e to 56.1% on that of f3a9066, and release 1.1 keeps that figure.


Pins
----

Pin positions count from the die's south-west corner. The hand-off lists every pin with its edge,
layer and position in ``moraine_mrg.pins.csv``, from which the table below is taken (layout of
4f68a7c).

.. list-table::
   :header-rows: 1
   :widths: 9 7 7 45 32

   * - Edge
     - Layer
     - Pins
     - Order
     - Position
   * - west
     - M4
     - 38
     - rxb_lane[17] to rxb_lane[9], rxclk_b, rxb_lane[8] to rxb_lane[0], then the keep-out, then
       rxa_lane[0] to rxa_lane[8], rxclk_a, rxa_lane[9] to rxa_lane[17], from south to north
     - y 47.628 to 64.908 um (port B, rxclk_b at 56.268) and 92.796 to 110.076 um (port A,
       rxclk_a at 101.436), 0.96 um apart
   * - north
     - M5
     - 134
     - host_in_valid, host_in_last, host_in_data[0] to [63], host_in_ready, then the same for
       host_out_*, from west to east
     - x 45.036 to 96.108 um, 0.384 um apart
   * - east
     - M4
     - 140
     - out_valid, out_first, out_last, out_gap, out_ready, out_len, out_seq, out_data, each bus
       from bit 0, from south to north
     - y 25.452 to 132.204 um, 0.768 um apart
   * - south
     - M5
     - 103
     - scan_in and scan_out of chains 47, 46, then 0 upwards in pairs, on both sides of scan_mode,
       scan_en, core_rst_n, rxa_rst_n, rxb_rst_n, scan_clk, core_clk
     - x 11.340 to 304.044 um, with the seven control pins at 151.932 to 163.452 um, 1.92 um apart

The two ports mirror each other about the keep-out, each clock in the middle of its 18 lanes.


Keep-out
--------

A keep-out of 25 x 25 um is centred 20 um inside the midpoint of the west edge, for the die's
thermal and process monitor beside the SerDes. The block places no cells there and leaves M1 to M4
free, and the LEF leaves it open on these layers. M5 to M7 cross it: the block's M5 and M6 straps,
its M7 supply pins and some signal wires on M5 to M7 run over it (final DEF of 4f68a7c).


Spare cells
-----------

The block carries spare cells for metal-only changes, in clusters of nine RVT cells: two INVx2, two
NAND2x1, a NOR2x1, an AO22x1 and a DFFHQNx1 flop without scan, with a TIEHI and a TIELO cell of the
cluster's own. The layout of 4f68a7c holds 58 clusters (522 cells, 51.6 um2). They are spread over
the logic, one in each 40 um tile whose rows are at least 30% filled, and one in each 20 um quarter
of a tile where merge_window and the two reparsers hold at least half of the registers, which gives
50 clusters in quarters and 8 in whole tiles. The rule is given in the specification, section Spare
cells.

Every input is tied to the cluster's tie cells, high on the NOR2 and low on all others, so that no
series stack conducts, and every output is left open. The flops take their clock from core_clk and
are sinks of its tree, because a register with a tied clock would be reported unclocked. Spare cells
are held in place and kept out of repair, and the hand-off netlist names them
``spare_<cluster>_<cell>`` (``spare_0_nand2_1``, ``spare_0_tiehi``). A metal-only change uses them
by connecting a spare's pins by metal and removing its inputs' connection to the tie cell.

Release 1.2 uses 23 spare cells of nine clusters around merge_window (spare_16, 24 to 27 and 34 to
37): eight AO22x1, four DFFHQNx1, six INVx2, four NOR2x1 and one NAND2x1. Its layout leaves 499
spare cells: 110 INVx2, 115 NAND2x1, 54 NOR2x1, 50 AO22x1 and 54 flops, with the 116 tie cells, all
of which still drive a spare input. ``build/release-1.2/patch/spares.csv`` lists the cells used and
their places.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 13 21 19 19

   * - Pin
     - Source
     - Frequency
     - Insertion at the sinks, worst of SS and FF
     - Mean arrival at the registers, SS / FF
     - Notes
   * - core_clk
     - NIC clock generator
     - 1.171875 GHz, or 1.03125 GHz
     - 272.4 ps, skew 47.1 ps
     - 212.4 / 141.3 ps
     - limits 350 ps and 80 ps, macros included
   * - rxclk_a
     - PCS port A
     - 781.25 MHz
     - 85.8 ps
     - 80.2 / 51.7 ps
     - data on both edges, limit 350 ps
   * - rxclk_b
     - PCS port B
     - 781.25 MHz
     - 88.4 ps
     - 83.0 / 52.3 ps
     - data on both edges, limit 350 ps
   * - scan_clk
     - test pin
     - 100 MHz
     - not measured
     - not measured
     - shift only

Insertion and skew come from ``make check-clock``, and the mean arrivals from the hand-off sessions
(``references.csv`` in each session's reports), both on release 2.1's layout (cccea27). A mean arrival is the
arrival at the clock's reference register midway between early and late. The three functional clocks
are asynchronous to each other, and the block has no generated clocks.

Each PCS port's clock and its 18 lanes must reach the block's pins matched, because the block
matches each lane to its clock only from its pins on. The constraints take the data of each lane as
valid from 160 ps before to 160 ps after each clock edge at the pins, so any skew between a lane and
its clock that the PCS or the top adds must come out of that window. Inside the block every lane's
pin-to-capture delay lies within +/-50 ps of its clock's insertion, with the worst lane at +16.3 ps
(rxa_lane[10], falling edge at SS), and the worst margin beyond the window is 59.3 ps of setup and
115.8 ps of hold over SS and FF. Every lane's data reaches its flops after its clock. The table of all
72 capture flops is ``moraine_mrg.lanes.rst`` in the hand-off (``make check-lanes``, release 2.1's
layout of cccea27; release 2.0's worst lane was -20.2 ps).


Resets
------

core_rst_n, rxa_rst_n and rxb_rst_n are active low and asynchronous, and may be asserted and
released in any order. core_rst_n resets every domain at once and is released through a two-flop
synchronizer in each. An rx reset pin is taken through synchronizers into core_clk and into its rx
clock, so that it acts on the port on clock edges while the rest of the block runs. A pulse of any
width resets the port's core-domain logic, for at least 9 core_clk cycles. The block bounds the path
from each pin to its synchronizers to one core_clk period (853.333 ps) with no hold check.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - At the ports while asserted
     - After release
   * - rxa_rst_n
     - port A takes no columns, and a frame in progress on it is dropped. Messages of a passed frame
       of port A that the window decided before the reset are still delivered on out_*. Port B,
       replay, host_in_*, host_out_* and out_* go on, and STATUS[1] reads 1.
     - port A takes columns again from the next Start
   * - rxb_rst_n
     - the same for port B, with STATUS[2]
     - as for rxa_rst_n
   * - core_rst_n
     - host_in_ready, host_out_valid and out_valid are low. Both rx domains are held in reset too.
     - host_in_ready rises at the third core_clk rising edge after core_rst_n rises, so the first
       word can be taken at the fourth. out_valid stays low until the first message

The full effect of each reset is given in the interface specification, section Resets. Each
forwarded rx clock must have at least one rising edge while core_rst_n is asserted, because the
write side of the port's receive FIFO is cleared only on rxclk edges. It must also have at least two
rising edges while its own rxa_rst_n or rxb_rst_n is asserted, so that the rx domain takes the reset.
A PCS that stops its clock in reset must restart it that long before the reset is released.

The top must bound each reset net from its source to the block's pin by a constraint of its own, in
the same form as the block's (``set_max_delay -ignore_clock_latency``, no hold check), and take it
from the chip's reset budget. The block's own part, from its pins to the synchronizers with their
recovery time, uses at most 405.8 ps of its 853.333 ps at SS, on core_rst_n to the rxclk_b
synchronizer (u_reset_sync_rxb.rst_n), whose slack is 447.5 ps (``reset_paths.csv`` of the hand-off
sessions, release 2.1 layout). An rx reset pin has at least 591.7 ps to its synchronizers. These
sessions time the pins without a driving cell. With the BUFx4_ASAP7_75t_R driver of the block's
constraints the worst path has 440.6 ps of slack (flow timing after the leakage recovery, asynchronous
group at SS, release 2.1 layout).

The Liberty views hold the block's bound in another form. Each reset pin has a setup check against
every clock whose synchronizer it reaches (core_rst_n against core_clk, rxclk_a and rxclk_b,
rxa_rst_n against rxclk_a and core_clk, rxb_rst_n against rxclk_b and core_clk), and each check
includes that clock's early insertion at the synchronizer, up to 206.3 ps for core_clk at SS and
138.2 ps at FF (release 2.1 layout). A top timed with the views therefore reads that much more slack on a reset pin than
the block has, and must not take the views' reset arcs as the bound of its reset nets. ``make
check-views`` compares each of these checks with the block's own path less that insertion (run
record Hand-off views, section Reset pins). On the release 2.1 layout the view check passes with the 14
checks of SS and FF among its port slacks.


Ports and budgets
-----------------

The block's constraints take each input as driven by a BUFx4_ASAP7_75t_R and each output as loaded
by 10 fF. The core_clk budgets count from the mean clock arrival at the block's registers (the
register nearest the mean serves as reference), so that the tree's insertion cancels except for the
on-chip variation on it. At the pins an input budget therefore falls that mean arrival later and an
output budget that much earlier, as the Liberty views already give. The lanes count from their clock
pin.

.. list-table::
   :header-rows: 1
   :widths: 9 34 22 22 13

   * - Edge
     - Ports
     - Input delay, max / min
     - Output delay, max / min
     - Counted from
   * - west
     - rxa_lane[17:0], rxb_lane[17:0]
     - 480 / 160 ps from the opposite edge, on both edges
     - none
     - the port's clock pin
   * - north
     - host_in_valid, host_in_data, host_in_last, host_out_ready (in); host_in_ready,
       host_out_valid, host_out_data, host_out_last (out)
     - 533 / 0 ps
     - 485 / 0 ps
     - core_clk at the registers
   * - east
     - out_ready (in); out_valid, out_first, out_last, out_gap, out_len, out_seq, out_data (out)
     - 388 / 0 ps
     - 388 / 0 ps
     - core_clk at the registers
   * - south
     - scan_in[45:0] and scan_out[45:0] in functional mode
     - 240 / 0 ps
     - 240 / 0 ps
     - core_clk at the registers
   * - south
     - scan_in[46], scan_out[46] (rxclk_a tree), scan_in[47], scan_out[47] (rxclk_b tree) in
       functional mode
     - 320 / 0 ps
     - 320 / 0 ps
     - the rx clock at its registers
   * - all
     - every data and scan port in shift mode
     - 2500 / 0 ps
     - 2500 / 0 ps
     - scan_clk at the registers

Every output is driven by a flop and every input enters a flop before any logic that reaches an
output, so no path runs from an input to an output without a register. scan_mode and scan_en must be
0 in functional mode. In shift, scan_mode = 1 selects scan_clk for all clock trees. The 48 chains
hold at most 400 flops each, and a chain of an odd number of flops inverts the data shifted through
it, because the scan flops have inverted outputs only.

The lane buffers, the pass flag and the spare slots added after the RTL freeze are internal. They
add no port and change no pin position, budget or constraint, and neither do the clock gates and
spare cells of release 1.1. The interface specification gives the three changes that they make to
the behaviour at the ports:

* the messages of a passed frame that the window decided before an rx reset of its port are
  delivered (sections Resets and Requests that meet),
* a replay message replaces a pending multicast copy of the same slot instead of being dropped
  (section Requests that meet),
* the cancel-loss event names only the copies of the other line that were dropped, and no longer
  those of replay (section Host stream).

Release 1.2 changes one more: a message whose sequence lies in the window against head at its
decision is written, where release 1.1 could drop it as beyond right after a drain and count it in
msg_beyond (section Requests that meet). No port, pin, budget or constraint changes.


Power
-----

The supply pins VDD and VSS are the block's M7 straps: 29 of each, 0.544 um wide, vertical, 10.8 um
apart, from y 2.151 to 155.529 um, with each VSS strap 0.99 um west of its VDD strap. M8 and M9
carry the top's grid, which must connect to every M7 strap, and the block routes no signal above M7.

The block's share of the chip's static IR drop is 2.5% of the supply on each rail, measured from
its M7 pins, which is 17.5 mV at the typical corner (0.70 V). The whole sign-off of release 1.1
(``runs/release-1.1.rst``, layout of 4f68a7c) measured 0.78% on VDD and 0.68% on VSS, with 86.1 mW
for the workload at TT and each SRAM counted at 3 mW (release 1.0: 0.65% and 0.62% at 129.7 mW).
Of the 86.1 mW, 51.0 mW is that flat 3 mW a macro, 8.0 mW the macros' own Liberty power and
27.1 mW the standard cells. The drop of the top's grid adds to
this, and the top must keep its drop to the block's pins within the share of the chip budget that is
left.


SRAM views
----------

The kit's views of the 17 SRAM macros are typical only. Their Liberty charges an internal power of
1.345 pJ to each transition of the clock pin and a leakage of about 129 uW to each macro, and the
sign-off's power analysis adds 3 mW a macro on top (``macro_mw`` of its power settings). The clock
gate in each SRAM wrapper, an ICGx4 placed beside the macro's clock pin, stops that pin in every
cycle that does not access the macro, so the clock-pin power follows the accesses. In scan shift the
gate is open. What rests on these views:

* the slack of paths into, out of and through the macros inside the block, which are derated by 10%
  early and late in place of slow and fast views,
* the power of the macros and with it the block's power and IR drop, which are estimates,
* the GDS, in which the macros stay empty instances, because the kit has no layout for them.

The port timing of the hand-off does not rest on them: no path from an input port reaches a macro,
and no path from a macro reaches an output port. This was read on the layout of 4f68a7c in the
functional and the shift mode, setup and hold at SS and FF, with unconstrained paths included, by
path queries from the input ports to the macros' input pins and from the macros' output pins to the
output ports.


Hand-off views
--------------

``make handoff`` builds all views into build/handoff from the final database and the parasitics of
the leakage-recovery stage, writing each timing view in a session with its corner alone. It then
runs ``make check-lanes`` and ``make check-views`` and writes their result lines to
``moraine_mrg.record.txt``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - View
     - File
     - Corner
     - Content
   * - GDS
     - ``moraine_mrg.gds``
     - none
     - the final layout with its filler cells, merged with the kit's cell layouts. The SRAM macros
       are empty instances
   * - LEF
     - ``moraine_mrg.lef``
     - none
     - abstract with the signal pins, the VDD and VSS pins on M7, and obstructions on M1 to M7 over
       the die but for the keep-out on M1 to M4
   * - Liberty
     - ``moraine_mrg.ss.lib``, ``moraine_mrg.ff.lib``
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
     - timing model from the functional constraints without their driving cell. The clock-to-output
       arcs hold no on-chip variation, so the top applies its derates to the view as to a cell. The
       setup and hold checks already hold the block's 5%
   * - netlist
     - ``moraine_mrg.v``
     - none
     - routed Verilog netlist with the scan chains stitched. Each register has the name of its RTL
       bit with the brackets as underscores (``u_rx_fifo_a.rd_gray_3_``)
   * - SPEF
     - ``moraine_mrg.ss.spef``, ``moraine_mrg.ff.spef``
     - SS, FF
     - parasitics of the routed block. The kit has one set of extraction rules, so both files hold
       the same extraction
   * - SDC
     - ``moraine_mrg.func.sdc``, ``moraine_mrg.shift.sdc``
     - both
     - constraints of the functional and the scan shift mode
   * - pin order
     - ``moraine_mrg.pins.csv``
     - none
     - every pin with its edge, layer and position
   * - lane table
     - ``moraine_mrg.lanes.csv``, ``moraine_mrg.lanes.rst``
     - SS, FF
     - setup and hold margin and data-to-clock mismatch of all 72 capture flops
   * - record
     - ``moraine_mrg.record.txt``
     - SS, FF
     - the commit at which the views were written and the result lines of the lane and view checks

The Liberty views are held to the block's own timing at every port by ``make check-views`` (Own
checks, section Hand-off views), within 2 ps for setup, recovery and hold. The timing model leaves
out the paths through the CON to SN arc of a full or half adder, so the block is timed for this
comparison without those arcs, and what the left-out paths take from a port is held apart to a
quarter of the clock uncertainty that the top keeps for each check (7.5 ps for setup, 2 ps for
hold). On such a port the view reads that much more slack than the block has. The reset pins are
compared after the synchronizer clock's insertion as given under Resets. On the layout of 4f68a7c
all 1638 slacks of SS and FF pass. The largest difference is -0.8 ps, on the setup of scan_out[10]
at SS, where the view reads less slack than the block, and the left-out paths take nothing from any
port (record of the hand-off). The block's timer credits an output with the clock tree that its
launching register shares with the budget's reference register, up to 25.1 ps at SS (scan_out[35]
and scan_out[36]), which a view cannot carry, so the views are that much pessimistic on such
outputs.
