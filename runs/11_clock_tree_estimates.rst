Run 11: clock tree on rules-based estimates
===========================================

Run 10 signed off a layout whose ``core_clk`` tree missed its own 30 ps bound
(Olney-PWG specification, section Floorplan) once extracted: 37.1 ps at SS in
the project's target check, with 34.9 ps between the flops alone and the last
two ring SRAMs 2.2 ps later. This run traces the cause, tries two fixes on the
routed layout of run 10 and the flow, and ends with the change of commit
526af78. It also ran the mutant check again on the command's version 1.6d.

Where the spread came from
--------------------------

Every register clock pin of run 10's final database was timed at SS on the
flow's extraction, grouped by the leaf buffer that drives it, and compared with
the same pins on the tree stage's placement estimates and the global routes'
estimates. The early end is a leaf near the clock root on the north edge, at
depth 5. The late end is a leaf at depth 6 beside the covariance banks in the
south, with sinks up to 20 um from its buffer.

.. code-block:: text

   249.2 ps  u_filter_ctrl.fr_addr[4]/CLK          clknet_leaf_45   depth 5  (82, 168)
   284.1 ps  u_mac_engine.bank_data_q[33]/CLK      clknet_leaf_106  depth 6  (131, 55)
   286.4 ps  u_sample_ring.u_ring_mem_3_1 clk      clknet_sram_15   depth 7  (81, 91)

The leaves' deviations from the mean on the tree's own estimates correlate
with the extracted ones (0.65), but they grow once extracted (standard
deviation 4.5 ps to 5.9 ps): leaves that the tree saw as a few ps early came
12 to 15 ps early, and late ones 16 to 18 ps late. The tree was balanced on
the platform's layer values, while the finish and the sign-off extract with
the platform's rules file. The router's log says so itself:

.. code-block:: text

   [INFO EST-0322] Estimates go by set_wire_rc and set_layer_rc alone. After set_extraction_rules_file they foretell extraction.
   [WARNING CTS-0912] The tree of core_clk has a skew of 24.1 ps, and routing may add 23.2 ps. That passes -max_skew.

Fixes tried
-----------

* **Evening out the routed tree.** The router's own tree repair on run 10's
  routed database changed 798 clock cells and connections in one round, and
  took the round back, because functional and shift hold at FF would then have
  failed by 9.6 ps. The skew stayed at 34.9 ps. Moving clock arrivals after
  hold repair undoes that repair, so the tree has to be right before it.
* **Rules behind the tree only.** With the rules file read from the tree stage
  on, and placement and its repair on the layer values, the extracted spread
  was 32.3 ps at SS and 35.1 ps at FF (build ``expA``).
* **Rules in every layout stage** (commit 526af78). ``set_extraction_rules_file``
  with the platform's rules, read in each stage after the layer values, so
  that placement, repair and the tree all see the wire values that the
  extraction will give. Build ``expB4``, four threads, the same outline, grid,
  macro places and settings as run 10.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (816e6d1)
     - Rules in every stage
   * - Flop spread at SS, tree stage
     - 24.5 ps
     - 20.4 ps
   * - Flop spread at SS, global route
     - 42.0 ps
     - 21.1 ps
   * - Flop spread at SS, extracted
     - 34.9 ps
     - 22.9 ps
   * - Target check skew, SS / TT / FF
     - 37.1 / 26.4 / 24.5 ps
     - 22.9 / 22.7 / 23.0 ps
   * - SRAM clock pins from the mean, SS
     - -3.2 to +22.0 ps
     - -2.3 to +7.8 ps
   * - Setup WNS, func SS (sign-off)
     - +23.3 ps
     - +30.2 ps
   * - Hold WNS, FF (sign-off)
     - +6.6 ps
     - +13.0 ps
   * - Hold-buffer area
     - 3.89%
     - 2.85%
   * - Static drop, VDD
     - 8.7 mV
     - 8.71 mV

The sign-off figures on the right come from ``signoff run`` with ``--only
slack,clocks,electrical,ir,placement,routing`` on the ``expB4`` layout (all six
groups passed; worst setup ``u_sample_ring.read_register[96]`` to
``u_pose_in.not_later``, worst hold ``u_reg_file.photon_offset_shadow[7]`` to a
scan input in ``u_nominal_prop.u_state``). The whole sign-off of this layout is
run 14. The target check (``make check-targets`` on the same database) passed
every item. On this base the ECO stage finds nothing to repair: hold at FF is
8.9 ps under the ECO's 10 ps uncertainty in the flow's own timing and no pin
is over 150 ps, so the ECO revision adds, moves and resizes no cell, and its
own checks passed.

The flow's results repeat at three and four threads: both builds gave the same
timing and clock figures behind the tree and at the finish, and run 14's
clean build at four threads gave the same final DEF, byte for byte.

Mutant check on version 1.6d
----------------------------

The sign-off command was updated to version 1.6d before this run. Its mutant
check, run alone (``--only design,mutants -j 8``, 14.5 minutes), gave the same
result as before: 25 of 30 caught, 20 of 20 in control logic, no survivor
proved equivalent, and the same five survivors (7, 12, 14, 22 and 30). The
pending row stays, with its reason starting with ``tool:``.

Not checked here
----------------

The experiments ran from working copies: ``expB4`` was built from 63de328 with
the one rules line added to each of the two stage scripts, which commit
526af78 adds with comments. DRC, LVS and the function groups did not run on
it. The sign-off's own skew figures for the whole tree are not a limit and
were not compared.
