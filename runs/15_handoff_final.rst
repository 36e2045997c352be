Run 15: hand-off views on the rules-based final layouts
=======================================================

Commit 526af78 made every layout stage estimate wires from the platform's
extraction rules (run 11), so the final base layout changed, the ECO on it
changed, and the views that run 08 wrote from the old layouts no longer
describe the block. This run builds the views of both revisions again on the
new final layouts.

Command and layouts
-------------------

``make handoff OLNEY_BUILD=build/handoff14 NUM_CORES=4`` ran on the flow
files of commit 09e8ba5 in an empty build folder. The RTL, constraints, flow
and scripts are the same at 90fa015. It synthesized the block, ran every
layout stage and the GDS of the base, built the ECO on the routed base, and
wrote and checked the views of both revisions, in about ten minutes. It ended
with exit 0, all 39 step logs were clean, and the log of the whole run is
``build/handoff14.log``.

The views were written from the base in ``final/`` and the ECO in
``eco/final/`` of that build folder.

.. list-table:: Final DEFs
   :header-rows: 1

   * - Layout
     - sha256 prefix
     - Release sign-off's clean checkout (run 14)
   * - base, ``final/olney_pwg.def``
     - 94c6a5b0e35e
     - the same, byte for byte
   * - ECO, ``eco/final/olney_pwg.def``
     - fc4ec358132d
     - the same, byte for byte

The base DEF is also byte for byte the ``expB4`` layout of run 11. The ECO
DEF is the base DEF without its first line, a comment that names the program
and version that wrote it. Every other byte is the same, because on this base
the ECO stage finds nothing to repair. The clean checkout's ECO stage logged
the same base slacks and the same count of changes:

.. code-block:: text

   eco: base func slow setup WNS TNS 25.2 0.0 ps
   eco: base func fast hold WNS TNS 8.9 0.0 ps
   eco: base fast slew: 0 pins over 150 ps, 0 over the 140 ps target; over the limit by class:
   eco: slew repair added 0 instances
   eco: hold repair added 0 instances
   eco: 0 cells added, 0 resized, 0 moved, 0 removed
   eco: 0 nets touched, 0 wires taken up

Hold at FF is 8.9 ps with the ECO's 10 ps uncertainty, with no end under the
flow's 3 ps margin, and no pin is over 150 ps, so no cell was added, moved or
resized.

Views
-----

.. list-table:: Views on the final layouts (bytes)
   :header-rows: 1

   * - File
     - base
     - ECO
   * - ``olney_pwg.gds``
     - 170,049,694
     - 170,049,694
   * - ``olney_pwg.def``
     - 161,353,609
     - 161,353,559
   * - ``olney_pwg.spef``
     - 137,068,558
     - 137,068,558
   * - ``olney_pwg.v``
     - 12,464,039
     - 12,464,039
   * - ``olney_pwg.lef``
     - 155,687
     - 155,687
   * - ``olney_pwg_slow.lib``
     - 2,556,558
     - 2,478,920
   * - ``olney_pwg_typical.lib``
     - 2,470,400
     - 2,396,959
   * - ``olney_pwg_fast.lib``
     - 2,540,743
     - 2,464,299
   * - ``olney_pwg_func_{slow,typical,fast}.sdc``
     - 5,641 to 5,647
     - 5,662 to 5,668
   * - ``olney_pwg_shift_{slow,typical,fast}.sdc``
     - 5,369 to 5,375
     - 5,390 to 5,396

The netlist, parasitics and abstract of the two revisions are byte for byte
the same. The two GDS files differ only in the date fields of 204 library and
structure header records. The abstract is byte for byte the one of run 08, so
the pins and the power straps did not move. The models of the two revisions
differ in their transition axes, which end below each revision's transition
limit (at 195.89 ps and 145.89 ps in the slow models).

The insertion delay averages over the same 14,361 ``core_clk`` flops and 88
``cfg_clk`` flops as in run 08, and was the same in both modes and both
revisions:

.. list-table:: Insertion delay at the flops, final layouts (ps)
   :header-rows: 1

   * - Corner
     - ``core_clk`` early
     - ``core_clk`` late
     - ``core_clk`` mean
     - ``cfg_clk`` early
     - ``cfg_clk`` late
     - ``cfg_clk`` mean
   * - slow
     - 224.2
     - 264.6
     - 244.4
     - 44.6
     - 53.1
     - 48.8
   * - typical
     - 169.9
     - 199.5
     - 184.7
     - 34.4
     - 40.8
     - 37.6
   * - fast
     - 139.8
     - 163.5
     - 151.6
     - 28.8
     - 34.0
     - 31.4

Model check
-----------

Every model passed at every port, within 3 ps, at every corner and in both
revisions:

.. code-block:: text

   model check: slow     inertial out setup     flat     73.8 model     73.3 ps, largest difference   -0.5 ps (imu_ready) pass
   model check: slow     homography out setup   flat    314.7 model    314.6 ps, largest difference   -0.6 ps (warp_homography[339]) pass
   model check: slow     reset in setup         flat    491.9 model    806.9 ps, largest difference  315.0 ps (core_rst_n), not compared
   model check: slow PASS, every port within 3 ps
   model check: fast     register in hold       flat     13.9 model     13.9 ps, largest difference   -0.0 ps (cfg_wdata[16]) pass
   model check: fast PASS, every port within 3 ps

.. list-table:: Largest difference at any port, model minus flat block, final layouts (ps)
   :header-rows: 1

   * - Revision
     - slow
     - typical
     - fast
   * - base
     - -0.6 (``warp_homography[339]``, setup)
     - -0.3 (``imu_ready``, setup)
     - -0.4 (``imu_ready``, setup)
   * - ECO
     - -0.6 (``warp_homography[339]``, setup)
     - -0.3 (``imu_ready``, setup)
     - -0.4 (``imu_ready``, setup)

The flat figures of the two revisions were compared port by port from the
check's own slack files, 1,814 figures at each corner. Every setup figure is
the same, and every hold figure of the ECO is exactly 5.0 ps smaller, which is
its larger hold uncertainty. The smallest port hold margin is at the
register port's inputs at the fast corner, 13.9 ps in the base and 8.9 ps in
the ECO. As in run 08, 245 of the 257 pose inputs are timed, and the 12 bits
0 to 2 of each quaternion word reach no register. The flat figures with clock
reconvergence credit, printed beside the others, are up to 8.2 ps better, on
the outputs at the slow corner (82.0 ps against 73.8 ps for the setup of
``imu_ready``).

The fault case was run on the final slow model of the base with the same two
steps and variables as ``make check-models-fault``, by hand into a scratch
folder outside the build folder, so that make would not touch its layout
steps. The check failed, as it must:

.. code-block:: text

   model check: shifted the first setup table of imu_valid by 20 ps (8 lines) into /tmp/olney_fault15/olney_pwg_slow.lib
   model check: slow     inertial in setup      flat    213.9 model    214.2 ps, largest difference  -13.6 ps (imu_valid) FAIL
   model check: slow FAIL, 1 figures outside 3 ps

Scan chains
-----------

The chains were traced through the hand-off netlist of each revision with the
tracing step of the scan-shift check (``scripts/scan_shift.py prepare``, into
a scratch folder), without its simulation. Both revisions give seven chains
of 1,795 flops and one of 1,796 on ``core_clk``, and 88 flops on ``cfg_clk``,
which is every one of the 14,449 scan flops.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08, final layouts of 816e6d1
     - Run 15, rules-based layouts
   * - ECO changes on the base
     - 1 hold buffer added
     - no cell added, moved or resized
   * - ECO flow's setup slack of the base, func, SS
     - 15.5 ps
     - 25.2 ps
   * - ``core_clk`` insertion at SS, early / late / mean
     - 209.1 / 248.3 / 228.7 ps
     - 224.2 / 264.6 / 244.4 ps
   * - ``core_clk`` port registers against the mean at SS, all groups
     - -11.9 to +7.0 ps
     - -4.3 to +6.0 ps
   * - smallest port setup slack (``imu_ready``, SS)
     - 88.1 ps
     - 73.8 ps
   * - smallest port hold margin (register port inputs, FF), base / ECO
     - 10.2 / 5.2 ps
     - 13.9 / 8.9 ps
   * - largest model difference, slow / typical / fast
     - 1.7 / 1.1 / 0.6 ps
     - 0.6 / 0.3 / 0.4 ps
   * - largest reconvergence credit on an output
     - 12.4 ps
     - 8.2 ps
   * - reset pins, flat setup slack at SS
     - 522.9 ps
     - 491.9 ps
   * - reset pins, model minus flat
     - 204 to 338 ps
     - 188 to 315 ps
   * - shifted ``imu_valid`` arc
     - -14.8 ps, FAIL
     - -13.6 ps, FAIL

The port setup figures at SS moved by up to 28 ps: ``pose_ready`` from
264.9 ps to 237.2 ps, the strobe inputs from 397.4 ps to 372.8 ps and
``imu_ready`` from 88.1 ps to 73.8 ps, while the homography outputs gained
11.4 ps. The port slacks of each group and corner, the spread of the port
registers' clock arrival and the pins are given in the Olney-PWG integration
notes.

Not checked
-----------

* The reset pins are not compared. Their bound is a ``set_max_delay
  -ignore_clock_latency``, which a model cannot follow because its arcs hold
  the insertion delay, and the model reads them 188 to 315 ps better than the
  flat block.
* The models were compared at the hand-off loads (5 fF) and ideal input edges
  only, not across their tables.
* No sign-off run was made on the views themselves, and no top read the LEF or
  the GDS. Run 14 signs off the layouts that they were written from.
* Why the ready outputs and the strobe inputs lost setup margin at SS was not
  traced.
* The shifted arc moved the check by 13.6 ps, not the full 20 ps. The check
  failed, and the reason for the smaller figure was not examined.
* The scan chains were traced, not shifted: the scan-shift simulation did not
  run on these netlists in this run.
* The SRAM timing is typical only at every corner, so paths through the
  macros are estimates.
