Release 1.0
===========

Release 1.0 is the layout of commit ``f3a9066``: the RTL of ``6d39fc7`` (frozen at ``d632b7d``,
then changed for the window release of ``9625c64`` and the lane buffer's registers of ``6d39fc7``),
on the outline fixed at the freeze.

Run from a clean checkout
-------------------------

``f3a9066`` was cloned into a new folder whose ``build`` linked to an empty folder, and run with an
empty HOME at 8 threads::

    make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

It rebuilt synthesis, floorplan, power grid, placement, scan stitch, clock trees, routing, the ECO,
fill and GDS, and the hand-off views with the lane and view checks, then ran the whole sign-off with
``--record`` and the own checks. It took 1 h 48 min of wall time and at most 12.3 GB, on a machine
that other work shared during its first hour. The sign-off ended::

    SIGNOFF PASS moraine_mrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

and ``make checks`` passed all six own checks and their six bad cases. The verdict lines of the own
checks::

    clock trees: core_clk insertion 253.5 ps skew 22.8 ps, rxclk_a insertion 118.9 ps,
    rxclk_b insertion 106.8 ps (worst of ss, ff; limits 350 ps and 80 ps) ... PASS
    lanes: worst mismatch -17.6 ps, 0 of 72 capture flops outside +/-50 ps, worst setup 55.7 ps
    and hold 98.3 ps (over ss, ff) ... PASS
    cells: SLVT 13.0% of 103301 cells (at most 35%), utilization 56.1% (start 52%) ... PASS
    scan shift: 48 of 48 chains flushed in 445 cycles of scan_clk, longest chain 381 flops,
    build/flow/final/moraine_mrg.v PASS
    reset x: 4 of 4 resets leave every control output known, RTL in rtl PASS
    views: 1638 of 1638 port slacks at ff, ss within +/-7.5 ps (setup) and +/-2 ps (hold) of the
    block's (worst +2.3 ps, host_out_ready setup at ss; ...), LEF of 415 pins with 0 faults PASS

``runs/signoff.csv`` is the record that this run wrote.

============================== ========================= =========================
figure                         b60947e (whole run)       f3a9066 (release run)
============================== ========================= =========================
setup slack, func SS           +38.9 ps                  +28.7 ps
hold slack, worst              +12.7 ps (shift FF)       +8.8 ps (shift FF)
hold slack, func FF            +19.7 ps                  +19.6 ps
synthesized cells              77,419                    84,665
placed cells                   91,513                    103,301
utilization of the core        52.9%                     56.1%
workload power at TT           128.1 mW                  129.7 mW
static IR drop, worst rail     0.68%                     0.65%
bench latency_max_cycles       17                        16
DRC windows drawn              103 of 512                103 of 512; 334 with seeds 1 to 10
============================== ========================= =========================

The notes of the run that bear on what it proves: the SRAM timing and power views are typical only,
so paths through the macros, power and IR drop are estimates; the DRC deck ran on 103 of the die's
512 windows; LVS traced metal and vias to the cells' pins, since the kit has no LVS deck; the
activity for power comes from a simulation without cell delays; mutants 9 and 107 (the lane
buffer's result queue) and 26 (hdr_decode_b's acceptance) survived, within the bars.

Release bars
------------

The release bars ran after the recorded run, on a clone of ``8724c6c`` whose build folder held the
layout, ECO and hand-off views that the clean run of ``f3a9066`` had built (the commits between them
change no file that the layout is built from, and ``runs/signoff.csv`` is the recorded one)::

    signoff run signoff/moraine_mrg.toml --release -j 8 --out build/signoff/release

It took 2 h 12 min of wall time at 8 cores, beside DRC draws of other seeds at 6 and 7 cores. Every
check passed, and every recorded figure was met again within the record's tolerance::

    PASS  record       20 of 20 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 4866 s
            note: survivor 26 (all): rtl/hdr_decode.sv:372: '!out_valid' stuck at 0 in ...
    figures: ... setup_slack_ns=0.028678 hold_slack_ns=0.008757 power_mw=129.7 ...
    SIGNOFF PASS moraine_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks of the run, in the order in which they ended (seconds from its start)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 102 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  structure    6 of 6 items passed, 135 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 225 s
    PASS  placement    4 of 4 items passed, 267 s
    PASS  crossings    5 of 5 items passed, 392 s
    PASS  coverage     3 of 3 items passed, 451 s
    PASS  equiv        6 of 6 items passed, 464 s
    PASS  rtl          6 of 6 items passed, 1328 s
    PASS  grid         7 of 7 items passed, 1828 s
    PASS  lvs          7 of 7 items passed, 1962 s
    PASS  electrical   13 of 13 items passed, 2441 s
    PASS  parasitics   3 of 3 items passed, 2453 s
    PASS  slack        39 of 39 items passed, 2464 s
    PASS  corners      11 of 11 items passed, 2467 s
    PASS  power        5 of 5 items passed, 3205 s
    PASS  macros       11 of 11 items passed, 3224 s
    PASS  gatesim      24 of 24 items passed, 3944 s
    PASS  ir           2 of 2 items passed, 4382 s
    PASS  drc          3 of 3 items passed, 4476 s
    PASS  routing      6 of 6 items passed, 4840 s
    PASS  mutants      2 of 2 items passed, 4866 s
    PASS  exceptions   3 of 3 items passed, 7915 s
    PASS  clocks       16 of 16 items passed, 7916 s
    PASS  constrained  19 of 19 items passed, 7916 s
    PASS  sdc          22 of 22 items passed, 7917 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

The slack, power, cell and bench figures equal those of the recorded run. The bench of ``8724c6c``
holds the case that kills mutants 9 and 107, so mutant 26 was the only survivor of this run. Its
DRC is the same draw of 103 windows as the recorded run's.

After the release commit
------------------------

Commits after ``f3a9066`` hold the landing checks side by side with the equivalence bad case
(``6a4e8e3``, ``66c2e8e``), a bench case (``dee3ab8``), records and documents. None of them changes a
file that the layout is built from. ``dee3ab8`` adds failing frames queued in lane B's buffer; the
function checks of that commit (lock, design, bench, coverage and mutants, with ``--only`` at 4
cores) pass with mutant 26 as the only survivor.
