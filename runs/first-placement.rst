First placement
===============

The first placement of the real RTL (``make place``, global placement timing-driven,
repair of slew and capacitance, detailed placement) missed the core clock at SS::

    func ss core_clk  setup WNS -194.8 ps  TNS -18890 ps  700 endpoints

The worst path ran through 36 cells inside ``u_tcp_reassembly``, from
``commit_wait[0]`` to ``update_end[0][11]``, with a ripple chain of seven full adders near
its end. This is logic depth in the RTL, which no placement setting removes, and was
reported for an RTL change.

After the RTL was changed, the same flow gave::

    func ss core_clk  setup WNS -41.5 ps  TNS -241.8 ps  8 endpoints

All eight failing endpoints were ``u_merge_window.head[54..63]``, from
``u_merge_window.skip_offset[5]``. The path spends 250 ps in its first two cells: the
flop (``SDFHx1``) and an ``INVx1`` each drive about 15 fF, with a slew of 239 ps at the
inverter. The rest is an AND chain of 15 cells that computes the carry of the 64-bit head.

A setup repair at placement (``repair_timing -setup``) was tried on that database. It
resized the weak drivers and took the design to a positive slack at a slightly smaller
area, so the placement stage now repairs setup (``PLACE_REPAIR_TIMING``):

================== =========== ===========
func, SS           without     with repair
================== =========== ===========
WNS core_clk       -41.5 ps    +41.5 ps
TNS core_clk       -241.8 ps   0
failing endpoints  8           0
design area        25,044 um2  25,020 um2
================== =========== ===========

The repair rebuilt 1,181 cones of logic, so only the stitched netlist of global placement,
which the landing checks compare with the RTL, is proved equal. Hold was not judged at
placement, since the clocks are still ideal.
