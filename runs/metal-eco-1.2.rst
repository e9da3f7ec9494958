Metal-only ECO of release 1.2
=============================

Release 1.2 makes the window's change of the specification (section Pipeline) on release 1.1's final
layout, in metal and via layers only, with release 1.1's spare cells. The RTL change is
``eco/merge_window.patch``. The gate patch is ``eco/patch.json``; ``scripts/eco_patch.py`` maps it onto
the spare cells and writes the connection edits, and ``flow/metal_eco.tcl`` wires them with every other
net held (``make eco-layout``).

Netlist plan
------------

The patched RTL was synthesized with release 1.1's settings (``make eco-synth``), which gives the
reference of the ECO's equivalence. Its new logic is small: three registers of the next-block class,
one for each request source, their choice by the decision's source, two terms in the decision and one
in the grant hold. Release 1.1's netlist was searched for nets that carry the terms which that logic
needs. ``scripts/eco_terms.py`` simulates the netlist over 3,000 samples, with the sources' sequence
registers and the head registers set around the window's edges and every other register random, and
reports each net equal to a term or its complement::

    a: sequence bits 7:0 not below index head's: !_045711_, !net12716, _045712_
    a: sequence bits 63:8 equal to the next block: none
    a: in the window at the index stage: !_058435_
    b: sequence bits 7:0 not below index head's: !_051087_, _051088_
    b: sequence bits 63:8 equal to the next block: !_051089_
    b: in the window at the index stage: !_058431_
    r: sequence bits 7:0 not below index head's: !_051545_, !net19076, _051546_
    r: sequence bits 63:8 equal to the next block: !_051142_
    r: in the window at the index stage: !_058429_
    lap bit matches at the decision: _048028_
    OR of _035037_ _051090_ _035017_ _035012_ _035476_: not a: sequence bits 63:8 equal to the next block

Lane A's compare with the next block is merged into its in-window gates, so the OR of its five partial
compares stands in for it. The other nets were read from the netlist around the registers that the
change touches: bit 0 of the decision's source ``net10376``, the select of the index stage's source
register for replay ``net12876`` (the D input of ``dec_src_1_``), the complement of head's carry out of
bits 7:0 ``_048037_``, the move of head by a drain or gap skip ``net12960``, and the decision's
``net17727`` (in the window at the index stage), ``net8378`` (beyond), ``net8940`` (a buffered copy of
the decision's fit) and ``_023827_`` (near half).

.. list-table:: Gates of the patch
   :header-rows: 1
   :widths: 24 12 64

   * - Gate
     - Kind
     - Function
   * - next_a_or1 to next_a_or3
     - AO22
     - ORs of lane A's partial compares and its low-byte compare, the other inputs tied high
   * - next_a_low, next_a_low_n, next_a
     - NOR2, INV, NOR2
     - lane A's next-block term
   * - next_b, next_r
     - NOR2
     - line B's and replay's next-block terms, from the low-byte compare and the next-block compare
   * - next_a_n, next_b_n, next_r_n
     - DFF
     - the three index-stage registers (their QN output is the complement)
   * - source_1_n, source_1
     - DFF, INV
     - a copy of the source register's bit 1, beside the decision, so that no source decode gains a load
   * - source_0_n, next_lane_n, next_block_n
     - INV, AO22, AO22
     - the register of the decided source, as the complement of the next-block flag
   * - window_n, fits_window
     - INV, NAND2
     - in the window or in the next block, into the decision's fit (AND4 ``_121199_``, pin B)
   * - fits_n, beyond_left
     - INV, AO22
     - beyond and not fitting, into the decision's beyond term (AO33 ``_134518_``, pin B1)
   * - near_left
     - AO22
     - near half and in the window at the index stage, into the spare term (OA331 ``_102813_``, pin C1)
   * - head_carry, jumped_next
     - INV, AO22
     - head_jumped's next state ORed with a move of head that carries out of bits 7:0 (the flop's D)

A message that fits only through the next block is beyond at the index stage, so it is not in the
window there. The decision's beyond term can therefore take the decision's fit itself, and the spare term
the in-window register, in place of the next-block flag, which keeps the flag off the two decision paths
with the least slack. The grant hold is folded into head_jumped one cycle early, from the move and the
carry that form head's next value, so that the grant logic is untouched. The patched RTL says the same:
its spare term reads the in-window register and head_jumped takes the crossing.

The patch is proved equal to the resynthesized patched RTL by the equivalence check before routing
(candidate: release 1.1's netlist with the patch applied by ``scripts/eco_patch.py``).
The patch was first checked by simulation against the resynthesized netlist: every register of
merge_window was given the same random state in both netlists (the spare flops standing for the
registers that they carry) and the next state of each compared over 2,000 states. Before the RTL's
beyond term was written with the decision's fit, two registers differed (stat_beyond and beyond_seen),
in states where the beyond and in-window registers are both set, which the index stage never loads.
With it, none of the 5,303 differ.

Timing of the cone
------------------

The change sits on the two paths of the window that the specification fixes at one cycle: the
grant, whose worst path (``head_jumped`` or ``dec_beyond`` through OA211 ``_104479_`` and the next
sequence's slot decode) had +10.3 ps in the flow's timing of release 1.1, and the decision, whose worst
path (the lap compare through AND4 ``_121199_`` into the slot states) had +9.8 ps. Spare cells are
x1 and x2 cells 10 to 20 um from the logic that they join, and at SS their wires cost 20 to 60 ps a
hop. The plan was therefore reached in steps, each judged on the routed ECO with extracted parasitics
(SS, functional mode, the flow's timing):

.. list-table::
   :header-rows: 1
   :widths: 6 58 14 22

   * - Try
     - Grant pause, next-block flag and spare term
     - Worst setup
     - Where
   * - 1
     - pause as the XNOR of head[8] and its copy into the grant's OA211; one flag flop behind the
       grant selects
     - -188.1 ps
     - grant path: the XNOR's spares lie 30 um from head[8]
   * - 2
     - pause registered in a spare flop beside head[8], from head's next bit 8, driven to the OA211
       by an INVx2; the flag flop beside the decision
     - -140.8 ps
     - the flag flop's input, 70 um from the index stage (grant path -11.2 ps)
   * - 3
     - pause folded into head_jumped's next state (head's move and carry out of bits 7:0); a flag flop
       for each source, chosen by the decided source; spare term gated by the flag
     - -140.1 ps
     - spare term: the choice reaches the OA331 late
   * - 4
     - spare term gated by the in-window register; choice from the source register's outputs
     - -20.5 ps
     - spare term's AO22 15 um off; a load on ``dec_src_1_``'s output costs lane A's ready 9.7 ps
   * - 5
     - choice from the buffered copies of the source bits
     - +9.7 ps
     - met, but a copy's wire on M7 gets cut when the changed nets are held below M7
   * - 6 to 8
     - choice from other nets that carry the source bits or their decode
     - -355.9, -272.5, -17.4 ps
     - a decode deep in the decision's logic, two INVx1 copies, then a load on lane A's decode
   * - 9
     - source bit 1 copied into a spare flop beside the decision (the release 1.2 plan)
     - +9.1 ps
     - (release 1.1: +9.8 ps)

Tries 1 to 5 ran the routing stage in a folder of its own, tries 6 to 9 ran ``make eco-layout``.

No new cell was needed, so release 1.2 is a change in metal and vias only.

Routing
-------

``flow/metal_eco.tcl`` applies the edits, holds every other net by copying its wire into special wire
and making it special, routes the 55 changed nets, and puts the held wires back. A net that lost a pin
is routed from scratch, and one that only gained pins keeps its wire, which the router extends. The
router's own per-net layer setting (``tools/eco_layers.tcl``) keeps every changed net at or below M6,
so M7 and V6 are untouched. ``scripts/eco_compare.py`` then checks the DEF against release 1.1's, net by
net: every net outside the changed set has the same wires, and the changed nets have no shape on the
frozen layers. It was seen to fail on a copy of the DEF with one wire of ``host_in_data[0]`` moved.

.. list-table:: Wire and vias of the change (``build/release-1.2/final/reports/layers.csv``)
   :header-rows: 1

   * - Layer
     - Wire added
     - Wire removed
     - Vias added
     - Vias removed
   * - M2 / V1
     - 89.1 um
     - 42.4 um
     - 93
     - 70
   * - M3 / V2
     - 130.5 um
     - 20.7 um
     - 206
     - 65
   * - M4 / V3
     - 346.1 um
     - 32.4 um
     - 147
     - 9
   * - M5 / V4
     - 158.8 um
     - 33.3 um
     - 123
     - 9
   * - M6 / V5
     - 132.3 um
     - 46.7 um
     - 34
     - 10

In all 856.8 um of wire were added and 175.4 um removed. The masks that change are M1 (only under the
new V1 vias), M2 to M6 and V1 to V5. The router left no marker on the changed nets and none in the
whole design, and no antenna violation.

Equivalence
-----------

The sign-off's equiv check (ECO'd netlist against the resynthesized patched RTL) and its rtl check
(against the patched RTL) passed on this layout in a run of ``--only equiv,rtl`` before the recorded
run, and again in the recorded run of ``f723127`` (6 of 6 items each). The equivalence tool's own run (``make eco-equivalence``, mode replace) ends INCONCLUSIVE
(exit 2): it pairs no spare flop with the register of the RTL that it carries, since their names differ,
and gives up its search after 700 s. A run of mode settled and one of mode reset with the three resets
named ended the same way. This is listed as open; the sign-off's checks stand.
