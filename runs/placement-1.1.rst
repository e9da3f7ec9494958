Placement along the data flow
=============================

Release 1.0 left ``u_merge_window``'s slot logic in the north-west, beside capture A and the
keep-out (run record Baseline of release 1.0). Release 1.1 places the units along the data flow of
the specification's Placement section by unit guides that the floorplan script writes by query.
This record gives the trials that chose the method, the review of the plan, the runs that followed
it, and why the wire-length goal is missed.

All runs use the netlist of ``ef04310`` (memory clock gates), 84,805 cells, and 8 threads unless
noted. Wire length at global placement is the placer's final HPWL. Routed wire is the router's
total of the route stage.

Trials at global placement
--------------------------

The first trials ran to global placement only, before the plan was written down and reviewed.
Their figures come from the placer's logs of those runs.

=================================================== ============ ===========================
method                                              HPWL um      window's logic
=================================================== ============ ===========================
none (release 1.0, its own netlist)                 667k         north-west
none                                                684k         north-middle
fences (inclusive regions) for every cell           952k to 958k along the flow
fences for the registers alone                      1.39M-1.56M  along the flow
random seed in each guide at 0.6, then placement    833k         along the flow
random seed in each guide at 0.8, then placement    779k         along the flow
random seed, then the wire-length start             736k         order lost
each unit's start mapped by rank on each axis       669k         back to the north-west
each unit spread in columns over its guide (P1)     772k         along the flow
=================================================== ============ ===========================

Fences cost about 40% of wire length, because the placer solves each region on its own and a
unit's cells can then not move towards the units that they talk to. A seed alone keeps the order
only if it is strong enough: the start of the whole design by wire length pulls the slot logic back
to the north-west from any seed that keeps its shape. The method taken spreads each unit's cells
evenly over its guide, in columns by their order along x from the wire-length start and within a
column by their order along y, and the timing-driven placement goes on from there.

Review of the plan
------------------

The plan (the Placement section and the floorplan of run P1) was then read by a reader who had no
part in it and had only the specification and the plan. Its six faults are DR-45 to DR-50 of the
design review, with the runs that cover them. Runs P2 to P6 tried the review's fixes and two more
ideas for the wire, each at global placement with 4 threads (P1 ran at 8).

==== ========================================================== =========== ===============
run  change against P1                                          HPWL um     window's logic
==== ========================================================== =========== ===============
P1   guides at 0.80, the window's guide cut from the east        771,548     along the flow
P2   guides at 0.70, the window's guide its whole slot (DR-46)   797,867     along the flow
P3   guides at 0.70 (DR-48)                                      786,528     along the flow
P4   as P3, placement density 0.72 instead of 0.62               818,489     along the flow
P5   each unit's start scaled into its guide, shape kept         664,701     north-west
P6   the slot logic in a guide of its own west of the window's   820,932     along the flow
==== ========================================================== =========== ===============

A looser seed (P2, P3) or a denser placement (P4, where the placer stops sooner and keeps more of
the seed) lengthens the wire. P5 keeps each unit's shape but loses the order: the slot logic returns
to the north-west and capture A's front end moves south, as in release 1.0. P6 stretches the slot
logic over the height of the window's slot. P1 was kept.

Run P1 through routing
----------------------

P1 ran through the whole flow with the spare-cell and leakage-recovery stages passing the layout
through. The clock tree, with the memory clock gates beside the macros, gave core_clk an insertion
of 239.8 to 287.5 ps and a skew of 47.7 ps at SS over 17,511 sinks, macros included (limits 350 ps
and 80 ps). Global routing ended with 405 tracks over on 386 gcell edges and no edge short of
tracks, its tightest area at (194.9, 114.0) um in the window's logic. Detailed routing ended with no
marker and 918,802 um of wire. After the ECO, setup at SS was +4.5 ps and hold at FF +19.4 ps
(func) and +8.7 ps (shift). The worst setup path runs from ``u_replay_reparser.out_seq_2_`` to
``u_merge_window.dec_beyond`` through 36 cells of the sequence comparison, 893 ps of cell delay with
no net above 2 fF, so it is set by the logic and not by the placement.

Routed wire by unit, release 1.0 (final) against P1 (route stage):

================== ========== ========== =======
unit               1.0 um     P1 um      change
================== ========== ========== =======
u_merge_window     274,554    368,728    +94,174
u_tcp_reassembly   109,201    117,509    +8,308
u_replay_reparser  67,528     71,121     +3,593
u_mcast_reparser   74,597     57,220     -17,377
u_out_stage        71,149     65,626     -5,523
u_host_if          53,814     62,502     +8,688
other units        173,884    176,096    +2,212
all nets           824,727    918,802    +94,075
================== ========== ========== =======

The whole increase is the window's own wire. Its slot logic (the eight 256-bit slot arrays, the
one-hot decode and the two-level scan, about 2,500 registers and 22,000 gates that leave their
cluster by 129 nets) sits as one compact block wherever the placer has room when it is free. Spread
over the window's guide it mixes with the write queue and the decoded data, and its 256-way selects
and scans take longer wires. The reparser buses shrink (mcast_reparser -17,377 um) and the read
data from the banks to out_stage falls from 26,462 to 23,105 um, but not by as much.

ECO hold margin
---------------

The ECO of P1 was repeated with a hold margin of 10 ps instead of 20 ps, on a copy of P1's routed
database. The flow's and the sign-off's hold agreed in release 1.0 (func FF +20.1 ps after the ECO
and +19.6 ps in the sign-off), so the 20 ps was margin alone.

=========================== ============= =============
figure                      margin 20 ps  margin 10 ps
=========================== ============= =============
hold buffers of the ECO     4,085         1,599
cells (taps and fill aside) 103,634       101,148
cell area um2               14,937.2      14,745.6
setup at SS, func           +4.5 ps       +4.5 ps
hold at FF, func            +19.4 ps      +12.4 ps
hold at FF, shift           +8.7 ps       +9.1 ps
routed wire um (ECO)        921,643       919,794
=========================== ============= =============

The margin of 10 ps was taken (commit ``f6ddb2e``).

Wire-length goal
----------------

The goal of 742,000 um of routed wire is missed. P1 routes 918,802 um, and none of the five other
placements that keep the data flow gives less wire at global placement. The one below P1 (P5)
returns to release 1.0's placement, which routed 824,727 um. The goal asks for 10% less than that
free placement, while every trial that places the units along the flow costs wire in the window's
slot logic. What limits it is the slot logic's shape: a wide block with a narrow interface that is
shortest when it is compact, and that a placement along the flow spreads.

Not run or not checked
----------------------

* P1 was not repeated at 4 threads, so its HPWL is compared with runs at another thread count.
* P2 to P6 ran to global placement only, and were judged by wire length and the picture, not by
  timing or routing.
* The trials of the first table have no record beyond their HPWL and picture.
* The global placement trials ran with the spare-cell stage passing through.
