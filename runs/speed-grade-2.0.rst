Speed grade of release 2.0
==========================

Release 2.0 builds the block for core_clk at the line rate / 22, 1.171875 GHz (853.333 ps), from the
RTL with release 1.2's window change folded in. This record gives the first trial at the new clock
with release 1.1's flow, and what each change after it gained. The failing endpoints come from the
timing session at SS in functional mode (``flow/reports.tcl``), and the tables from
``scripts/timing_breakdown.py``, which groups them by the unit of the endpoint and by the endpoint's
register, and reads the ten worst paths with their input pins for the logic depth (cells between the
launching register or port and the endpoint) and the wire share (delay on the input pins over the
data path's delay). Placement timing uses ideal clocks and wires estimated from the placement.

First trial
-----------

The folded RTL, release 1.1's flow and settings, the constraints with core_clk at 853.333 ps (and the
bounds of one core period on the reset pins and the FIFO crossings), scan flops, clock gates, OCV and
the locked uncertainty: ``make place`` with 8 threads.

=============================== ===================================================
synthesized cells               85,681 (release 1.1 at 969.7 ps: 84,746)
placed cells                    97,306, SLVT 16.2%
setup at SS, func, placement    WNS -156.8 ps, TNS -63,984 ps, 1,502 endpoints
hold at FF, func, placement     -3.4 ps, 4 endpoints (hold is repaired after the tree)
rx clocks at SS                 +60.4 and +60.9 ps
=============================== ===================================================

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - unit
     - endpoints
     - worst ps
     - total ps
   * - u_merge_window
     - 131
     - -156.8
     - -3984.7
   * - u_hdr_decode_b
     - 9
     - -154.3
     - -757.5
   * - u_hdr_decode_a
     - 7
     - -132.3
     - -673.1
   * - u_tcp_reassembly
     - 121
     - -127.4
     - -8992.0
   * - u_mcast_reparser
     - 1077
     - -115.2
     - -46217.3
   * - u_host_if
     - 105
     - -110.8
     - -1997.6
   * - u_out_stage
     - 13
     - -109.1
     - -402.7
   * - u_rx_frame_a
     - 16
     - -60.5
     - -388.2
   * - u_rx_frame_b
     - 13
     - -59.1
     - -286.8
   * - u_replay_reparser
     - 10
     - -55.2
     - -283.9

.. list-table:: Path classes, the 20 worst
   :header-rows: 1

   * - endpoint register
     - worst start unit
     - endpoints
     - worst ps
     - total ps
   * - u_merge_window.dec_beyond
     - u_mcast_reparser
     - 1
     - -156.8
     - -156.8
   * - u_hdr_decode_b.checksum_sum
     - u_hdr_decode_b
     - 8
     - -154.3
     - -744.0
   * - u_merge_window.dec_below
     - u_mcast_reparser
     - 1
     - -133.4
     - -133.4
   * - u_hdr_decode_a.checksum_sum
     - u_hdr_decode_a
     - 7
     - -132.3
     - -673.1
   * - u_tcp_reassembly.update_end
     - u_tcp_reassembly
     - 24
     - -127.4
     - -1504.0
   * - u_tcp_reassembly.update_start
     - u_tcp_reassembly
     - 24
     - -122.0
     - -1694.8
   * - u_tcp_reassembly.seg_limit
     - u_tcp_reassembly
     - 24
     - -121.3
     - -2409.2
   * - u_merge_window.skip_state
     - u_merge_window
     - 2
     - -119.2
     - -205.4
   * - u_mcast_reparser.u_lane_b.stat_malformed
     - u_mcast_reparser
     - 1
     - -115.2
     - -115.2
   * - u_tcp_reassembly.access_full
     - u_tcp_reassembly
     - 2
     - -114.7
     - -226.2
   * - u_mcast_reparser.u_lane_b.clear_next
     - u_mcast_reparser
     - 1
     - -113.5
     - -113.5
   * - u_tcp_reassembly.access_empty
     - u_tcp_reassembly
     - 2
     - -113.4
     - -217.9
   * - u_host_if.queue_count
     - port
     - 2
     - -110.8
     - -175.2
   * - u_out_stage.latency_value
     - u_out_stage
     - 5
     - -109.1
     - -352.8
   * - u_tcp_reassembly.access_mask
     - u_tcp_reassembly
     - 16
     - -99.2
     - -1244.0
   * - u_mcast_reparser.u_lane_a.slot
     - u_mcast_reparser
     - 500
     - -97.7
     - -24426.2
   * - u_merge_window.report_extent
     - u_merge_window
     - 16
     - -92.1
     - -1183.3
   * - u_mcast_reparser.u_lane_a.stat_malformed
     - u_mcast_reparser
     - 1
     - -90.4
     - -90.4
   * - u_mcast_reparser.u_lane_b.body_pos
     - u_mcast_reparser
     - 4
     - -90.1
     - -245.8
   * - u_mcast_reparser.u_lane_a.body_pos
     - u_mcast_reparser
     - 5
     - -85.7
     - -187.8

.. list-table:: The 10 worst paths
   :header-rows: 1

   * - start
     - end
     - slack ps
     - cells
     - data ps
     - wire share
   * - u_mcast_reparser.u_lane_b.msg_seq_2_
     - u_merge_window.dec_beyond
     - -156.8
     - 34
     - 939.8
     - 0%
   * - u_hdr_decode_b.checksum_sum_0_
     - u_hdr_decode_b.checksum_sum_15_
     - -154.3
     - 22
     - 945.9
     - 0%
   * - u_hdr_decode_b.checksum_sum_0_
     - u_hdr_decode_b.checksum_sum_18_
     - -135.3
     - 23
     - 915.9
     - 0%
   * - u_mcast_reparser.u_lane_a.msg_seq_1_
     - u_merge_window.dec_below
     - -133.4
     - 32
     - 915.1
     - 0%
   * - u_hdr_decode_a.checksum_sum_0_
     - u_hdr_decode_a.checksum_sum_18_
     - -132.3
     - 24
     - 923.6
     - 0%
   * - u_hdr_decode_b.checksum_sum_0_
     - u_hdr_decode_b.checksum_sum_19_
     - -129.3
     - 25
     - 920.8
     - 0%
   * - u_tcp_reassembly.commit_wait_0_
     - u_tcp_reassembly.update_end_0__11_
     - -127.4
     - 33
     - 910.0
     - 0%
   * - u_hdr_decode_a.checksum_sum_0_
     - u_hdr_decode_a.checksum_sum_19_
     - -123.7
     - 23
     - 903.9
     - 0%
   * - u_tcp_reassembly.commit_wait_0_
     - u_tcp_reassembly.update_start_0__11_
     - -122.0
     - 33
     - 913.7
     - 0%
   * - u_tcp_reassembly.seg_session_0__2_
     - u_tcp_reassembly.seg_limit_0__1_
     - -121.3
     - 28
     - 902.4
     - 2%


The misses are logic depth, not wire: the ten worst paths pass 22 to 34 cells and spend at most 2%
of their delay in wires. Synthesis built the comparisons of the window's decision against head
(``dec_beyond``, ``dec_below``), the checksum sums of hdr_decode and the range updates of
tcp_reassembly as ripple chains (``OA331``, ``OA332`` and ``FAx1`` cells one after the other), and
1,077 of the 1,502 endpoints are the slot assembly registers and the message state of the two
multicast lanes.

Synthesis for speed
-------------------

Since every class of miss was a deep chain that the synthesis tool had built for area at its default
goal and effort, the first change is the tool's goal and effort (``SYNTH_OPTIONS``), judged at
placement, each from the same RTL and constraints (4 threads a run, two runs side by side):

==================================== ======== ======== ===== ======== =========== ========= ======
synthesis                            synth    placed   SLVT  WNS ps   TNS ps      failing   synth
                                     cells    cells                                         time
==================================== ======== ======== ===== ======== =========== ========= ======
default (balanced, medium effort)    85,681   97,306   16.2% -156.8   -63,985     1,502     0:19
``-effort high``                     83,856   95,385   15.2% -135.7   -44,262     1,364     0:51
``-goal speed``                      85,734   98,278   17.7% -108.0   -22,749     914       0:48
``-goal speed -effort high``         83,924   96,242   16.1% -116.8   -27,748     933       1:09
``-goal speed -effort max``          84,463   92,995   15.4% +5.0     0           0         1:29
==================================== ======== ======== ===== ======== =========== ========= ======

The highest effort for speed builds the chains as trees and meets 853.333 ps at placement, with fewer
synthesized cells than the default (84,463 against 85,681), 13,387 um2 of cells against 13,456 at the
floorplan, and fewer placed cells, since placement's repair has less to mend. No RTL change was made
for these paths. The synthesis takes 1 min 29 s.

The worst placed paths are then the host ports into host_if, whose input budget (533 ps of the locked
port budgets) leaves 290 ps inside the block:

     - u_host_if.second_data_36_
     - 5.0
     - 9
     - 239.6
     - 5%
   * - host_out_ready
     - u_host_if.second_data_57_
     - 6.5
     - 9
     - 238.8
     - 5%
   * - host_out_ready
     - u_host_if.second_data_58_
     - 6.7
     - 9
     - 238.7
     - 5%
   * - host_out_ready
     - u_host_if.second_data_33_
     - 6.9
     - 10
     - 237.7
     - 4%
   * - host_out_ready
     - u_host_if.host_out_data_4_
     - 7.3
     - 10
     - 254.6
     - 5%
   * - u_tcp_reassembly.seg_first_position_0__0_
     - u_tcp_reassembly.access_full_0_
     - 7.3
     - 23
     - 790.2
     - 1%
   * - host_out_ready
     - u_host_if.host_out_data_56_
     - 7.3
     - 10
     - 254.6
     - 5%
   * - host_out_ready
     - u_host_if.second_data_45_
     - 7.5
     - 10
     - 237.1
     - 5%
   * - host_out_ready
     - u_host_if.second_data_34_
     - 7.6
     - 9
     - 237.7
     - 5%
   * - u_tcp_reassembly.seg_first_position_1__1_
     - u_tcp_reassembly.access_empty_1_
     - 7.7
     - 22
     - 790.8
     - 1%


First layout
------------

``make final`` (8 threads) gave, at each stage, for core_clk in functional mode, the worst setup
slack at SS with its failing endpoints, and after the tree the worst hold slack at FF. The first
column is the placement above, the second the same netlist placed with repair to 20 ps past zero
(``SETUP_SLACK_MARGIN``), the third the release's settings with host_if's change (below):

=================== ============================= ============================= ==============================
stage               ``-goal speed -effort max``,  the same netlist, placement   host_if restructured,
                    margins of release 1.1        repair to 20 ps               placement repair to 20 ps,
                                                                                ECO repair to 10 ps
=================== ============================= ============================= ==============================
placement           +5.0 ps, 0 failing            -23.3 ps, 99 failing          -28.2 ps, 39 failing
clock tree          +1.7 ps / hold +5.2 ps        not reported                  +0.6 ps / hold +5.2 ps
global route        -10.4 ps, 8 / +7.0 ps         not reported                  -12.5 ps, 10 / +7.5 ps
detailed route      -1.8 ps, 4 / +7.3 ps          -1.0 ps, 1                    -0.7 ps, 2 / +7.0 ps
ECO                 -1.2 ps, 3 / +11.7 ps         not run                       +0.4 ps, 0 / +12.4 ps
leakage recovery    -1.0 ps, 3 / +11.6 ps         not run                       +0.5 ps, 0 / +12.3 ps
=================== ============================= ============================= ==============================

Every endpoint that failed after the detailed route in these runs is a host port into host_if:
``host_out_ready`` to ``second_data`` and ``host_out_data``, ``host_in_valid`` to ``state`` and
``reg_wdata``, ``host_in_last`` to ``host_in_ready``. Their paths pass 7 to 9 cells with 0 to 5% of
wire. Two further causes show in the path reports: host_if's registers take their clock 30 to 40 ps
before the mean arrival from which the port budgets count, and the port hold repair (30 ps of margin
on paths from input ports) put a 42 ps buffer on the trunk from ``host_out_ready`` to the output
register.

host_if
-------

``second_data`` is read only while ``second_valid`` is high, so it now follows the word that the
output would take in every cycle in which it is empty, and ``host_out_ready`` no longer reaches its
64 enables. The second word of a request is taken into ``reg_wdata`` in every cycle in which it is
awaited, and the value of the cycle that takes it stays; ``reg_wdata`` is read only by the bus strobes
after DECODE, so ``host_in_valid`` no longer reaches its enables either. The ports behave as before.
At placement, on the same settings (placement repair to 20 ps), the ``second_data`` class left the
list: 99 failing endpoints and -907.8 ps before, 39 and -317.3 ps after, with the worst now
``host_out_ready`` to ``queue_count`` (-28.2 ps against -23.3 ps, the synthesis drawing the cells
anew). The locked bench passes on it at 969.7 ps (all twelve runs) and at 853.333 ps all runs but the
far-end case (below), as before the change; eqcheck proved the stitched netlist equal to the RTL
(``make equivalence``, EQUIVALENT). After the ECO, which now repairs setup to 10 ps past zero, the
routed layout met 853.333 ps in the flow's timing: +0.4 ps at SS, and +0.5 ps after the leakage
recovery.

Tighter tree
------------

One trial built the tree with the tree builder's skew bound at 20 ps instead of 40
(``CTS_MAX_SKEW``), on the placement of the second column: core_clk's insertion grew to 261.2 to
302.2 ps at SS, its skew was 41.0 ps, and 97 of out_stage's paths to the east ports missed by up to
25.8 ps after the detailed route. The bound stays at 40 ps. With 40 ps the released tree has 42.5 ps
of skew (goal 30 ps, limit 80 ps); the skew plan of the clock-tree record is not carried out in
release 2.0.

Clock gates
-----------

With the replay wait in the RTL, a clean build at 8 threads (the sign-off's count) drew another
netlist, and after the detailed route its five failing endpoints were the enables of lane B's slot
word gates, from the lane buffer's read pointer through 27 cells::

    u_mcast_reparser.u_buffer_b.read_ptr_2_ -> u_mcast_reparser.u_lane_b.g_slot_word[3].u_word_gate.u_icg/ENA
      data arrival 926.5 ps, required 922.4 ps, of which the gate's library setup time takes 66.3 ps
      slack -4.1 ps

The ECO's repair stopped at -0.8 ps (-0.3 ps after the leakage recovery), since the gates are not
among the cells that the repairs may choose. The gate was the kit's ICGx1 in RVT, whose enable
setup at SS is 57 ps at a sharp edge; the SLVT gate's is 34 ps. ``clock_gate`` now instantiates
ICGx1_ASAP7_75t_SL. On the clean build at 8 threads that followed, the worst setup slack at SS
was -0.7 ps after the tree (a host port), -21.3 ps at global route and +2.4 ps after the detailed
route, and the word gates' enables had +2.6 ps and more.

ECO
---

On that layout the ECO took setup from +2.4 ps to -3.5 ps: its hold repair put a buffer of 29.6 ps
at the data pin of ``u_out_stage.out_data_8_`` for a path from ``u_out_stage.slot_data_1_456_``, and
the port path from ``out_ready`` through the same pin lost it::

    out_ready -> u_out_stage.out_data_8_/D, 13 cells, hold46948 (46.8 ps) and hold66524 (29.6 ps)
      on the path, slack -3.5 ps at SS

After the ECO the hold slack at that pin was +31.1 ps at FF, more than the margin of 10 ps. The ECO
now repairs setup once more after hold, keeping the hold buffers, and then hold again
(``flow/eco.tcl``). On the same routed layout that gave +4.1 ps of setup at SS and +12.1 ps of hold at
FF after the ECO, and +4.1 ps and +12.0 ps after the leakage recovery.

The bench at 853.333 ps
-----------------------

At the new period the locked bench passes every run but one: the run ``+test=malformed
+then=far_end`` fails in its far-end part, on the folded RTL and with host_if's change alike. In each of its trials the message at head + 256 (or head + 255 and 256) is counted
beyond instead of accepted::

    far end: head 12884898559 (255 in its block), lead line A, no heartbeat, replay 12884898815 to
    12884898815 (head + 256 to 256): accepted +256, duplicate +0, late +137, beyond +1, replay +1,
    delivered +256, gap records +0
    BENCH FAIL at 1149000 ps: window: far end, head 12884898559 (255 in its block), lead line A, no
    heartbeat, replay 12884898815 to 12884898815 (head + 256 to 256): msg_accepted +256 (expected 257
    to 257) msg_beyond +1 (expected 0 to 0) msg_delivered +256 (expected 257 to 257)

A probe bound into a copy of the bench's build (outside the project) printed the window's grants:
at 969.7 ps the replay message is granted in the cycle after lane A's token, and at 853.333 ps in a
cycle in which lane A has granted its last message but not yet its token, which comes a cycle or
more later because the core reads the rx FIFO faster than the wire fills it::

    PROBE t=669000 grant_r head=767 a=11111111 b=00000000 eofa=00000001 eofb=00000000 ra_valid=0 rb_valid=0
    PROBE t=591000 grant_r head=767 a=11111111 b=00000000 eofa=00000000 eofb=00000000 ra_valid=0 rb_valid=0

The first line is at 969.7 ps, the second at 853.333 ps, both the first trial of the case (head's
low 12 bits 767); ``a`` and ``b`` are the lanes' grants and ``eofa`` and ``eofb`` their token grants
over the eight cycles before, newest on the right. The probe is not part of the project.

The message is decided while head's slot still waits for the token, so against head at its decision
it lies 256 ahead and the rules drop it as beyond. The bench's case was built on the order that
969.7 ps gives, where the token follows the last message and the pass flag is high by its decision.

Replay wait
-----------

Release 2.0 therefore holds replay while a lane's frame may still commit head (specification,
Pipeline): from the grant of a lane's message to the grant of its token and through the token's
decision, for a replay message that lies beyond the window or in the next block against the copy, or
is new, for at most 15 of replay's turns in a row. The class is registered from the cycle before, so
the grant does not wait for the comparators.

The first form counted every held cycle toward the bound, also those in which a lane had the grant
anyway. The lead lane's 110 to 150 late messages took the count to 15 before the gap, and the case
still failed, as the probe showed (``held`` is the count, ``hold`` the wait)::

    PROBE t=571000 head=767 ga=1 ea=0 gb=0 eb=1 rr_valid=1 gr=0 open=10 known=1 far=1 held=15 hold=0 dec_valid=1 dec_token=0 drain=0
    PROBE t=591000 head=767 ga=0 ea=0 gb=0 eb=1 rr_valid=1 gr=1 open=10 known=1 far=1 held=15 hold=0 dec_valid=1 dec_token=0 drain=0

The count now advances only in replay's turns, the cycles in which replay would have had the grant.
With that, every trial of the case passes at 853.333 ps::

    far end: head 12884898559 (255 in its block), lead line A, no heartbeat, replay 12884898815 to
    12884898815 (head + 256 to 256): accepted +257, duplicate +0, late +137, beyond +0, replay +1,
    delivered +257, gap records +0

A reading of the wait by a reviewer who had no part in it (design review, DR-63 to DR-69) found
that the count stayed at its bound from one replay message to the next, so that after one far message
had waited its 15 turns the next went unheld; the count now starts again at each replay grant. It
also found that the registered class is stale in the cycle after a backward head jump; the message
then counts as new. The locked bench passes all twelve runs with the reviewed form at 853.333 ps (the
sign-off's bench check) and at 969.7 ps (the same check on a copy of design.json with that period). The window pipeline model has the wait
(``REPLAY_WAITS_FOR_TOKEN``, a bound of one turn at its size); its main size grew from 7,647,124 to
13,088,138 states and passes, as do its other three sizes and every counterexample variant, and its three new covers are reached: replay held while a token is due,
held by a token in the decision stage alone, and granted at the bound. No property of the model
tells the wait from no wait; the model shows that the wait breaks none of its checks and adds no
deadlock.

Result
------

853.333 ps was met without a change of floorplan or clock tree: by synthesis for speed, host_if's
enables, the SLVT clock gate and the ECO's second setup pass, with the replay wait for the bench's
far-end case. The recorded run of ``cc9d748`` read +4.6 ps of setup at func SS and +11.8 ps of hold
at FF in the sign-off, against +4.1 ps and +12.0 ps in the flow's own timing (record Release 2.0).
