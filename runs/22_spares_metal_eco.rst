Run 22: spare cells in every layout and the metal ECO
======================================================

The spare stage (``flow/spares.tcl``) was added after scan stitching, every
layout was built again, and the metal ECO stage was written and run on the
timing ECO's routed database. Each attempt below changed one thing, found from
the reports of the one before, and restarted from the stage that the change
touched. All layouts ran at four threads from the working tree between
commits 086da14 and 6120aed. Figures are the flow's own, on its extraction.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - L1
     - spares on a 40 x 35 um grid plus the denser areas
     - base routed (setup +16.3 ps), grade stopped: one track of overflow at
       the ring's north-east corner, the gcell of fault F14 (F16)
   * - L2
     - soft blockage at the ring's north-east corner; register-port clusters
       by 25 um bins of the register port's core-side registers
     - base routed; first metal patches (P1, P2 below)
   * - L3
     - flow margin of 120 ps on paths into the read data (after P2)
     - scan enable tree: one net drove 66 pins against the flow's bound of 64
       (F21), then one track of overflow at the snapshot row's south-west
       corner (F17)
   * - L4
     - fanout bound 64 behind the tree; blockage under the snapshot row's
       south edge
     - base: overflow 0 after the cluster clearances of L5; grade: overflow 1
       at (164.2, 77.0) um, beside a register-port cluster 16.5 um north of
       the banks
   * - L5
     - clusters keep 6 to 10 um from macros and 16 um from the banks
     - both routed; patch P3 missed setup (below)
   * - L6
     - an AO22, an OR2 and an inverter beside each of the 32 read-data
       registers (F18)
     - final layouts of this run

Final layouts (L6)
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Grade
   * - setup SS, flow extraction, with the read-data margin
     - +8.8 ps
     - +6.5 ps
   * - hold FF
     - +13.5 ps
     - +13.1 ps
   * - ``core_clk`` spread at SS
     - 22.8 ps
     - 17.6 ps (tree built to 25 ps)
   * - hold buffers
     - 2.7% of cell area
     - 3.6%
   * - spare cells
     - 776 in 27 clusters and 32 trios, 78.3 um\ :sup:`2`
     - 800 in 28 clusters and 32 trios, 80.8 um\ :sup:`2`
   * - spare leakage at TT
     - 0.081 uW of 35.09 uW of standard-cell leakage (0.23%)
     - 0.084 uW of 36.02 uW (0.23%)

The timing ECO on the base with spares found nothing to repair (0 cells
added, moved, resized or removed).

Spare kinds in the base: 113 INVx1, 54 BUFx2, 81 NAND2x1, 81 NOR2x1, 54
AND2x2, 86 OR2x2, 27 AOI21x1, 27 OAI21x1, 59 AO22x1, 54 XOR2x1, 27 TIEHIx1, 59
TIELOx1 and 54 DFFHQNx1. The spare flip-flops are ``core_clk`` sinks of the
tree (14,415 ``core_clk`` flops in the base against 14,361 before).

Metal patch
-----------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Patch
     - Worst setup SS through the patch
   * - P1 (on L2)
     - 41 spares, the address compare built from the 16 address bits in ten
       levels of two-input gates
     - -1,171.7 ps into ``reg_rdata[0]``
   * - P2 (on L2)
     - 20 spares, reusing the read-data decode's nets that are already
       products of the address bits (388 of 515 nets that depend on the
       register port's registers alone); half-perimeter placement
     - -74.5 ps into ``reg_rdata[0]``, -42.7 ps into ``reg_rdata[1]``: the
       read-data paths had about 10 ps of slack and the AO22 stands at D
       (F19)
   * - P3 (on L5)
     - as P2, with the read-data margin
     - -290.2 ps into ``reg_rdata[0]`` (the nearest AO22 stood 50 um away),
       -177.0 ps from the new flip-flop to the output registers
   * - P4 (on L6)
     - gates placed from their loads back, the state flip-flop beside the
       load gate, the strobes combined apart from the late decode
     - +59.8 ps (``hold_output_q`` to ``warp_homography[22]``), WNS of the
       block +8.8 ps
   * - P5 (on L6)
     - the select gates copied for the gated load (below)
     - as P4

P4 met timing, and its equivalence check stayed undecided. The patched
register-map case on P4's netlist (the simulator, the kit's cell models) then
failed four times: ``STROBE_IGNORED[31:16]`` stopped counting under
``HOLD_OUTPUT``. The gate of the load decode stood ahead of the two select
gates, whose trees also reach the slice counter. P5 gives each select gate a
spare copy fed by the gated decode and moves only the seven tree branches that
reach the output registers alone (fault F22). On P5 the same case passes
(32 loads held, 36 driven).

.. code-block:: text

   metal patch: 512 nets depend on the register port's registers alone, 388 of them (in either polarity) are products of their bits
   metal patch: 2 select gates copied, 7 branches moved to the copies
   metal patch: 48 nets touched, 24 wires taken up
   metal route: held 107422 nets as special wires, routing 48
   metal: slow setup WNS 8.8 ps, hold WNS 29.7 ps
   metal: fast setup WNS 233.3 ps, hold WNS 8.5 ps

P5 uses 24 spares: 2 AND2x2, 2 AO22x1, 1 DFFHQNx1, 9 INVx1, 4 NAND2x1,
3 NOR2x1 and 3 OR2x2. Its first routing attempt on L2 found one NOR2 whose
pins the held wires shut in (DRT-0073), and the stage left it out and built
the patch again (F20). The patch's gate list, with the spare used for each
gate, is written to ``patch/patch.json`` in the metal ECO's build folder.

Checks on P4's layout (before P5): no cell added, removed, resized or moved
against the timing ECO; every one of 123,516 endpoints that met setup in the
timing ECO still meets it (largest loss 194.7 ps, at a scan input, whose
shift path has over 500 ps); masks that differ are M1 to M7 and V1 to V6,
no base layer. The mask check also lists the windows that hold a changed
shape: 52 of the 486 windows of about 10 um on P4.

Not done in this run
--------------------

The whole sign-off of the four levels is run 23. The DRC coverage of the
windows that hold changed shapes is run 24. The equivalence proof of P5's
netlist against the patched RTL is in run 23's records.
