Moraine-MRG integration notes
=============================

``moraine_mrg`` is a hard block with a 2:1 outline, long edges north and south. The NIC places four
instances, each beside the PCS hard macros of its pair of 25GbE ports, which sit against the block's
west edge. The function and the ports are given in the specification and the interface
specification.


Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Item
     - Value
     - Source
   * - die
     - 315.36 x 157.68 um (49,726 um2)
     - final layout of commit 02e54a0
   * - core
     - 311.04 x 153.36 um (47,701 um2), 2.16 um inside the die on every side
     - final layout of commit 02e54a0
   * - utilization
     - 52.9% of the core with the macros, against the specification's start of 52%
     - ``make check-cells`` on that layout

The outline follows from the synthesized cell area at the specification's starting utilization of
52%. It has not changed since the first placement, and the RTL that it was built for (commit
d632b7d) is ready to be frozen. The pin order of the delivered layout is in the hand-off
(``make handoff``, file ``moraine_mrg.pins.csv``). The pins of each edge are listed under Ports and
budgets.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Pin
     - Source
     - Frequency
     - Notes
   * - core_clk
     - NIC clock generator
     - 1.03125 GHz
     - South edge. The block's tree has at most 350 ps of insertion and 80 ps of skew.
   * - rxclk_a
     - PCS port A
     - 781.25 MHz
     - West edge, north of the keep-out, in the middle of its lanes. Data on both edges.
   * - rxclk_b
     - PCS port B
     - 781.25 MHz
     - West edge, south of the keep-out, in the middle of its lanes. Data on both edges.
   * - scan_clk
     - test pin
     - 100 MHz
     - South edge. Shift only.

The three functional clocks are asynchronous to each other, and the block has no generated clocks.
The forwarded clocks must reach the block's pins with the same delay as their lanes, because the
block matches each lane to its clock only from its pins on.


Resets
------

core_rst_n, rxa_rst_n and rxb_rst_n are active low and asynchronous, and may be asserted and
released in any order. The block synchronizes each release into each domain that uses it. An rx
reset alone leaves the other port, replay, the host stream and the merged output running. The effect
of each reset is given in the interface specification, section Resets.

Each forwarded rx clock must have at least one rising edge while its port is held in reset, by its
own reset or by core_rst_n, because the write side of the port's receive FIFO is cleared only on
rxclk edges. A PCS that stops its clock in reset must restart it before the reset is released.


Ports and budgets
-----------------

The block's constraints assume the external delays below, counted from the mean clock arrival at its
port registers. The top must meet them with its own routing and the neighbours' timing.

.. list-table::
   :header-rows: 1
   :widths: 10 8 50 32

   * - Edge
     - Pins
     - Ports
     - Assumed at the pins
   * - west
     - 38
     - rxclk_a and rxa_lane[17:0] north of the keep-out, rxclk_b and rxb_lane[17:0] south of
       it
     - data valid 160 ps before and after each clock edge
   * - north
     - 134
     - host_in_*, host_out_*
     - input delay 533 ps, output delay 485 ps
   * - east
     - 140
     - out_*
     - input delay 388 ps, output delay 388 ps
   * - south
     - 103
     - core_clk, scan_clk, core_rst_n, rxa_rst_n, rxb_rst_n, scan_mode, scan_en, scan_in[47:0],
       scan_out[47:0]
     - scan ports timed to scan_clk in shift

scan_mode and scan_en must be 0 in functional mode. In shift, scan_mode = 1 selects scan_clk for all
clock trees. The 48 chains hold at most 400 flops each. The scan flops have inverted outputs only. A
chain of an odd number of flops inverts the data shifted through it.


Keep-out
--------

A keep-out of 25 x 25 um is centered 20 um inside the midpoint of the west edge, for the die's
thermal and process monitor beside the SerDes. The block places no cells there and leaves M1 to M4
free. M5 to M7 may cross it.


Power
-----

The block's supply pins are its M7 straps. M8 and M9 carry the top's grid, which must connect to all
M7 straps, and the block routes no signal above M7.

The block limits its static IR drop to 2.5% of the supply on each rail, measured from its M7 pins
with each SRAM counted at 3 mW. The drop of the top's grid adds to this. The top must keep its drop
to the block's pins within the share of the chip budget that is left.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Content
   * - GDS
     - layout of the cells and wires; the kit's SRAM macros have no layout and stay empty instances
   * - LEF
     - abstract with pins, obstructions and the keep-out
   * - Liberty
     - timing model at SS (0.63 V, 100 C) and at FF, each written in a session with its corner
       alone, from the functional SDC without its driving cell
   * - netlist
     - routed Verilog netlist with the scan chains stitched; each register bit has the name of its
       RTL bit (``u_rx_fifo_a.rd_gray[3]``)
   * - SPEF
     - parasitics of the routed block at each corner
   * - SDC
     - constraints of the functional and scan shift modes
   * - pin order
     - pins of each edge in placement order
   * - lane table
     - setup and hold margin and data-to-clock mismatch of all 36 lanes at SS and FF

``make handoff`` builds all views into build/handoff from the database of the ECO stage of a
clean checkout.
