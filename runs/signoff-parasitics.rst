Sign-off parasitics of the registers
====================================

Two more layout checks followed the record of the layout sign-off, each on a full rebuild of
``make final`` and with the same groups (slack, clocks, electrical, placement, macros, grid,
routing, antenna).

Third run
---------

For this run the repairs behind the tree aimed 15 ps past zero in setup
(``POST_CTS_SETUP_MARGIN``), and leaf clusters were held to 25 um across. Setup passed
(+29.0 ps at SS), and two other items failed::

    fail hold/func/FF: -0.001461 ns, u_merge_window.wq_entry_1[257]$_DFF_P_/QN to
                       u_out_stage.slot_data_0[511]$_DFF_P_/SI; 2 of 34243 endpoints miss
    fail slew/func/TT: 60.227 ps (at most 60), u_out_stage.dr_free$_SDFF_PP0_/CLK

The slew came from a memory clock pin on a small leaf, which the clock tree record covers.
The flow's own timing gave the hold path +16.9 ps. The two readings part at the register's
output::

    flow       5.8 fF  40.4 ps  51.2 ps  u_merge_window.wq_entry_1[257]$_DFF_P_/QN
    sign-off   1.0 fF  14.9 ps  34.3 ps  u_merge_window.wq_entry_1[257]$_DFF_P_/QN

The sign-off's net holds the pin loads alone. OpenROAD, reading the sign-off's own SPEF of
the first routed layout, reports::

    Found 103 unannotated drivers.
    Found 35071 partially unannotated drivers.

Each of the 1,369 names in the warnings of the second run's timing sessions holds a ``$``, which synthesis puts into the name of
every register (``u_out_stage.slot_len_0[4]$_DFF_P_``) and the SPEF escapes as ``\$``. The
layout tool reads the same file without a miss. In the sign-off, the nets at those registers
thus lose their wire, on their outputs and on their clock and data pins. Hold on register
outputs reads up to 17 ps short, setup reads long, and the second run's setup miss and the
first run's scan input misses have the same cause.

The names are not changed by the layout flow, since the scan plan, the constraints and the
project's own checks find registers by them. The flow keeps margins in its stead: 10 ps of
hold on every path, 30 ps on paths from input ports and 15 ps of setup behind the tree.

Fourth run
----------

With each memory clock pin on a buffer of its own, every item of the six groups passed::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  slack        39 of 40 items passed
            fail pending/*: nothing fails under the pending row moraine_mrg:slack: remove the row

The one failure is the pending row of the setup miss of the second run, which no longer
fails. The run took 35 minutes and 7.6 GB.

====================================== ============ ============ ============
sign-off figure                        second run   third run    fourth run
====================================== ============ ============ ============
setup slack, func SS                   -1.6 ps      +29.0 ps     +16.7 ps
hold slack, worst of six               +2.3 ps      -1.5 ps      +0.6 ps
clock skew (report_clock_skew)         31.8 ps      41.7 ps      25.5 ps
clock slew at TT                       42.0 ps      60.2 ps      23.3 ps
port register skew                     18.5 ps      29.9 ps      12.4 ps
router markers                         0            0            0
utilization                            52.1%        52.5%        52.4%
====================================== ============ ============ ============

The project's own checks on the fourth run's routed database and its extraction gave
core_clk 252.7 ps of insertion and 27.8 ps of skew, and every lane within 23.1 ps of its
clock (``make check-clock check-lanes``). Hold at FF has 0.6 ps left in the sign-off, so a
change of the netlist can tip it either way until the names or the sign-off's reading of
them are mended.

Not checked here
----------------

drc, lvs, power, ir and the RTL, bench and equivalence groups were not run on these
layouts. The memories have a typical view only, so every path through them is an estimate.
