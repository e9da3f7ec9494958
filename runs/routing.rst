Routing
=======

Routing runs in two stages. ``make groute`` routes globally on M2 to M7, with every
layer's capacity cut by a quarter, reads the slack on the global routes, repairs setup and
hold in both modes at SS and FF and routes the touched nets again. The stage stops with
its congestion map if a route is left with overflow. ``make route`` checks antennas, routes
in detail and extracts the wires. Timing is then reported for each mode and corner in a
session of its own, as the sign-off does.

Global route
------------

Every global route so far ended without overflow. The router reports edges over the
reduced capacity, all with free tracks left, and the tightest places are the mouths of the
memory pin channels (x = 226 to 229 um, left of the first window column, and x = 149 um
and 176 um between the segment rings)::

    [INFO GRT-9011] Tightest area (175.6, 42.2) (177.8, 44.5) um: 108% of what detailed routing
                    can fill; 0.1% of the die is above 100%.
    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.

Over four runs, setup at SS read up to 20 ps worse on the global routes than on the
placement before this stage's repair, and 3 to 33 ps better after detailed routing and
extraction than on the global routes.

Detailed route
--------------

The router ends with no marker after five to eight passes and 25 to 35 s on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.
    router markers: 0
    wiring faults: 0
    antenna violations: 0

ASAP7 has no antenna rules, so the antenna check finds nothing by construction.

Figures
-------

Last run of ``make final`` on the RTL with 16,536 flops, core_clk in functional mode, setup at
SS and hold at FF, each stage's database timed in sessions of one mode and corner:

================== ============ ============ =========== ==================
stage              setup WNS    setup TNS    hold WNS    design area
================== ============ ============ =========== ==================
clock trees        +12.1 ps     0            +9.8 ps     24,776 um2
global route       +12.2 ps     0            +9.9 ps     24,997 um2
detailed route     +15.5 ps     0            +10.0 ps    24,997 um2
================== ============ ============ =========== ==================

Every other clock and the shift mode meet setup and hold at both corners at every stage
(shift mode hold +10.0 ps at FF after routing). The design area holds the 17 memories. The
final layout holds 700,763 filler cells.

Run times and peak memory of that run, on 8 threads:

========== ========= ==========
stage      time      memory
========== ========= ==========
cts        3 min 14  5.5 GB
groute     1 min 49  5.3 GB
route      50 s      4.3 GB
final      4 s       0.9 GB
========== ========= ==========

Each set of timing reports takes about 1 min, the GDS about 1 min and each hand-off view
session 15 s. The whole chain from a changed netlist to the hand-off views takes about 15
minutes.
