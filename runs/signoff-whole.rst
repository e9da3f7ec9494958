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
equiv,crossings,parasitics`` run beside it showed the same 36,762 nets without parasitics: its
reader now reported ``instance u_out_stage.out_len\[0\]_reg:QN not found``. Every name that it
misses has text behind a closing bracket (``[0]_reg``, ``[9]$_DFF_P_``), while names that end in a
bracket or have a hierarchy divider behind it (``u_merge_window.u_win_bank[0].u_macro``) are read.
The ECO stage therefore gives each register the name of its RTL bit (``u_out_stage.out_len[0]``),
and a copy of a register ``NAME_copyN[index]``. Equivalence and crossings passed on the
``NAME_reg`` layout.

Fourth run, layout of @COMMIT@
-------------------------------

@THIRD@
