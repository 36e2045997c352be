Run 14: release sign-off of both revisions
==========================================

Run 14 is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS="--record -j 6"`` from a
clean clone of commit b16a5a2, with the build folder empty at the start. It
synthesized and laid out the base with the rules-based wire estimates of
commit 526af78, ran the sign-off command on it, the project's scan-shift,
four-state and target checks, then built the ECO on the routed base, ran the
sign-off command on the ECO revision and the ECO's own checks. It took
198 minutes on the machine's 15 cores in all, 26 of them beside a dry run
of CI on another clone, which slowed both. The clone lay beside the
lock's folder, so both lock checks ran and passed.

The base layout is byte-identical to run 11's ``expB4`` build and to the
layout of the hand-off views in run 15 (the final DEF's sha256 begins
94c6a5b0e35e).

Base revision
-------------

.. code-block:: text

   SIGNOFF OPEN olney_pwg (not signed off): 27 passed; open: mutants;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   scan shift: PASS
   four state: synth PASS, final PASS
   olney_pwg_clock_skew_func_slow_core_clk PASS 22.9 ps, bound 30 ps
   olney_pwg_hold_buffer_area PASS 2.85% of cell area (4754 buffers named hold*, 401 um2 of 14086 um2), under 10%
   check targets: PASS

The mutant check's pending row starts with ``tool:``: the check's own proof
leaves the five survivors undecided, and the project's proofs (runs 09 and 13)
prove all five. The target check passed every item, the core_clk skew among
them (22.9 ps at SS, 22.7 ps at TT, 23.0 ps at FF in both modes), so the miss
of run 10 is closed. The DRC deck ran on a sample of 98 of 486 windows, as
the command chooses with its default seed. Other windows were not checked.

.. list-table:: Worst paths of the base revision
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - setup, func, SS
     - ``u_sample_ring.read_register[96]``
     - ``u_pose_in.not_later`` (D)
     - +30.2 ps
   * - hold, func and shift, FF
     - ``u_reg_file.photon_offset_shadow[7]``
     - ``u_nominal_prop.u_state.working_words[332]`` (SI)
     - +13.0 ps
   * - setup, shift, SS
     - ``u_cfg_port.write_data_q[8]``
     - ``u_cfg_port.reg_wdata[8]`` (D)
     - +571.7 ps
   * - hold, func and shift, SS
     - ``u_imu_in.data_port[96]``
     - ``u_mac_engine.g_lane[3].u_lane.low_q[18]`` (SI)
     - +28.6 ps

.. list-table:: Base figures
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, registers
     - 77,677, 14,449
   * - placed cells, cell area
     - 98,739, 14,086 um2
   * - die, core
     - 266.652 x 179.01 um (47,733 um2), 262.332 x 174.69 um
   * - utilization at the start, at the end
     - 52.5%, 57.2%
   * - hold buffers
     - 4,754, 2.85% of cell area
   * - SLVT share
     - 0%
   * - wire length, vias
     - 844,085 um, 1,052,092
   * - power at TT on the workload (estimate)
     - 96.8 mW, of which the SRAMs' stated figures 75.1 mW
   * - static drop, VDD and VSS (estimate)
     - 8.7 mV (1.24%), 8.1 mV (1.16%)
   * - coverage, lines and branches
     - 98.6%, 97.8%
   * - core_clk insertion at SS, skew
     - 258.6 ps, 23.2 ps (sign-off's figures)
   * - port-register skew
     - 8.6 ps
   * - worst signal transition, SS
     - 144.7 ps (``scan_in_delay18649/A``)

ECO revision
------------

The ECO stage found the base, under the ECO's constraints, with no failing
endpoint, no hold end under its 3 ps margin (8.9 ps at FF in the flow's
timing) and no pin over 150 ps, so it added, moved, resized and removed no
cell and rerouted no net.

.. code-block:: text

   SIGNOFF OPEN olney_pwg_eco (not signed off): 28 passed; open: mutants;
     not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       10 of 10 items passed
   PASS  goals        5 of 5 items passed
   eco changes: PASS 0 added (at most 2963), 0 moved (at most 1975), 0 resized, 0 removed, of 98759 base cells
   eco setup: PASS all 123516 endpoints that met setup in the base still meet it
   eco wns: PASS setup WNS func slow 25.2 ps, func fast 272.9 ps, shift slow 549.0 ps, shift fast 774.4 ps
   eco frozen: PASS 20 macros and 110326 supply shapes unchanged

The mutant row of the ECO configuration carries the base's result, because
both revisions share the RTL and testbench. Both revisions therefore stand
with only the allowed ``tool:`` row open.

.. list-table:: Base against ECO
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - hold uncertainty, transition limit
     - 5 ps, 200 ps
     - 10 ps, 150 ps
   * - setup slack, func, SS
     - +30.2 ps
     - +30.2 ps (the same path)
   * - hold slack, FF
     - +13.0 ps
     - +8.0 ps (the same path)
   * - worst signal transition, SS
     - 144.7 ps
     - 144.7 ps (limit 150 ps)
   * - placed cells
     - 98,739
     - 98,739
   * - static drop, VDD
     - 8.7 mV (1.24%)
     - 8.7 mV (1.24%)
   * - power (estimate)
     - 96.8 mW
     - 96.8 mW

With no change the ECO's own checks pass trivially here. ``make eco-faults``
ran afterwards on the same layouts (the build of run 15) and each check failed
on its damaged copy, as in run 07: moved cells, a moved macro, a cut supply
strap and a slowed path (``u_pose_in.not_later`` at -92.3 ps).

Run 14 renewed ``runs/signoff.csv`` for both configurations (``--record``).
``make signoff`` ended with exit status 0.

