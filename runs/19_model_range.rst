Run 19: timing models across loads and edges, and port margins between layouts
==============================================================================

Runs 08 and 15 checked the hand-off timing models at 5 fF on every output and
ideal edges on every input, and run 15 saw the port setup margins at the slow
corner fall against run 08 without a traced cause. This run extends the
model check to larger loads and to the edges of the specification's drivers,
fixes the hand-off constraints where the extended check failed, traces the
margins between the two layouts, and prepares the views of the 1,056 MHz
grade.

Layouts and commands
--------------------

The release run's final layouts were copied into the build folder
``build/run19/olney_pwg``: the base's ``final/``, the ECO's ``eco/final/`` and
``layout/13_finish.spef``. Their DEFs have the sha256 prefixes 94c6a5b0e35e
and fc4ec358132d, those of run 15. Each command held the copied final files
(``make -o``), so that no layout stage ran:

.. code-block:: text

   make handoff-base handoff-eco check-models-fault OLNEY_BUILD=build/run19/olney_pwg NUM_CORES=4 \
     -o build/run19/olney_pwg/final/olney_pwg.def -o build/run19/olney_pwg/final/olney_pwg.gds \
     -o build/run19/olney_pwg/eco/final/olney_pwg.def -o build/run19/olney_pwg/eco/final/olney_pwg.gds

First, with the hand-off files of commit 4af903e, ``make handoff`` rebuilt
run 15's models and hand-off constraints byte for byte in 2 min 49 s
(``build/run19/baseline.log``). With the changes below, the command above ran
from an empty views folder in 3 min 8 s, with every step's log clean
(``build/run19/run19_final.log``). The netlists, parasitics, abstracts and models
of both revisions are byte for byte run 15's. Only the hand-off constraints
changed.

The flow writes each model in a session of its own with one corner's
libraries loaded, and from the functional constraints without their
``set_driving_cell`` lines (none is left in the four working copies or the
twelve hand-off constraint files), as the sign-off command's notes ask
(``signoff help closing``, sections asap7 and Partitions). Both were so
before this run and stay so.

Edges of the drivers
--------------------

A new step of the check reads the block's own functional constraints, with
their drivers, at each corner, and records the transition at every input
port: ``BUFx2_ASAP7_75t_R`` driving the port's pin and wire on the data
inputs, ``BUFx4_ASAP7_75t_R`` on the two clock pins.

.. code-block:: text

   model check: slow     driver edges at the data inputs (457 ports), late 7.2 to 16.6 ps
   model check: slow     driver edges at the clocks (cfg_clk, core_clk), late 22.9 to 30.9 ps
   model check: typical  driver edges at the data inputs (457 ports), late 4.8 to 10.8 ps
   model check: typical  driver edges at the clocks (cfg_clk, core_clk), late 15.3 to 20.6 ps
   model check: fast     driver edges at the data inputs (457 ports), late 3.6 to 7.8 ps
   model check: fast     driver edges at the clocks (cfg_clk, core_clk), late 11.5 to 15.2 ps

The check then puts conditions on the ports of both the flat block and the
model: a load on every output and, per port, ideal edges or the drivers'
edges (late and early, rise and fall) through ``set_input_transition``,
which carries no driver delay.

The clock edge
--------------

With the drivers' edges on every input and clock, the first extended check
failed at every port group and corner. At the slow corner, inputs read 7.5 ps
more setup slack in the model than flat and 5.6 ps less hold, outputs 6.1 ps
less setup and 6.7 ps more hold, and the register port up to 8.9 ps. A sweep
that moved one condition at a time put the whole difference on the clock
edge: with the data drivers' edges alone, data edges up to 80 ps or loads up
to 60 fF, every model agreed within 0.6 ps.

The block's own constraints count each port budget from the mean clock
arrival at its flops, and that arrival follows the clock pin's edge: a 20 ps
edge on ``core_clk`` moved the clock of ``imu_ready``'s register from
222.05:261.42 to 227.60:267.54 ps (early:late), and the driver's own edge
(21.6 to 23.9 ps) put every flop 6.6 ps later on average. The hand-off
constraints counted from an insertion delay measured at an ideal edge, so
their plain port delays missed that shift. The models were right: timed with
the same plain port delays as the flat block, they agreed within 0.9 ps for
clock edges of 0, 10, 40 and 60 ps at every corner and in both revisions.

The fix is in ``scripts/handoff_sdc.tcl``. It now measures the insertion
delay with the clock driver's edge on each clock pin, still without the
driver's delay, and writes that edge into the hand-off constraints with
``set_input_transition`` where the driving cells stood. The check's nominal
condition uses the same clock edges.

.. list-table:: Insertion delay at the slow corner, measured from the clock pin (ps)
   :header-rows: 1

   * - Clock edge at the pin
     - ``core_clk`` early / late / mean
     - ``cfg_clk`` early / late / mean
   * - ideal (run 15)
     - 224.2 / 264.6 / 244.4
     - 44.6 / 53.1 / 48.8
   * - the clock driver's (run 19)
     - 230.1 / 271.8 / 251.0
     - 52.2 / 62.0 / 57.1

Model check
-----------

The check now compares every port's worst setup and hold slack in three
conditions: hand-off (5 fF, ideal data edges, the clock driver's edges),
driven (5 fF, every driver's edge) and loaded (20 fF, every driver's edge).
The load stands for about 110 um of top-level wire at the kit's 0.17 fF/um
and a receiver pin. At the slow corner the outputs reach 150 ps of transition
at about 18 fF and 200 ps at about 25 fF (147.6 ps at 18 fF and 201.0 ps at
25 fF on ``cfg_rdata[31]``), so 20 fF is beyond every load that the ECO
revision allows and within the base's. Every model passed in every condition:

.. code-block:: text

   model check: slow     hand-off  inertial out hold      flat    226.5 model    226.0 ps, largest difference   -0.5 ps (imu_ready) pass
   model check: slow     loaded    inertial out setup     flat     21.0 model     20.8 ps, largest difference   -0.1 ps (imu_ready) pass
   model check: slow     loaded    homography out hold    flat    129.2 model    129.4 ps, largest difference   -0.5 ps (warp_homography[163]) pass
   model check: slow PASS, every port within 3 ps in 3 conditions

.. list-table:: Largest difference at any port in any condition, model minus flat block (ps)
   :header-rows: 1

   * - Revision
     - slow
     - typical
     - fast
   * - base
     - -0.5
     - -0.3
     - -0.3
   * - ECO
     - -0.5
     - -0.3
     - -0.3

The range beyond the check was swept once, by hand, with the check script
and other conditions (both revisions, every corner):

.. list-table:: Largest difference at any port, model with the hand-off constraints minus flat block (ps)
   :header-rows: 1

   * - Condition
     - slow
     - typical
     - fast
   * - data edges 20, 40, 80 and 150 ps, clock driver's edges
     - 0.5
     - 0.3
     - 0.3
   * - loads 10, 40, 60 and 90 fF, drivers' edges
     - 0.4
     - 0.3
     - 0.3
   * - ideal clock edges
     - 8.9
     - 5.3
     - 3.5
   * - clock edges of 10 ps
     - 5.9
     - 2.5
     - 1.1
   * - clock edges of 40 ps
     - 5.0
     - 5.0
     - 4.4
   * - clock edges of 60 ps
     - 8.2
     - 7.3
     - 6.1

With the flat block timed on the same hand-off constraints, every one of
these conditions agreed within 0.9 ps, so the rows with other clock edges
measure the plain port delays, not the models. The models' output
transitions at 5, 18, 20 and 25 fF matched the flat block's within 0.1 ps.
The integration notes state the range.

Seen to fail
------------

``make check-models-fault`` now damages three copies of the slow base model,
each by 20 ps on one arc, and requires each to fail in its own condition:

.. code-block:: text

   model check: shifted 128 entries of 2 setup_rising tables of imu_valid by 20 ps, from index 0 on, into build/run19/olney_pwg/views/base/fault/olney_pwg_slow_arc.lib
   model check: slow     hand-off  inertial in setup      flat    212.6 model    212.9 ps, largest difference  -19.7 ps (imu_valid) FAIL
   model check: failed on the arc fault in the hand-off condition, as it must
   model check: shifted 112 entries of 2 setup_rising tables of imu_valid by 20 ps, from index 5 on, into build/run19/olney_pwg/views/base/fault/olney_pwg_slow_edge.lib
   model check: slow     driven    inertial in setup      flat    208.5 model    208.8 ps, largest difference  -19.7 ps (imu_valid) FAIL
   model check: failed on the edge fault in the driven condition, as it must
   model check: shifted 40 entries of 4 rising_edge tables of imu_ready by 20 ps, from index 40 on, into build/run19/olney_pwg/views/base/fault/olney_pwg_slow_load.lib
   model check: slow     loaded    inertial out setup     flat     21.0 model     13.3 ps, largest difference   -7.7 ps (imu_ready) FAIL
   model check: failed on the load fault in the loaded condition, as it must

The edge fault moves only entries at data edges of 5 ps and more and failed
the driven and loaded conditions alone. The load fault moves only entries at
46 and 92 fF and failed the loaded condition alone, by 7.7 ps at 20 fF, where
the tables interpolate. The earlier fault moved only the first setup table of
``imu_valid`` (its rise), while the fall table, about 6 ps larger, still
bounded the port before the move, which is why runs 08 and 15 saw 14.8 and
13.6 ps instead of 20. The arc fault now moves both tables and the check reads 19.7 ps.

Port margins from run 08 to run 15
----------------------------------

Run 08's layouts of commit 816e6d1 are still in ``build/olney_pwg`` (base DEF
prefix 2f733e58e5ac), with their extracted parasitics and working constraints.
The worst path of each port group was timed on both layouts at SS as the flat
side of the check times it (ideal clock edges, no reconvergence credit), and
split into its parts. Scratch scripts in ``build/run19/trace`` did this; they
are not part of the project.

.. code-block:: text

   run 08  decompose: imu_ready   slack 88.1 ref_early 207.5 launch_late 237.7 clk_q 103.2 wire 23.5 port 28.5 (1) hold 0.0 (0) other 188.1 (6)
   run 15  decompose: imu_ready   slack 73.8 ref_early 223.9 launch_late 261.4 clk_q 94.0 wire 17.4 port 55.8 (1) hold 0.0 (0) other 183.1 (5)
   run 08  decompose: pose_ready  slack 264.9 ref_early 207.5 launch_late 234.2 clk_q 106.4 wire 7.0 port 53.0 (1) hold 0.0 (0) other 103.6 (3)
   run 15  decompose: pose_ready  slack 237.2 ref_early 223.9 launch_late 264.3 clk_q 104.6 wire 5.2 port 50.3 (1) hold 0.0 (0) other 123.9 (3)
   run 08  decompose: strobe_in   slack 397.4 ref_late 250.0 capture_early 206.0 setup 17.3 wire 0.8 port 29.8 (1) hold 71.1 (2) other 31.2 (1)
   run 15  decompose: strobe_in   slack 372.8 ref_late 264.9 capture_early 224.5 setup 16.8 wire 1.2 port 39.2 (1) hold 83.3 (2) other 37.9 (1)

.. list-table:: Change in worst setup slack at SS, run 08 to run 15, by part (ps)
   :header-rows: 1

   * - Port group
     - Change
     - Clock at the port register against the reference
     - Port buffer
     - Hold buffers
     - Register, other cells and wires
   * - ``imu_ready``
     - -14.3
     - -7.3
     - -27.3 (``BUFx3_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_R``)
     - 0
     - +20.3
   * - ``pose_ready``
     - -27.7
     - -13.7
     - +2.7
     - 0
     - -16.7 (other repeaters)
   * - homography outputs
     - +11.4
     - -2.4
     - -6.4
     - 0
     - +20.2 (three repeaters to one)
   * - inertial inputs
     - +4.9
     - -0.2
     - -5.5
     - +18.2
     - -7.7
   * - pose inputs
     - -5.7
     - +9.2
     - -21.5
     - +6.6
     - -0.1
   * - strobe inputs
     - -24.6
     - +3.6
     - -9.4 (``BUFx2`` to ``BUFx4``)
     - -12.2 (``BUFx2`` and ``BUFx4`` to two ``BUFx4``)
     - -6.6

The budgets' reference moved with the insertion delay (+16.4 ps early,
+14.9 ps late), and so did the port registers, within the amounts in the
clock column. Two causes remain:

* The clock tree. Run 11's rules-based estimates evened the tree, and the
  two ready registers, clocked 10.6 and 14.1 ps before the mean late arrival
  in run 08, sit within 3.2 ps of it in run 15. A later launch leaves an
  output less of its budget: 7.3 ps at ``imu_ready`` and 13.7 ps at
  ``pose_ready``.
* The cells on the port paths. Every one of these paths has 70 to 400 ps of
  slack in the flow's own timing, so the repair steps choose their port
  buffers, repeaters and hold buffers for other reasons (load, slew, hold),
  and choose differently on each layout. ``imu_ready``'s port buffer became a
  weaker RVT cell, the strobe inputs got a larger port buffer, which is
  slower here, and a second large hold buffer, and the pose inputs' port
  buffer, the same ``BUFx2_ASAP7_75t_R``, is 21.5 ps slower.

The worst homography output is ``warp_homography[156]`` in run 08 and
``warp_slice[6]`` in run 15, so that row compares two paths. The others are
the same ports or ports of the same registers. The ready registers moved by
at most 7.1 um, and the port paths' wires changed by 6.1 ps at most, so the
placement of the port registers is not a cause. Neither are the views: in
both runs the models agree with the flat block within 1.7 ps, and the
hand-off constraints' writer did not change between the two commits but for
a comment.

The margins are the block's own, above the specification's budgets, which
both layouts meet. The top needs no budget for their movement as long as its
paths keep to those budgets. The integration notes say so and give the
table.

1,056 MHz grade
---------------

``flow/handoff.mk`` now builds a third set of views, ``make handoff-fast``,
from ``build/olney_pwg_fast/final`` with the grade's constraints (the same
stems with ``_fast``), and ``make handoff`` includes it. While that layout
was missing, the target stopped at once:

.. code-block:: text

   handoff: no layout of the 1,056 MHz grade, build/olney_pwg_fast/final/olney_pwg.gds is missing; lay the grade out in build/olney_pwg_fast first
   make: *** [flow/handoff.mk:131: build/olney_pwg_fast/final/olney_pwg.gds] Error 1

A section on the grade was drafted for the integration notes here, and its
figures were filled in from runs 20 and 21 before it was committed.
``make handoff`` now also lays the grade out first (``fast-handoff``).

Not checked
-----------

* The grade's views were not built. Its layout appeared in
  ``build/olney_pwg_fast/final`` while this run was going, from a build that
  was still running, and the ``make handoff`` at the end of this run started
  on it and was stopped before its first model was written.
* The check and the sweep compare worst slacks at the ports, in the
  functional mode only. The shift mode's constraints are written the same
  way and were not compared.
* A sweep condition puts one edge on every data input, or on both clock pins,
  at once. Different edges on the two clocks, and the rise and fall tables
  apart, were not swept.
* The port figures of the integration notes moved by up to 1.3 ps against
  run 15, because they are now timed with the clock driver's edge. The
  port-register spread around the mean is unchanged.
* No sign-off ran on the views, and no top read them.
