Baseline of release 1.0
=======================

This record measures the final database of release 1.0 (the layout of commit ``f3a9066``) as a
baseline for the next layout. It splits the workload power of the recorded whole sign-off run by unit
and by group, the routed wire by unit and between units, and the cells that the flow added to the
synthesized netlist, and it reads why global placement put most of ``u_merge_window``'s logic in the
north-west of the die.

The tables are taken from the output of ``scripts/layout_report.py``, some of them shortened. It was
run once on the ``build`` folder of the release run (``REL`` below), with ``flow/`` and ``signoff/``
as ``make signoff`` left them, and took 60 s and 0.9 GB on one thread::

    python3 scripts/layout_report.py --def $REL/flow/final/moraine_mrg.def \
        --power $REL/signoff/moraine_mrg/power/instances.tsv \
        --report $REL/signoff/moraine_mrg/report.json \
        --netlist $REL/flow/synth/moraine_mrg.v \
        --stage floorplan=$REL/flow/floorplan/moraine_mrg.def pdn=$REL/flow/pdn/moraine_mrg.def \
                gplace=$REL/flow/gplace/moraine_mrg.def stitch=$REL/flow/stitch/moraine_mrg.def \
                place=$REL/flow/place/moraine_mrg.def cts=$REL/flow/cts/moraine_mrg.def \
                groute=$REL/flow/groute/moraine_mrg.def route=$REL/flow/route/moraine_mrg.def \
                eco=$REL/flow/eco/moraine_mrg.def \
        --early-def $REL/flow/gplace/moraine_mrg.def --out build/measure/baseline.rst

The LEFs are those of ``$FLOW_HOME/platforms/asap7/lef`` and the macro Liberty files those of its
``lib/NLDM`` folder. ``--format csv --out FOLDER`` writes each table as a CSV file instead. Each
cell is given a unit as in ``scripts/placement_picture.py``, whose functions the script imports.
Registers and macros keep the unit of their instance name, every other cell takes the unit of the
nearest cell that it drives, and failing that of a cell that drives it. Places are cell centres in um
from the south-west corner of the 315.36 x 157.68 um die.

Power at the workload
---------------------

The sign-off's power run (mode func, corner TT, the workload test with core_clk at 0.97 ns, which is
2.06186e9 transitions a second in its activity annotation) gives 129.701 mW. Its per-instance table
sums to the report's internal, switching and leakage figures to the last digit (68.272, 8.024 and
2.404 mW, 78.701 mW in all). The other 51.000 mW are the 3.0 mW per macro that ``[power] macro_mw``
of the limits file adds for the 17 macros. The report counts them in ``macro_power_mw`` alone, which
is 100.455 mW = 49.455 mW of the macros' Liberty power + 51.000 mW. The standard cells therefore draw
29.246 mW.

============== ======= =========== ============ ========== ======== =========
group          cells   internal mW switching mW leakage mW total mW report mW
============== ======= =========== ============ ========== ======== =========
clock network  958     2.409       5.196        0.028      7.633    7.632
registers      18,196  17.487      0.260        0.028      17.775   17.775
combinational  84,147  1.182       2.499        0.157      3.838    3.839
macros         17      47.194      0.070        2.191      49.455   100.455
standard cells 103,301 21.078      7.955        0.213      29.246   29.246
============== ======= =========== ============ ========== ======== =========

The clock network is the tree buffers (``clkbuf*``, ``clkload*``), the ``memory_clock_buffer*``
cells, the ``u_clock_mux_*`` cells and the 53 clock gates (``ICG*``). Registers are the flops (no
latch is left after synthesis). This rule puts 0.58 uW more into the clock network than the report's
own grouping, and the report's rule was not examined.

The macro power is almost all clock. The ``clk`` pin of ``fakeram_256x64`` and of
``fakeram7_256x32`` takes 1.345 pJ on every rising and every falling transition, and each macro leaks
128.9 uW. Two transitions a 0.97 ns cycle give 2.773 mW per macro whether it is accessed or not, so
47.144 mW of the macros' 47.194 mW of internal power is the clock pin (99.9%). The eight
``u_seg_mem`` macros see no access in the workload. Each shows 2.7732 mW of internal power and no
switching power, which is the clock pin alone at exactly 0.970 ns. ``u_seg_mem[0]`` alone adds
0.05 uW of switching and as much internal power, from a few input transitions. The nine window
macros show 2.776 to 2.781 mW.

======================= ======= =========== ============ ========== ========
unit                    cells   internal mW switching mW leakage mW total mW
======================= ======= =========== ============ ========== ========
u_rx_*_a                2,641   0.927       0.364        0.002      1.293
u_rx_*_b                2,324   0.892       0.337        0.002      1.231
u_hdr_decode_*          3,553   1.066       0.266        0.004      1.336
u_group_filter          4,911   0.131       0.001        0.001      0.133
u_session_table         5,107   1.088       0.000        0.001      1.089
u_mcast_reparser        12,641  2.316       0.757        0.052      3.125
u_tcp_reassembly        10,175  2.062       0.025        0.028      2.114
u_replay_reparser       9,871   2.464       0.001        0.020      2.485
u_merge_window          35,855  5.327       0.787        0.059      6.173
u_out_stage             6,361   0.597       0.217        0.005      0.818
u_host_if               7,652   1.808       0.005        0.010      1.823
clocks and resets       960     2.401       5.195        0.028      7.625
top level and scan      1,250   0.000       0.000        0.000      0.000
macros                  17      47.194      0.070        2.191      49.455
======================= ======= =========== ============ ========== ========

"top level and scan" is the scan_en buffer tree (1,110 ``rebuffer*`` cells, whose loads are 18,239
``SE`` pins), the 48 ``scan_in`` port buffers and their 85 hold buffers. Scan is off in the
workload, so they draw nothing.

========= ====== ======== ========== =====
threshold cells  area um2 leakage mW share
========= ====== ======== ========== =====
RVT       76,376 11,388.5 0.011      0.4%
LVT       13,495 1,955.9  0.017      0.7%
SLVT      13,430 1,593.1  0.185      7.7%
macro     17     11,587.0 2.191      91.1%
========= ====== ======== ========== =====

The macros leak 91% of the 2.404 mW. Of the standard cells' 0.213 mW, the SLVT cells (13.0% of them)
leak 87%.

Routed wire
-----------

The script sums the path segments of each routed net in the final DEF, in DEF units, and counts vias
and the router's patch rectangles as no length. The sum is 824,726.679 um, equal to the report's
``wire_length_um`` on every layer, and the 1,117,126 vias equal its ``vias``. The match is exact
because the report's figure is the router's own total of the ECO route (``Total wire length =
824726 um`` in the ECO's log), and the final stage adds fill without touching a wire.

A net belongs to the unit of its driver, and a net with a functional load in another unit (scan
pins left out) is a bus between the two. The bus's whole length counts once, shared among the load
units by load count.

================== ======= ============== ================= ======== ======== =====
unit               nets    within unit um to other units um clock um total um share
================== ======= ============== ================= ======== ======== =====
u_rx_*_a           2,691   12,055         643               0        12,698   1.5%
u_rx_*_b           2,386   10,852         421               0        11,274   1.4%
u_hdr_decode_*     3,644   16,060         12,638            0        28,698   3.5%
u_group_filter     4,911   19,262         10,246            17       29,526   3.6%
u_session_table    5,107   25,580         3,001             0        28,581   3.5%
u_mcast_reparser   12,666  62,238         12,339            20       74,597   9.0%
u_tcp_reassembly   10,908  84,029         25,173            0        109,201  13.2%
u_replay_reparser  9,973   57,804         9,724             0        67,528   8.2%
u_merge_window     36,467  229,648        44,903            3        274,554  33.3%
u_out_stage        6,382   65,216         5,931             1        71,149   8.6%
u_host_if          7,661   41,594         12,221            0        53,814   6.5%
clocks and resets  960     829            61                33,432   34,322   4.2%
top level and scan 1,250   27,664         0                 0        27,664   3.4%
ports              161     0              997               123      1,120    0.1%
all nets           105,168 652,832        138,298           33,597   824,727  100%
================== ======= ============== ================= ======== ======== =====

One net (``net1099``) has no pin and no wire. The named buses, where "with repeaters" adds the nets
beyond the buffers and inverters that the bus feeds in the load's unit:

====================================================== ===== ========= ======= ======== =================
bus                                                    nets  load pins wire um um a net with repeaters um
====================================================== ===== ========= ======= ======== =================
u_mcast_reparser to u_merge_window                     1,273 2,400     5,916   4.6      8,702
u_replay_reparser to u_merge_window                    589   795       3,211   5.5      8,437
u_merge_window logic to u_win_bank and u_win_meta pins 588   634       6,772   11.5     6,772
u_win_bank and u_win_meta rd_out to u_out_stage        542   604       26,462  48.8     26,487
u_tcp_reassembly logic to u_seg_mem pins               592   592       13,584  22.9     13,584
====================================================== ===== ========= ======= ======== =================

The reparser slot buses are short because their drivers sit at a mean x of 222 um, beside the
window's input selects (966 cells at a mean x of 210 um for the multicast side). Those selects then
drive 7,376 um of wire to ``dec_data`` and ``wq_entry``, which counts as the window's own. The read
data of the banks is the longest bus a net, at 48.8 um.

===================================== ===== ======= =================
driver unit to load unit              nets  wire um with repeaters um
===================================== ===== ======= =================
u_merge_window to u_out_stage         1,852 36,759  50,270
u_tcp_reassembly to u_replay_reparser 813   22,585  27,063
u_group_filter to u_session_table     147   6,709   7,500
u_replay_reparser to u_tcp_reassembly 678   5,808   7,283
u_merge_window to u_replay_reparser   579   5,432   5,625
u_out_stage to u_merge_window         491   4,633   5,456
u_mcast_reparser to u_tcp_reassembly  76    4,189   5,036
u_hdr_decode_* to u_session_table     354   4,173   7,851
u_host_if to u_mcast_reparser         146   3,773   4,638
u_host_if to u_merge_window           87    3,344   6,128
all 79 pairs                          9,217 138,298 250,273
===================================== ===== ======= =================

Cells added by the flow
-----------------------

The synthesized netlist holds 84,682 instances (84,665 cells and the 17 macros). The final DEF keeps
81,188 of them, among which 18,186 flops became scan flops and 15,970 other cells changed size or
threshold voltage, and it adds 22,130 logic cells, which makes its 103,318 logic instances. The
cause is read from the instance name that the flow's commands give a new cell, and the stage from
the first stage DEF that holds it.

==================== ======= ======== ========= ====== ===== ===== ====== =====
cause                cells   area um2 floorplan gplace place cts   groute eco
==================== ======= ======== ========= ====== ===== ===== ====== =====
clock tree           882     145.2                           882
memory clock buffers 17      2.5                             17
port buffers         403     32.7                      403
lane delay           130     9.5                             130
hold repair          8,375   664.8                           2,620 2,105  3,650
buffering            8,679   627.3              6,246  1,900       533
rebuilt logic        3,522   370.5                     1,232 849   1,441
electrical repair    122     7.9                       114   5     3
tap and end cells    8,695   253.5    8,695
added logic cells    22,130  1,860.3  0         6,246  3,649 4,503 4,082  3,650
their area um2               1,860.3  0.0       455.0  301.7 475.1 360.9  267.7
==================== ======= ======== ========= ====== ===== ===== ====== =====

The name prefixes are ``clkbuf*`` (``clkload*`` none), ``memory_clock_buffer*``, ``input*`` and
``output*``, ``lane_delay*``, ``hold*``, ``rebuffer*`` (``split*`` none), ``remap*`` for the cones of
logic that setup repair rebuilt, and ``load_slew*`` (53) with 69 copies of tie cells for electrical
repair. The hold column at eco is the ECO's hold repair, and the final stage adds 642,999 fill cells.
``rebuffer*`` names come from two commands. At gplace they are the buffers of the timing-driven
placement's electrical repair (``Timing-driven: repair_design delta area: 647.877 um^2 (+4.88%)``),
6,246 of the 9,434 that it inserted, with 910 of the scan_en tree among them. At place and groute
they mix electrical and setup repair, which the names do not tell apart. The stages also removed
3,494 synthesized cells (317.7 um2), 1,651 of them at place and the 48 tie cells of the scan outputs
at stitch.

================== ===== =========== ========= ============= ===========
unit               cells hold repair buffering rebuilt logic other causes
================== ===== =========== ========= ============= ===========
u_merge_window     6,998 3,298       2,928     749           23
u_mcast_reparser   4,275 1,961       1,227     1,081         6
u_out_stage        1,826 1,149       445       37            195
u_tcp_reassembly   1,704 287         769       637           11
u_replay_reparser  1,630 490         703       428           9
top level and scan 1,250 85          1,110     0             55
u_host_if          1,202 314         512       238           138
clocks and resets  936   1           9         0             926
u_group_filter     743   416         242       68            17
u_hdr_decode_*     625   150         317       157           1
u_rx_*_a           345   90          111       53            91
u_rx_*_b           332   88          135       32            77
u_session_table    264   46          171       42            5
================== ===== =========== ========= ============= ===========

Where they sit, in tiles of 39.4 x 39.4 um with north at the top (all added logic cells, then the
hold buffers alone):

=========== ==== ===== ====== ======= ======= ======= ======= =======
y um \ x um 0-39 39-79 79-118 118-158 158-197 197-237 237-276 276-315
=========== ==== ===== ====== ======= ======= ======= ======= =======
118-158     374  712   960    896     971     937     618     427
79-118      524  1,038 995    1,363   2,060   1,559   797     754
39-79       377  670   1,575  738     259     559     671     564
0-39        37   144   611    244     127     207     229     133
=========== ==== ===== ====== ======= ======= ======= ======= =======

=========== ==== ===== ====== ======= ======= ======= ======= =======
y um \ x um 0-39 39-79 79-118 118-158 158-197 197-237 237-276 276-315
=========== ==== ===== ====== ======= ======= ======= ======= =======
118-158     27   74    390    148     217     544     472     285
79-118      37   93    238    185     810     614     545     539
39-79       78   133   722    259     145     331     491     359
0-39        4    43    72     49      49      136     184     102
=========== ==== ===== ====== ======= ======= ======= ======= =======

Placement of the merge window
-----------------------------

Of the window's 35,855 standard cells, 22,823 (2,796 of 4,766 um2) lie west of x = 105 um, a
third of the die, while its nine macros stand at x 231 to 300 um. Split by name, the registers in the
west are the slot state arrays, the decoded slot and the slot scan. The write queue, the decoded data
and the head, loss, report and gap registers stand east of them, most of them in the north band:

================== ========= ============== ============ =========================
group              registers centroid um    west of 105  centroid, first placement
================== ========= ============== ============ =========================
wq_entry           1,124     (251.3, 88.0)  0.0%         (251.3, 88.0)
dec_data           512       (237.1, 92.7)  0.0%         (237.1, 92.6)
dec_slot           256       (48.4, 107.7)  100.0%       (48.4, 107.7)
slot_alt           256       (46.6, 107.8)  100.0%       (46.6, 107.8)
slot_full          256       (47.0, 107.7)  100.0%       (47.1, 107.7)
slot_occupied      256       (47.0, 107.9)  100.0%       (47.0, 107.9)
slot_shadow        256       (46.3, 107.6)  100.0%       (46.3, 107.6)
slot_shadow_done   256       (46.3, 107.6)  100.0%       (46.3, 107.6)
slot_tag           256       (46.4, 107.5)  100.0%       (46.5, 107.5)
slot_upper         256       (46.5, 107.4)  100.0%       (46.5, 107.4)
slot_wide          256       (46.3, 107.7)  100.0%       (46.3, 107.7)
loss_first         128       (171.9, 141.7) 0.0%         (171.9, 141.8)
report_first       128       (171.6, 142.0) 0.0%         (171.6, 142.0)
head               64        (165.8, 134.1) 12.5%        (165.8, 134.1)
scan_above_first   64        (49.1, 107.3)  100.0%       (49.1, 107.3)
scan_all_first     64        (48.9, 107.9)  100.0%       (48.9, 107.8)
gap_count          32        (138.6, 124.5) 0.0%         (138.6, 124.5)
gap_timeout        32        (137.0, 125.3) 0.0%         (137.0, 125.3)
scan_above_any     16        (48.5, 106.8)  100.0%       (48.5, 106.8)
scan_all_any       16        (51.3, 107.6)  100.0%       (51.3, 107.6)
skip_offset        8         (98.3, 118.2)  62.5%        (98.3, 118.2)
================== ========= ============== ============ =========================

The script's table lists all 37 groups of 8 or more registers. The 17 groups whose centroid is west
of 105 um (those above and three single registers, ``dec_near``, ``skip_found`` and
``stat_accepted``) hold 2,475 registers. Their cones run through 22,193 gates centred at (58.0,
109.9), and end at 125 registers and ports elsewhere on the input side, centred at (157.8, 118.5),
and at 617 on the output side, centred at (169.8, 133.5). The largest of them:

======================= =========== ============== ========== ==============
reached                 inputs from centroid um    outputs to centroid um
======================= =========== ============== ========== ==============
window loss_first       0           \-             128        (171.9, 141.8)
window report_first     0           \-             128        (171.6, 142.0)
window head             9           (72.9, 115.8)  64         (165.8, 134.1)
window record_first     0           \-             64         (178.6, 136.5)
window tentative_old    0           \-             64         (176.8, 135.6)
window wq_entry         16          (186.0, 117.2) 22         (251.1, 102.3)
window gap_count        0           \-             32         (138.6, 124.5)
u_host_if               0           \-             32         (105.9, 144.0)
u_mcast_reparser        22          (176.0, 116.9) 0          \-
host_if register bus    17          (110.2, 135.8) 0          \-
window macros           0           \-             9          (265.4, 79.3)
======================= =========== ============== ========== ==============

Registers count once however many of their pins the cones reach, and so do the macros. The host_if
register bus is its ``reg_*`` registers (the 16 address bits and the write strobe are reached), and
the 32 ``u_host_if`` registers reached are statistics counters. No functional port is reached.

Seen as a cluster, the west part of the window hangs on the rest of the design by very few nets:

====================== ================ ================== =============== =============== ============ =================
layout                 cells            area um2           nets among them nets that leave pins outside their centroid um
====================== ================ ================== =============== =============== ============ =================
final                  22,823 of 35,855 2,795.8 of 4,766.1 22,765          129             283          (131.1, 117.4)
first global placement 22,967 of 33,340 2,801.6 of 4,537.5 22,918          123             286          (139.0, 119.9)
====================== ================ ================== =============== =============== ============ =================

Standard-cell area over the area that the macros and the keep-out leave, per tile of the final
layout, north at the top:

=========== ==== ===== ====== ======= ======= ======= ======= =======
y um \ x um 0-39 39-79 79-118 118-158 158-197 197-237 237-276 276-315
=========== ==== ===== ====== ======= ======= ======= ======= =======
118-158     0.22 0.47  0.52   0.52    0.54    0.52    0.33    0.13
79-118      0.43 0.58  0.58   0.59    0.61    0.60    0.51    0.33
39-79       0.31 0.51  0.62   0.43    0.38    0.50    0.48    0.23
0-39        0.03 0.12  0.33   0.30    0.32    0.13    0.12    0.02
=========== ==== ===== ====== ======= ======= ======= ======= =======

The cause is the shape of the slot logic in the netlist. The eight 256-bit slot arrays, the one-hot
``dec_slot`` and the two-level scan over the 256 slots form a block of 2,475 registers and about
22,000 gates with a narrow interface. Its cones start at 125 registers outside it and end at 617,
the one-hot lines are decoded inside it, and the scans and 256-way selects reduce the arrays to a
few bits before they leave. The block has 22,765 nets of its own and 129 that leave it.

Global placement spreads cells against its density target (0.62), and such a block costs the wire
of only 129 nets wherever it goes. Its connections lie in the north-centre (y 117 to 142 um, x 106
to 188 um but for the write queue and the macros). In the first placement the north half between x
105 and 231 um held 4,923 um2 of cells in 9,355 um2 of free area (0.53), with ``u_host_if``, the
reparsers and the window's head, loss and report registers. The north half of the west third held
1,208 um2 of other units' cells in 7,975 um2 (0.15), so it was the nearest room at that height, and
the block's 2,407 um2 there brought it to 0.45. The south half of the west third, farther from the
block's connections, held 1,814 um2 of the rx and header units.

The block was there in the first global placement, before scan stitching and before any repair but
the placer's own, with every group's centroid within 0.1 um of its final place, so neither the scan
order nor a later stage moved it. The 129 nets that leave the block carry 8,300 um of wire (64 um a
net).

Bad inputs
----------

The script stops with a message and exit code 1 when an input is damaged or when its inputs are not
of one run. Each of the following was seen to fail once, on copies in ``build/measure/bad``::

    head -n 2000000 $REL/flow/final/moraine_mrg.def > build/measure/bad/truncated.def
    python3 scripts/layout_report.py --def build/measure/bad/truncated.def --report ... --parts wires
    layout report: build/measure/bad/truncated.def: file ends inside NETS

    cut -f1,2,3,4,6 $REL/signoff/moraine_mrg/power/instances.tsv > build/measure/bad/no_leakage.tsv
    layout report: build/measure/bad/no_leakage.tsv: header ['instance', 'cell', 'internal_w',
    'switching_w', 'total_w'] is not ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w',
    'total_w']

    (instances.tsv without the row of u_out_stage.out_len_0_)
    layout report: power table and DEF disagree: 0 instances only in the table (), 1 only in the DEF
    (u_out_stage.out_len_0_)

    (one route line of the final DEF with a stray word)
    layout report: build/measure/bad/garbled.def:879864: net _000001_: unparsed '@@'

    (the route stage's DEF with the final sign-off report)
    layout report: the DEF holds 822,635.1 um of routed wire and the report 824,726.7 um: the DEF
    is not the layout of the report, or a route was not read

    (the first 100,000 lines of the synthesized netlist)
    layout report: build/measure/bad/truncated.v: 1 modules and 0 ends, where a flat netlist has one
    of each

    (report.json copies with 1 mW added to internal_power_mw, macro_power_mw and power_mw in turn)
    layout report: instances sum to 68.271794 mW of internal_power_mw, the report gives 69.271794 mW:
    the table and the report are not of one run
    layout report: macro_power_mw 101.455158 is not the macros' Liberty power 49.455159 mW plus
    macro_mw 51.000 mW
    layout report: power_mw 130.700711 is not the instances' 78.700712 mW plus macro_mw 51.000 mW

Not measured
------------

Power is that of the one TT run of the sign-off, from activity without cell delays, so glitch power
is left out, and the macro power is the Liberty views' and the limits file's estimate. The unit
figures of power and wire follow the unit rule above. A repeater or a select placed by one unit but assigned to
another moves its wire with it, as the reparser slot buses show, and "with repeaters" follows
buffers and inverters only. The causes of added cells rest on their names, so the electrical and
setup repairs that both name cells ``rebuffer*`` are not split, cells resized in place are not
counted as added, and a cell removed and made again under a new name counts as removed and added.
The placement cause is read from the netlist and the placements of this run alone. No placement with
a region for the slot block, without timing weights or with another density target was tried, and
the timing-driven net weights of global placement were not read. The whole sign-off run with
``--record`` and the release-bar run of the same layout give the same power and wire figures, and
this record reads the former.
