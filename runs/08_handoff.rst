Run 08: hand-off views of both revisions
========================================

``make handoff-base check-models-fault`` and then ``make handoff-eco`` ran at
commit 28133f2 on a copy of the routed base (build folder ``eco_base``, four
threads a session, three sessions at a time), with the base's and the ECO's
final files held as they were (``make -o``). The base took 57 s and the ECO
51 s, from extraction to the last model check.

The copy of the routed base predates the grid change of run 05. Its M5 straps
are 0.12 um wide with two-cut vias to M6, and its flow figures after routing
(setup 18.2 ps at SS, hold 9.7 ps at FF) are run 04's, so its layout carries
run 04's drop of 2.70% on VDD. The ECO's outputs were taken as they stood
during the run. Their netlist and parasitics were byte for byte the base's,
so the ECO views differ from the base views only by the ECO's constraints
(10 ps hold uncertainty, 150 ps transition limit).

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - base (bytes)
     - ECO (bytes)
   * - ``olney_pwg.gds``
     - 167,049,696
     - 167,049,696
   * - ``olney_pwg.def``
     - 158,964,869
     - 158,964,819
   * - ``olney_pwg.spef``
     - 132,180,656
     - 132,180,656
   * - ``olney_pwg.v``
     - 12,728,070
     - 12,728,070
   * - ``olney_pwg.lef``
     - 155,734
     - 155,734
   * - ``olney_pwg_slow.lib``
     - 2,499,235
     - 2,426,099
   * - ``olney_pwg_typical.lib``
     - 2,450,525
     - 2,379,611
   * - ``olney_pwg_fast.lib``
     - 2,524,162
     - 2,447,841
   * - ``olney_pwg_func_{slow,typical,fast}.sdc``
     - 5,641 to 5,647
     - 5,661 to 5,667
   * - ``olney_pwg_shift_{slow,typical,fast}.sdc``
     - 5,369 to 5,375
     - 5,389 to 5,395

Each model has 952 pins and buses and was written at one corner alone (SS,
TT, FF cells, typical SRAM views). The insertion delay that the constraints
count from, averaged over the 14,199 ``core_clk`` and 88 ``cfg_clk`` flops,
was the same in both modes and both revisions:

.. code-block:: text

   handoff sdc: func slow core_clk 14199 flops, insertion 220.7 ps early, 261.9 ps late, 241.3 ps mean
   handoff sdc: func typical core_clk 14199 flops, insertion 168.6 ps early, 198.8 ps late, 183.7 ps mean
   handoff sdc: func fast core_clk 14199 flops, insertion 139.4 ps early, 163.7 ps late, 151.6 ps mean
   handoff sdc: func slow cfg_clk 88 flops, insertion 54.1 ps early, 63.9 ps late, 59.0 ps mean

Model check
-----------

The first comparison timed the model with ideal clocks and missed the flat
block by -211 to +298 ps at SS. A model timed with ideal clocks takes its own
clock tree path out of every arc, so the check now propagates the clocks, as
a top does once its tree is built, and the hand-off constraints say so. With
propagated clocks, at a tolerance of 5 ps, 14 of the 16 port figures still
failed at SS. Three causes were found, one after the other.

The insertion delay was first measured with the block's constraints as they
stand, whose ``BUFx4_ASAP7_75t_R`` on the clock pins adds 12.0 ps to the mean
at SS (253.3 ps against 241.3 ps). The models are written without that driver,
so the measurement now reads the same constraints without their driving cells.

The block's constraints count the budgets from the clock arrival at the
register nearest the mean, with the derates of each check: late for an input's
setup, early for its hold. A plain number built from the midpoint missed each
by about 20 ps at SS. The generator now adds the late arrival to ``-max``
input delays and the early arrival to ``-min`` ones, and subtracts them the
other way round for outputs.

The flat timing of an output check gives clock reconvergence credit between
the launching register and that reference register, up to 21.9 ps at SS (the
homography outputs' hold). A register of the top shares no clock buffer with
the block, and a model has no way to carry the credit, so the flat side of the
check is timed without it. Its figures with the credit are printed beside.

.. list-table:: Largest difference of a port group's worst slack, model minus flat block, slow corner (ps)
   :header-rows: 1

   * - Step
     - Inputs, setup
     - Inputs, hold
     - Outputs, setup
     - Outputs, hold
   * - mean insertion with the clock driver
     - -18.5
     - +32.2
     - +25.1
     - -28.1
   * - early and late without the driver
     - -0.3
     - -0.4
     - -16.3
     - -22.3
   * - flat side without reconvergence credit
     - -0.3
     - -0.4
     - -1.3
     - -0.7

With the tolerance at 3 ps, every model passed at every port:

.. code-block:: text

   model check: slow     pose out setup         flat    249.9 model    248.6 ps, largest difference   -1.3 ps (pose_ready) pass
   model check: slow PASS, every port within 3 ps
   model check: typical PASS, every port within 3 ps
   model check: fast PASS, every port within 3 ps

.. list-table:: Largest difference at any port (ps)
   :header-rows: 1

   * - Revision
     - slow
     - typical
     - fast
   * - base
     - 1.3
     - 0.5
     - 0.8
   * - ECO
     - 1.3
     - 0.5
     - 0.8

``make check-models-fault`` copies the slow model, moves the first setup table
of ``imu_valid`` by 20 ps and runs the check on the copy, which must fail. It
did:

.. code-block:: text

   model check: shifted the first setup table of imu_valid by 20 ps (8 lines) into build/eco_base/views/base/fault/olney_pwg_slow.lib
   model check: slow     inertial in setup      flat    178.0 model    177.7 ps, largest difference  -20.3 ps (imu_valid) FAIL
   model check: slow FAIL, 1 figures outside 3 ps
   model check: failed on the shifted model, as it must

The worst port slacks, the insertion delays and the spread of the port
registers' clock arrival are given in the Olney-PWG integration notes. The
smallest hold margin at a port is the register port's inputs at FF: 8.1 ps in
the base and 3.1 ps in the ECO revision.

By hand, outside ``make``, the slow functional hand-off constraints were also
read on the flat netlist: every object matched, and the inertial inputs' hold
slack came out at 72.8 ps against 73.3 ps with the block's own constraints.

Not checked
-----------

* The reset pins are not compared. Their bound is a ``set_max_delay
  -ignore_clock_latency``, which a model cannot follow because its arcs hold
  the insertion delay, and the model reads them 139 to 215 ps better than the
  flat block.
* The models were compared at the hand-off loads (5 fF) and ideal input edges
  only, not across their tables.
* No sign-off run was made on these views, and no top read the LEF or the GDS.
* The views come from a layout with run 04's grid, and the ECO views from ECO
  outputs that changed no cell. Both must be built again from the final
  databases.
* The SRAM timing is typical only at every corner, so paths through the
  macros are estimates.
