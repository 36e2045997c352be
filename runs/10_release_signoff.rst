Run 10: release sign-off of both revisions
==========================================

Run 10 is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS="--record -j 6"`` from a
clean clone of commit 816e6d1, with the build folder empty at the start. It
synthesized and laid out the base, ran the sign-off command on it, the
project's scan-shift, four-state and target checks, then built the ECO on the
routed base, ran the sign-off command on the ECO revision and the ECO's own
checks. It took 158 minutes on the machine's 15 cores in all. The base layout is byte-identical to the one
that run 06 closed (the final DEF's sha256 begins 2f733e58e5ac).

The clone lay outside the folder from which the sign-off command finds the
lock, so both lock checks were not applicable there. ``signoff run ...
--only lock`` from the working checkout, on the same files, passed for both
configurations.

Base revision
-------------

.. code-block:: text

   SIGNOFF OPEN olney_pwg (not signed off): 26 passed; open: mutants;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed
         note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  ir           2 of 2 items passed
         Worstcase IR drop: 8.71e-03 V (VDD), 8.12e-03 V (VSS)
   scan shift: PASS
   four state: synth PASS, final PASS
   olney_pwg_clock_skew_func_slow_core_clk FAIL 37.1 ps over the tree's bound of 30 ps
   check targets: FAIL, 2 targets missed

The mutant check's pending row starts with ``tool:``: the five survivors are
undecided by the check's own proof, and run 09 gives the project's proofs
(four of five proved). The two missed targets are one item, the core_clk
skew at SS, counted once for each mode. The flow's own figure for the
register clock pins was 249.2 to 284.1 ps at SS (34.9 ps). The tree builder
works to its 30 ps bound on placement estimates. Which later step widened
the spread was not traced in this run. Sign-off's clock check,
which has no such bound, passed. The item stays open in ``tb/pending``.

The DRC deck ran on a sample of 98 of 486 windows, as the command chooses
with its default seed. Other windows were not checked in this run.

.. list-table:: Worst paths of the base revision
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - setup, func, SS
     - ``u_mac_engine.g_lane[3].u_lane.coefficient_q[19]``
     - ``u_mac_engine.g_lane[3].u_lane.high_q[34]`` (D)
     - +23.3 ps
   * - hold, func and shift, FF
     - ``u_reg_file.reg_rdata[13]``
     - ``u_reg_file.reg_rdata[11]`` (SI)
     - +6.6 ps
   * - setup, shift, SS
     - ``u_cfg_port.write_data_q[20]``
     - ``u_cfg_port.reg_wdata[20]`` (D)
     - +546.3 ps
   * - hold, func and shift, SS
     - ``u_mac_engine.addend_q[4]``
     - ``u_meas_update.variance_q[20]`` (SI)
     - +24.4 ps

.. list-table:: Base figures
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, registers
     - 77,677, 14,449
   * - placed cells, cell area
     - 100,477, 14,569 um2
   * - die, core
     - 266.652 x 179.01 um (47,733 um2), 262.332 x 174.69 um
   * - utilization at the start, at the end
     - 52.5%, 57.8%
   * - hold buffers
     - 6,790, 3.9% of cell area
   * - SLVT share
     - 0%
   * - wire length, vias
     - 874,471 um, 1,086,920
   * - power at TT on the workload (estimate)
     - 97.0 mW, of which the SRAMs' stated figures 75.1 mW
   * - static drop, VDD and VSS (estimate)
     - 8.7 mV (1.24%), 8.1 mV (1.16%)
   * - coverage, lines and branches
     - 98.6%, 97.8%
   * - core_clk insertion at SS, skew
     - 263.5 ps, 33.6 ps (sign-off's figures)
   * - port-register skew
     - 11.2 ps

ECO revision
------------

The ECO stage found the base, under the ECO's constraints, with no failing
endpoint and no pin over 150 ps, and one hold end under its 3 ps margin (FF,
``u_reg_file.reg_rdata[11]`` scan input, 2.1 ps in the flow's timing). It
added one hold buffer, moved and resized nothing, and rerouted two nets.

.. code-block:: text

   eco: 1 cells added, 0 resized, 0 moved, 0 removed
   SIGNOFF OPEN olney_pwg_eco (not signed off): 27 passed; open: mutants;
     not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  frozen       10 of 10 items passed
   PASS  goals        5 of 5 items passed
   eco changes: PASS 1 added (at most 3015), 0 moved (at most 2010), 0 resized, 0 removed, of 100497 base cells
   eco setup: PASS all 123516 endpoints that met setup in the base still meet it, largest loss 28.5 ps at func slow u_reg_file.reg_rdata[11]$_DFFE_PP_/SI
   eco wns: PASS setup WNS func slow 15.5 ps, func fast 271.7 ps, shift slow 537.4 ps, shift fast 778.2 ps
   eco frozen: PASS 20 macros and 110326 supply shapes unchanged

The mutant row of the ECO configuration carries the base's result, because
both revisions share the RTL and testbench. The ECO revision therefore stands
with only the allowed ``tool:`` row open.

.. list-table:: Worst paths of the ECO revision
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack
   * - setup, func, SS
     - ``u_mac_engine.g_lane[3].u_lane.coefficient_q[19]``
     - ``u_mac_engine.g_lane[3].u_lane.high_q[34]`` (D)
     - +23.3 ps
   * - hold, func and shift, FF (10 ps uncertainty)
     - ``u_imu_in.ready_port``
     - ``u_mac_engine.g_lane[1].u_lane.accumulator_q[11]`` (SI)
     - +3.2 ps
   * - setup, shift, SS
     - ``u_cfg_port.write_data_q[20]``
     - ``u_cfg_port.reg_wdata[20]`` (D)
     - +546.3 ps

.. list-table:: Base against ECO
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - hold uncertainty, transition limit
     - 5 ps, 200 ps
     - 10 ps, 150 ps
   * - setup slack, func, SS
     - +23.3 ps
     - +23.3 ps
   * - hold slack, FF
     - +6.6 ps
     - +3.2 ps
   * - placed cells
     - 100,477
     - 100,478
   * - static drop, VDD
     - 8.7 mV (1.24%)
     - 8.7 mV (1.24%)
   * - power (estimate)
     - 97.0 mW
     - 97.0 mW

Run 10 renewed ``runs/signoff.csv`` for both configurations (``--record``).
``make signoff`` ended with exit status 2 because the target check failed on
the clock skew; every other part passed or stood open as described.
