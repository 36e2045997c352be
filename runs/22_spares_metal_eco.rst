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

Checks on P5's layout: no cell added, removed, resized or moved against the
timing ECO; every one of 123,516 endpoints that met setup in the timing ECO
still meets it (largest loss 195.5 ps, at a scan input, whose shift path has
over 500 ps); the masks that differ are M1 to M7 and V1 to V6, no base layer
(``make metal-faults`` shows the mask check failing on a copy with a shape
added on the gate layer). The mask check also lists the windows that hold a
changed shape: 71 of the 486 windows of about 10 um.

P5 gate by gate
---------------

Generated by ``scripts/metal_patch.py`` (``patch/patch.json`` of the metal
ECO's build folder) on the layout L6; the net names are the timing ECO's.

.. list-table:: Patch gates and the spares that hold them
   :header-rows: 1

   * - Gate
     - Kind
     - Spare
     - Inputs
     - Output net
   * - select9
     - NAND2x1
     - ``spare_8_nand2x1_5``
     - ``net22144``, ``_047879_``
     - ``metal_eco_select9_2``
   * - select9_level
     - INVx1
     - ``spare_8_invx1_1``
     - ``_022348_``
     - ``metal_eco_select9_level_3``
   * - select9
     - NOR2x1
     - ``spare_8_nor2x1_8``
     - ``metal_eco_select9_2``, ``metal_eco_select9_level_3``
     - ``metal_eco_select9_4``
   * - write_strobe
     - NOR2x1
     - ``spare_9_nor2x1_10``
     - ``_014281_``, ``_014282_``
     - ``metal_eco_write_strobe_5``
   * - read_strobe_level
     - INVx1
     - ``spare_1_invx1_2``
     - ``_014281_``
     - ``metal_eco_read_strobe_level_6``
   * - read_strobe
     - NOR2x1
     - ``spare_1_nor2x1_10``
     - ``_014282_``, ``metal_eco_read_strobe_level_6``
     - ``metal_eco_read_strobe_7``
   * - write9
     - NAND2x1
     - ``spare_9_nand2x1_5``
     - ``metal_eco_select9_4``, ``metal_eco_write_strobe_5``
     - ``metal_eco_write9_8``
   * - read9
     - NAND2x1
     - ``spare_1_nand2x1_5``
     - ``metal_eco_select9_4``, ``metal_eco_read_strobe_7``
     - ``metal_eco_read9_9``
   * - read0
     - NAND2x1
     - ``spare_1_nand2x1_6``
     - ``_063600_``, ``metal_eco_read_strobe_7``
     - ``metal_eco_read0_10``
   * - write9_p
     - INVx1
     - ``spare_9_invx1_1``
     - ``metal_eco_write9_8``
     - ``metal_eco_write9_p_11``
   * - data0_p
     - INVx1
     - ``spare_9_invx1_0``
     - ``_006104_``
     - ``metal_eco_data0_p_12``
   * - hold_p
     - INVx1
     - ``spare_8_invx1_0``
     - ``metal_eco_hold_n_1``
     - ``metal_eco_hold_p_13``
   * - hold_mux
     - AO22x1
     - ``spare_9_ao22x1_17``
     - ``metal_eco_write9_p_11``, ``metal_eco_data0_p_12``, ``metal_eco_write9_8``, ``metal_eco_hold_p_13``
     - ``metal_eco_hold_mux_14``
   * - reset_n
     - INVx1
     - ``spare_9_invx1_2``
     - ``_016143_``
     - ``metal_eco_reset_n_15``
   * - hold_next
     - AND2x2
     - ``spare_9_and2x2_12``
     - ``metal_eco_hold_mux_14``, ``metal_eco_reset_n_15``
     - ``metal_eco_hold_next_16``
   * - hold_output_q
     - DFFHQNx1
     - ``spare_9_dffhqnx1_21``
     - ``metal_eco_hold_next_16``
     - ``metal_eco_hold_n_1``
   * - read9_p
     - INVx1
     - ``spare_49_invx1_2``
     - ``metal_eco_read9_9``
     - ``metal_eco_read9_p_17``
   * - read_data0
     - AO22x1
     - ``spare_27_ao22x1_0``
     - ``_080684_``, ``metal_eco_read0_10``, ``metal_eco_read9_p_17``, ``metal_eco_hold_p_13``
     - ``metal_eco_read_data0_18``
   * - read0_p
     - INVx1
     - ``spare_38_invx1_2``
     - ``metal_eco_read0_10``
     - ``metal_eco_read0_p_19``
   * - read_data1
     - OR2x2
     - ``spare_38_or2x2_1``
     - ``_080685_``, ``metal_eco_read0_p_19``
     - ``metal_eco_read_data1_20``
   * - load_gate
     - OR2x2
     - ``spare_9_or2x2_13``
     - ``_016200_``, ``metal_eco_hold_p_13``
     - ``metal_eco_load_gate_21``
   * - select_copy0
     - OR2x2
     - ``spare_10_or2x2_13``
     - ``net11104``, ``metal_eco_load_gate_21``
     - ``metal_eco_select_copy0_22``
   * - select_copy1
     - AND2x2
     - ``spare_9_and2x2_11``
     - ``net10937``, ``metal_eco_load_gate_21``
     - ``metal_eco_select_copy1_23``
   * - select_copy1_n
     - INVx1
     - ``spare_10_invx1_1``
     - ``metal_eco_select_copy1_23``
     - ``metal_eco_select_copy1_n_24``

.. list-table:: Existing pins moved to patch nets
   :header-rows: 1

   * - Instance
     - Pin
     - Old net
     - New net
   * - ``u_reg_file.reg_rdata[0]$_DFFE_PP_``
     - D
     - ``_080684_``
     - ``metal_eco_read_data0_18``
   * - ``u_reg_file.reg_rdata[1]$_DFFE_PP_``
     - D
     - ``_080685_``
     - ``metal_eco_read_data1_20``
   * - ``_101950_``
     - B2
     - ``net11564``
     - ``metal_eco_select_copy0_22``
   * - ``_102018_``
     - B2
     - ``net11564``
     - ``metal_eco_select_copy0_22``
   * - ``rebuffer11569``
     - A
     - ``_016326_``
     - ``metal_eco_select_copy0_22``
   * - ``rebuffer11590``
     - A
     - ``_016330_``
     - ``metal_eco_select_copy1_23``
   * - ``rebuffer11594``
     - A
     - ``_016330_``
     - ``metal_eco_select_copy1_23``
   * - ``_101950_``
     - A2
     - ``net11582``
     - ``metal_eco_select_copy1_n_24``
   * - ``_102018_``
     - A2
     - ``net11582``
     - ``metal_eco_select_copy1_n_24``

.. list-table:: Setup slack at the patched endpoints, func mode (own endpoint dumps, ps)
   :header-rows: 1

   * - Endpoints
     - Timing ECO, SS
     - Metal ECO, SS
     - Timing ECO, FF
     - Metal ECO, FF
   * - ``reg_rdata[0]``
     - 204.7
     - 128.8
     - 586.2
     - 550.0
   * - ``reg_rdata[1]``
     - 189.3
     - 78.8
     - 570.3
     - 532.0
   * - worst of the 439 output registers
     - 156.3
     - 26.4
     - 530.7
     - 472.6
   * - worst of the 16 slice-counter bits
     - 161.0
     - 161.2
     - 611.9
     - 599.6
   * - ``HOLD_OUTPUT`` (new)
     - ``-``
     - 356.5
     - ``-``
     - 685.8

The read-data figures include the flow's 120 ps margin, which sign-off does
not apply. ``metal.patch_paths.rpt`` in the metal ECO's reports gives the paths
through the patch in full.

Not done in this run
--------------------

The whole sign-off of the four levels is run 23. The DRC coverage of the
windows that hold changed shapes is run 24. The equivalence proof of P5's
netlist against the patched RTL is in run 23's records.
