Layout sign-off check
=====================

The routed and filled layout of commit ``cdde891`` (RTL of ``ea72eac``) was judged by the sign-off
command with ``--only slack,clocks,electrical,placement,macros,grid,routing,antenna``. The whole
sign-off run (gate-level simulation, equivalence, crossings, power, IR drop, DRC and LVS) was not
run on this layout. The run took 44 minutes on a shared machine::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        setup/func/SS: -0.001558 ns, out_ready to u_out_stage.out_data[4]$_SDFFE_PP0P_/D;
                       2 of 34243 endpoints miss, by 0.002045 ns in all
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: die_area_um2=49726 core_area_um2=47701 cell_area_um2=13007 setup_slack_ns=-0.001558
             hold_slack_ns=0.002283

The same check on the previous routed layout had failed hold by up to 15 ps on ``scan_in[17]`` to
the first scan flop of its chain, at TT and FF, where the flow's own timing had shown +8.7 ps at FF.
The port paths are now held by their own repair step with a 30 ps margin, and hold passes.

The two setup misses run from the ``out_ready`` input through the output stage's hold logic to its
data register, and the flow's own timing after routing had read +11.7 ps for ``core_clk`` at SS. The
difference lies in the sign-off's own extraction. It is listed in ``signoff/pending`` and is left
to an ECO on the routed database, which is not written yet.

=================== ============================ ============================
figure              previous routed layout       this layout
=================== ============================ ============================
setup slack         +10.4 ps                     -1.6 ps
hold slack          -15.4 ps                     +2.3 ps
lane mismatch       +68.3 ps (18 of 72 outside)  -22.1 ps (0 of 72 outside)
=================== ============================ ============================
