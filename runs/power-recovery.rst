Leakage recovery against the router's own
=========================================

After the ECO, the leakage recovery stage (``flow/recover.tcl``) moves cells one threshold up where
slack allows. Setup at SS must keep 10 ps (``RECOVER_SETUP_MARGIN``), hold under 10 ps
(``RECOVER_HOLD_MARGIN``) may get no worse, and clock cells, registers, held cells and the cells on
port nets keep their threshold. Every swap keeps the cell's footprint, so the routes and the ECO's
extraction stay valid. The router has a power recovery of its own, ``repair_timing
-recover_power``. This record compares the two on release 1.1's layout.

Runs
----

Both start from the ECO database of release 1.1 with the ECO's SPEF, in one session with the SS and
FF corners and both modes (``flow/corners.tcl``, ``flow/modes.tcl``), in the environment that the
Makefile's ``recover`` target gives, with ``ECO_DB`` set to a copy of that database and
``RESULTS_DIR`` to a folder of its own. The stage's result is that of the build (8 threads). The
stage was run again at 4 threads for its time, and wrote the same ``recover.csv``. The router's
recovery runs in ``flow/recover_tool.tcl`` at the stage's margins. Because it also resizes cells,
the script then places the changed cells and routes their nets again as the ECO stage does, and
extracts the result. Each script ran in a session of the layout tool at 4 threads (the command that
``tools/tools.mk`` names ``PNR``): ``flow/recover.tcl``, ``flow/recover_tool.tcl``, and
``flow/recover_tool.tcl`` again with ``RECOVER_SETUP_MARGIN=12``. The router's command was::

    repair_timing -recover_power 100 -setup_margin 10 -hold_margin 10

The options were also tried one at a time in sessions of the same start without the placement and
routing steps: ``-recover_power 50`` and ``20``, ``-few_cells`` and ``-skip_size_down``.

Each result was then read in a session of the same environment, the stage's and the start with the
ECO's SPEF, the router's with its own extraction. The slacks are the worst of each scene, and the
violations those of slew and capacitance. Leakage is summed from the typical libraries as the stage
sums it (the leakage group on VDD that names no state), and the SLVT share is that of
``scripts/checks/cell_count.py`` on each netlist. core_clk skew is the clock insertion report's at
SS.

At the stage's margins the router's recovery resized 14,510 cells, which left setup at SS under the
margin. It then added two hold buffers and took the whole repair back::

       3f |       0 |   14510 |        0 |      0 |     0 |    -0.4% |    9.339 |       -0.7 |      1 | u_merge_window.slot_full_149_/D
    [INFO RSZ-9930] The repair is taken back (WNS 9.339, TNS -1.1, area -0.6%): it saved no area, or it cost slack.
    [WARNING GRT-1347] This repair removed the detailed wires of 70 net(s) that it changed. Run detailed_route to wire them again.

The netlist came out unchanged, but 70 nets had lost their detailed wires. Timing on the ECO's SPEF
does not show that, since the parasitics stay annotated. The script's routing step wired them again
with no marker and no wiring fault. ``-recover_power 50`` and ``20`` resized the same 14,510 cells
and were taken back alike. ``-few_cells`` changed no cell, and ``-skip_size_down`` none either, so
no option that was tried makes it swap thresholds alone.

At a setup margin of 12 ps the repair ended at +12.1 ps and was kept::

    [INFO RSZ-0051] Resized 14092 instances: 502 up, 0 up match, 4397 down, 9193 VT

Against the start, 4,887 cells changed width, 154 cells moved, 1,203 of the changed cells are
registers and 402 went to a lower threshold. The routing step took 30,688 nets. This run does not
keep the stage's margin, and it is given only to show what the router's recovery saves where it
keeps its work.

Results
-------

============================= ============== ============== ============== ==============
figure                        start (ECO)    stage          router, 10 ps  router, 12 ps
============================= ============== ============== ============== ==============
SLVT cells                    13,529 (13.2%) 6,612 (6.4%)   13,529 (13.2%) 6,766 (6.6%)
LVT, RVT cells                12,390, 76,909 7,048, 89,168  12,390, 76,909 14,101, 81,963
leakage at TT                 253.6 uW       158.2 uW       253.6 uW       149.5 uW
setup, SS, func               +36.4 ps       +10.0 ps       +36.4 ps       +11.7 ps
setup, SS, shift              +2256.5 ps     +2256.5 ps     +2256.5 ps     +2256.9 ps
hold, SS, both modes          +30.1 ps       +29.6 ps       +30.1 ps       +26.3 ps
hold, FF, func                +12.8 ps       +12.3 ps       +12.8 ps       +10.7 ps
hold, FF, shift               +10.6 ps       +10.6 ps       +10.6 ps       +10.0 ps
slew, capacitance violations  0, 0           0, 0           0, 0           0, 0
core_clk skew, SS             54.4 ps        54.4 ps        not measured   56.9 ps
cells changed                 \-             15,252 swaps   none           14,064 and 2
                                                                           hold buffers
nets routed again             \-             none           70             30,688
time, 4 threads               \-             1 min 27 s     1 min 54 s     1 min 57 s
peak memory                   \-             3.2 GB         4.9 GB         5.7 GB
============================= ============== ============== ============== ==============

The cells are the 102,828 standard cells without taps (102,830 with the router's hold buffers). The
stage's 15,252 swaps are 2,993 SLVT to LVT, 3,924 SLVT to RVT and 8,335 LVT to RVT, and it undid
6,737 others. In the build at 8 threads it took 57 s, 36 s of them after loading the design, and at
4 threads 59 s of its 1 min 27 s. The router's repair took 53 s of its 1 min 54 s at 10 ps, and 41 s
at 12 ps, where routing took 32 s and extraction 7 s. The hold at FF in shift mode of the 12 ps run
is 9.99 ps, on ``u_rx_capture_a.rise_q_0_`` as before.

Choice
------

A later release should keep the project's stage. At the same margins the router's recovery saves
nothing, because it overshoots the setup margin by 0.7 ps and then takes back all of its work. The
70 nets whose wires it removed stay open until they are routed again, and a timing report on the old
parasitics does not reveal them. Where it keeps its work, at 12 ps, it saves 8.7 uW more at TT than
the stage (5.5% of what the stage leaves, about 0.01% of the 86.1 mW workload power of release 1.1).
For that it resizes 4,887 cells and changes 1,203 registers, which the stage keeps because their
clock pins load the leaves of the tree and the port budgets count from them. The layout then needs
30,688 nets routed again and a new extraction, core_clk skew grows by 2.5 ps, and hold in shift at
FF falls to its margin. The stage changes no route and no register, keeps every margin, and takes
less time and memory.

Release 1.1's stage stays as it is, since the layout of release 1.1 must rebuild from it.

Not checked
-----------

No result was taken through the sign-off, so these figures are the flow's timing on its own
extraction, not the sign-off's. Leakage was summed from Liberty, and ``report_power`` at TT was not
run. The router's layouts were checked by the router's own markers and wiring check alone, with
no equivalence check. Each time is a single run on a machine shared with other work.
