Run 20: the 1,056 MHz grade laid out
====================================

The grade was built by the base's flow with the grade's constraints
(``make fast-gds``, four threads), from the netlist that synthesis gives at
947 ps with the port budgets counted from the registers' clock edge (run 17).
Each attempt below changed one thing, found from its reports, and restarted
from the stage that the change touched.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Global route
     - Setup SS (ps)
     - Hold FF (ps)
     - Result
   * - G1
     - grade's synthesis, pins placed by the pin placer, slew target 130 ps
     - overflow 0, fullest bin 88%
     - +9.1
     - +11.8
     - routed, 0 router violations; 762 of 944 pins not on the base's positions
   * - G2
     - pins copied from the base's pin stage
     - stopped before detailed routing
     - ``-``
     - ``-``
     - the shift-hold repair's guard stopped the tree stage: functional fast
       setup moved from 204.5 to 204.3 ps
   * - G2, guard
     - the guard lets a worst slack move where it stays above the repair's margin
     - overflow 1, fullest bin 93%
     - +22.8 (global route)
     - +13.4 (global route)
     - not routed in detail (the flow's rule: no overflow)
   * - G2, two trials
     - 15% held back on M2 and M3 instead of 20%; 200 congestion rounds
     - overflow 1 at the same gcell
     - +23.2, +22.8
     - +13.0, +13.4
     - not routed in detail; neither change kept
   * - G2e
     - slew target 140 ps, the base's
     - overflow 0, fullest bin 92%
     - +6.4
     - +8.3
     - routed, 0 router violations, 0 pins over 150 ps

Where the overflow came from
----------------------------

The one overflowed gcell (96.90 to 97.47, 91.20 to 91.77 um) lies at the
north-east corner of the ring macro ``u_ring_mem_3_1``, whose north edge at
91.68 um cuts it, so its lower layers are blocked and it has 7 horizontal
tracks. The nets through it were repair chains: slew buffers in the channel
between ``u_ring_mem_3_0`` and ``u_ring_mem_3_1`` at y = 91.4 um, near the
channel's north mouth, driving loads at x = 101 to 111 um along the ring's
north edge. More congestion rounds and a smaller reserve on M2 and M3 left the
same gcell over, since neither adds tracks there. The macros stay where the
base has them, so the gcell cannot be aligned as the snapshot row was in
run 06. With the base's slew target of 140 ps the chains were not built and
global route ended without overflow. The base's sign-off read at most
144.7 ps under the ECO's 150 ps limit with that target (run 14).

Layout G2e
----------

.. code-block:: text

   timing: 11_cts_repair slow setup WNS 22.2 TNS 0.0 hold WNS 31.8 TNS 0.0 ps
   timing: 11_cts_repair fast setup WNS 204.9 TNS 0.0 hold WNS 15.0 TNS 0.0 ps
   route: global route passes: overflow 0, fullest bin 92%, setup 4.7 ps, hold 14.8 ps
   route: 0 violations left by the router, 0 in all by its checker
   timing: 13_finish slow setup WNS 6.4 TNS 0.0 hold WNS 29.1 TNS 0.0 ps
   timing: 13_finish fast setup WNS 199.2 TNS 0.0 hold WNS 8.3 TNS 0.0 ps
   finish: 7266 hold buffers, 601 um2, 4.1% of 14640 um2 of standard cells
   finish: 0 pins over a 150 ps slew limit

Right after the tree, before its repair (stage ``10_cts``), the layout read
-152.9 ps at SS. Repair behind the tree met setup with sizing and LVT cells alone: the final netlist has 26,538
LVT and 81,343 RVT cells and no SLVT cell. Hold repair at global route cost
about 20 ps of setup (24.2 to 4.7 ps), and the extracted layout came back to
+6.4 ps.

The project's own checks passed on this layout (``make fast-checks``): scan
shift through all nine chains (eight of 1,795 and 1,796 flops, 88), the
four-state reset test of both netlists, the targets (SLVT 0.0%, hold buffers
4.10% of cell area, ``core_clk`` skew 29.2 ps at SS, 28.1 ps at FF and
24.5 ps at TT against the 30 ps bound, start utilization 53.0% in the base's
outline), and the same-floorplan check (outline, 944 pins, 20 macros and
110,326 supply shapes as in run 14's base). The early sign-off and the
floorplan check of its placement passed (``make ci-fast``).

A whole sign-off of G2e (``make fast-signoff-run``, six jobs) was stopped
after 41 minutes to free the machine for the release run, which builds the
same layout from a clean checkout. By then lock, size, design, structure,
lvs, placement, equiv, crossings, grid and bench had passed, with the bench at
the grade's 947 ps. Its timing reports read:

.. code-block:: text

   func  SS setup  +12.7 ps  u_warp_mul4.g_lane[1].u_lane.a_q[1] -> u_warp_mul4.g_lane[1].u_lane.high_q[16]
   func  FF hold   +11.5 ps  u_nominal_prop.u_state.checkpoint_words[387] -> u_snapshot_store.ss_rdata[443]
   shift SS setup +497.7 ps
   shift FF hold   +11.5 ps

The hand-off views of G2e (``make handoff-fast``) passed the model check in
all three conditions at every corner, every model within 0.7 ps of the flat
block (0.7 ps at the typical corner, 0.3 ps at the slow and fast ones). ``imu_ready`` keeps 29.1 ps of setup margin at SS, the smallest of the
``core_clk`` ports.

Weaknesses
----------

* The ``core_clk`` skew of 29.2 ps at SS leaves 0.8 ps of the tree's 30 ps
  bound. The base's tree, from the same scripts, reads 22.9 ps.
* Setup at SS is +6.4 ps on the flow's extraction and +12.7 ps in sign-off.
  Each attempt above moved it by several ps, so a later change of the
  netlist or the flow can take it away.
* The SLVT share was not needed, so no SLVT placement was tried.
