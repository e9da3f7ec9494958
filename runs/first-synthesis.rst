First synthesis of the RTL
==========================

The first synthesis of the complete RTL (``make synth``) gave 83,308 cells and 17,178
registers, against the planned 57,800 cells and 15,700 flops. The standard cells take
11,434 um2, so the core at 52% utilization came out at about 310 x 155 um in place of the
planned 284 x 142 um. SLVT was 8.8% of the cells (LVT 8.3%, RVT 82.9%).

By its own estimate of the layout, synthesis missed the clock by 229 ps. The latest path ran
from ``u_reset_sync_core.rst_n`` to ``u_hdr_decode_b.checksum_sum[0]`` along the synchronous
core reset, which fans out to almost every core register. Layout buffers that net, so the
estimate was left to the placement to judge.

Two decisions followed. The floorplan script sizes the core from the synthesized cell area
and not from the plan, and the scan plan takes 46 chains for the core tree and one for each
rx tree (17,168 scan flops, 349 to 360 a chain).

Synthesis maps every falling-edge register to a rising-edge flop behind a clock inverter
(``DFFHQNx1`` with an ``INVx1`` on its clock). The scan swap turns such a flop into ``SDFL``
on the clock ahead of the inverter, so that the rx capture flops have no inverter in their
tree. The equivalence check of the stitched netlist passed with this swap.

Timing after placement was not part of this run and is covered by the next records.

N_FILTER setting
----------------

Each filter entry costs about 258 cells, so the count cannot reach the planned 50,000 within
the accepted range of 16 to 48 entries. N_FILTER was set to 16, the lower bound, which comes
nearest. The planned size is corrected to the synthesized count instead of cutting function.
At the RTL of ``ea72eac`` (``make synth``, the run behind the routed layout of ``cdde891``)::

    cells 76773, macros 17, flops 16536
      LVT      6460   8.4%
      RVT     64684  84.3%
      SLVT     5629   7.3%
