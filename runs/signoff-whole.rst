Whole sign-off runs
===================

Three whole ``signoff run signoff/moraine_mrg.toml`` runs were made, each on a full rebuild of
``make final`` and alone on the machine but for bench simulations, with ``-j 8``.

First run, layout of e499605
----------------------------

Every check that reads the final netlist stopped before it started::

    ERROR rtl          error run: yosys exited with 1: .../layout/final.v:367322: ERROR: Cannot add
                       cell `\memory_clock_0' because a signal with the same name was already created

The clock tree stage named each memory clock buffer and its output net alike (``memory_clock_N``),
which the sign-off's netlist reader refuses. rtl, structure, crossings, equiv, gatesim, power and
ir could not run. The buffers are now ``memory_clock_buffer_N`` (commit 781521c). The rest judged
the layout: lvs, drc (103 of 512 windows, markers only in rules that stock blocks break), slack
(+16.7 ps setup, +0.6 ps hold), clocks, electrical, macros, grid, routing and placement passed.
The new parasitics check failed::

    FAIL  parasitics   fail SS: 35118 of 89827 loaded nets have no or partial parasitics

Second run, layout of 02e54a0
-----------------------------

This layout has the window's new bank schedule (d632b7d), the ECO stage (aae93ab) and the rx-tree
scan port budgets (02e54a0). The run took 61 minutes and 11.8 GB. Failing lines::

    FAIL  design       fail bench/runs: 13 runs (at most 12)
    FAIL  crossings    fail unlisted/func: 608 crossings with no [[crossing]] entry:
                       u_rx_fifo_a.entry[7][9] (rxclk_a) to u_rx_fifo_a.rd_data[9] (core_clk), ...
    FAIL  parasitics   fail SS: 36762 of 93244 loaded nets have no or partial parasitics
    ERROR power        error run: the parasitics do not fit the layout
                       (net u_rx_capture_a.rise_q\[9\]$_DFF_P_ not found)
    ERROR ir           (the same)
    SIGNOFF FAIL moraine_mrg (not signed off): 23 passed; failed: design, crossings, power, ir, parasitics

The other 23 passed, among them equiv, rtl, gatesim (26 items), lvs, drc, slack (setup +36.1 ps,
hold +4.9 ps), sdc, clocks, electrical and mutants.

* design: the line_rate run was a thirteenth bench run, and the sign-off allows twelve. Its phases
  now end the workload run (commit 0833356).
* crossings: the receive FIFOs' Gray pointers and columns had no entry. They are now listed as a
  synchronizer and a qualified crossing (commit 0817aaa). ``--only crossings`` then passed.
* parasitics, power, ir: every register name carries the synthesis tag behind a ``$``
  (``u_rx_capture_a.rise_q[9]$_DFF_P_``). The sign-off's extraction writes it as ``\$`` in its SPEF,
  and OpenROAD's ``read_spef`` of that file, run here on the sign-off's own SS.spef, reports the
  net as ``u_rx_capture_a.rise_q\[9\]$_DFF_P_ not found`` and leaves 35,118 drivers partially
  unannotated. A copy of the file with the ``$`` unescaped does not parse (STA-1670). The layout
  tool reads the same SPEF without a miss. The hold margin that the sign-off read short in earlier
  runs (``runs/signoff-parasitics.rst``) has the same cause.

The first remedy renamed every register to ``NAME_reg`` in the ECO stage (commit 64eac97), so that
no name held a ``$``. A third whole run on that layout was stopped after an ``--only
equiv,crossings,parasitics`` run beside it showed the same 36,762 nets without parasitics: the
reader now reported ``instance u_out_stage.out_len\[0\]_reg:QN not found``. The names that it
misses all hold an escaped bracket, whose backslash it keeps. Two more layouts were read the same
way by OpenROAD on the sign-off's SS extraction:

=============================================== =====================================
register name in the layout                     drivers partly without parasitics
=============================================== =====================================
``u_out_stage.out_len[0]$_DFF_P_`` (synthesis)  36,762 (second run)
``u_out_stage.out_len[0]_reg``                  36,762
``u_out_stage.out_len[0]``                      36,762
``u_out_stage.out_len_0_``, but
``u_group_filter.entry[11].udp_port_1_``        1,513
``u_group_filter.entry_11_.udp_port_1_``        0
=============================================== =====================================

The ECO stage now gives each register the name of its RTL bit with every bracket turned into an
underscore, and a copy of a register ``NAME_copyN`` (commit b60947e). Equivalence and crossings
passed on the three renamed layouts before it.

Fourth run, layout of b60947e
-----------------------------

The run took 79 minutes and 11.9 GB, beside bench simulations and a landing-check flow on a clean
clone. It ends::

    PASS  design       14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 103 of the die's 512 windows; --seed draws others
            note: 47001 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 29 pin shapes on M7; VSS over its 29 pin shapes on M7
    PASS  mutants      2 of 2 items passed
            note: survivor 25 (all): rtl/hdr_decode.sv:372: '!out_valid' stuck at 0 in ...
    SIGNOFF PASS moraine_mrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============== ============== ============== ==============
figure                           first run      second run     fourth run     flow, ECO stage
================================ ============== ============== ============== ==============
setup slack, func SS             +16.7 ps       +36.1 ps       +38.9 ps       +32.3 ps
hold slack, worst of all modes   +0.6 ps        +4.9 ps        +12.7 ps       +14.9 ps
nets partly without parasitics   35,118         36,762         0              not judged
power at TT, workload            not run        not run        128.1 mW       not judged
IR drop, VDD / VSS               not run        not run        0.68% / 0.67%  not judged
================================ ============== ============== ============== ==============

With all parasitics read, the sign-off's hold moved to within 2.2 ps of the flow's own timing, and
its setup is now 6.6 ps better than the flow's. The sign-off's figures are in ``runs/signoff.csv``.
Power and IR drop count the macros at the 3 mW that the specification gives, since their views
hold no power, and the slack of paths through them rests on typical-only views, so these are
estimates. Not checked here: the DRC windows that the sign-off did not draw (409 of 512), and the
release bars (``--release``).

