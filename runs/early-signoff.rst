Early sign-off of the constraints
=================================

The early sign-off (``signoff run signoff/moraine_mrg.toml --early build/flow/placed.def``)
was run on the stitched, legalized placement. The first run failed three groups::

    FAIL  exceptions   4 of 14 exceptions have no reason: set_case_analysis at
          constraints/func.sdc:7, ...
    FAIL  constrained  input_delay/func: 1 inputs have no set_input_delay: scan_clk
                       input_delay/shift: 3 inputs have no set_input_delay: core_clk,
                       rxclk_a, rxclk_b
    FAIL  sdc          driver/func: ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]]
                       gives its driver

The fixes were these:

- Every case analysis and exception has its own reason on the line above it.
- In functional mode the scan ports are timed to the clock of their own chain (chains 46
  and 47 are the rx chains), and in shift mode every data port is timed to ``scan_clk``,
  so that no endpoint is left open for the timer in either mode.
- The reset pins are held released by case analysis in shift mode, which leaves no
  exception there.
- The sign-off configuration needs ``[[timing.port]]`` entries for the driver and load
  and for the scan and shift-mode port budgets, since the locked limits give none.

A first attempt gave ``scan_clk`` in functional mode, and the functional clocks in shift
mode, an input delay. The sign-off then passed its constraint groups, but placement timing
showed clock gating checks at the clock muxes (setup -281.7 ps in functional mode, hold
-5005 ps in shift mode), because synthesis builds each ``clock_mux`` as an ``OA222`` in
which the unused clock still reaches the output past the case analysis. Those delays were
taken out again.

A copy of the RTL whose ``clock_mux`` instantiates an ``INVx1`` on ``scan_mode`` and an
``AO22x1`` (``clk_func`` with the inverted select, ``clk_scan`` with the select) was run
through the same flow. Case analysis then blocks the unused clock at the mux, the placement
reports show no clock gating check, and the ports need no delay. With the extra
``[[timing.port]]`` entries in a scratch copy of the configuration, that early run gave::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    SIGNOFF PARTIAL moraine_mrg (not signed off): 5 passed

Each early run took 9 to 10 minutes. It judges no slack, so the clock gating checks above
are seen only in the placement reports.

The repository's own configuration, with the present ``clock_mux``, still fails two groups
(``exceptions`` passes)::

    FAIL  constrained  input_delay/func: 1 inputs have no set_input_delay: scan_clk
                       input_delay/shift: 3 inputs have no set_input_delay: core_clk,
                       rxclk_a, rxclk_b
    FAIL  sdc          14 of 22 items passed (no [[timing.port]] gives the driver, the load,
                       or the budgets of the scan ports and of the shift mode)

The first goes with the ``clock_mux`` change above, the second with these entries in the
configuration::

    [[timing.port]]
    name = "*"
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 10

    [[timing.port]]
    name = "scan_in*"
    modes = ["func"]
    input_ns = [0.0, 0.24]

    [[timing.port]]
    name = "scan_out*"
    modes = ["func"]
    output_ns = [0.0, 0.24]

    [[timing.port]]
    name = "*"
    modes = ["shift"]
    input_ns = [0.0, 2.5]
    output_ns = [0.0, 2.5]
