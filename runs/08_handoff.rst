Run 08: hand-off views of both revisions
========================================

Run 08 built the hand-off views twice. The first pass, on an old copy of the
routed base, is where the timing-model check was made to agree with the flat
block and was seen to fail on a bad model. The second pass built the views of
both revisions from their final layouts, the layouts that the whole sign-off
of run 10 judges.

First pass on a copy of the routed base
---------------------------------------

``make handoff-base check-models-fault`` and then ``make handoff-eco`` ran at
commit 28133f2 on a copy of the routed base (build folder ``eco_base``, four
threads a session, three sessions at a time), with the base's and the ECO's
final files held as they were (``make -o``). The base took 57 s and the ECO
51 s, from extraction to the last model check.

The copy predates the grid change of run 05 and the measurement-window change,
so its layout carries run 04's drop of 2.70% on VDD. The ECO's outputs were
taken as they stood during the run. Their netlist and parasitics were byte for
byte the base's, so the ECO views of this pass differ from the base views only
by the ECO's constraints. The insertion delay of ``core_clk`` at SS, averaged
over its 14,199 flops, was 220.7 ps early, 261.9 ps late and 241.3 ps mean.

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
the launching register and that reference register, up to 21.9 ps at SS on
that layout (the homography outputs' hold). A register of the top shares no
clock buffer with the block, and a model has no way to carry the credit, so
the flat side of the check is timed without it. Its figures with the credit
are printed beside.

.. list-table:: Largest difference of a port group's worst slack, model minus flat block, slow corner, first pass (ps)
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

With the tolerance at 3 ps, every model of the first pass passed at every
port, with a largest difference of 1.3 ps (slow), 0.5 ps (typical) and 0.8 ps
(fast) in both revisions.

``make check-models-fault`` copies the slow model, moves the first setup table
of ``imu_valid`` by 20 ps and runs the check on the copy, which must fail. It
did:

.. code-block:: text

   model check: shifted the first setup table of imu_valid by 20 ps (8 lines) into build/eco_base/views/base/fault/olney_pwg_slow.lib
   model check: slow     inertial in setup      flat    178.0 model    177.7 ps, largest difference  -20.3 ps (imu_valid) FAIL
   model check: slow FAIL, 1 figures outside 3 ps
   model check: failed on the shifted model, as it must

On the final layouts
--------------------

``make handoff`` then ran in the build folder ``build/olney_pwg`` on four
threads, on the layouts of commit 816e6d1: the base from ``final/`` and the
ECO from ``eco/final/``. The base DEF is the one that run 10 builds from a
clean checkout of the same commit (sha256 prefix 2f733e58e5ac for
``final/olney_pwg.def``), and the ECO DEF has the prefix 2c95c5052567. The
ECO added one hold buffer to the base and resized and moved no cell. Every
step's log was clean, and the log of the whole run is
``build/handoff_final.log``.

.. list-table:: Views on the final layouts (bytes)
   :header-rows: 1

   * - File
     - base
     - ECO
   * - ``olney_pwg.gds``
     - 173,399,074
     - 173,399,420
   * - ``olney_pwg.def``
     - 163,418,431
     - 163,418,666
   * - ``olney_pwg.spef``
     - 140,195,807
     - 140,196,139
   * - ``olney_pwg.v``
     - 12,583,233
     - 12,583,312
   * - ``olney_pwg.lef``
     - 155,687
     - 155,687
   * - ``olney_pwg_slow.lib``
     - 2,468,345
     - 2,479,887
   * - ``olney_pwg_typical.lib``
     - 2,416,362
     - 2,423,284
   * - ``olney_pwg_fast.lib``
     - 2,393,346
     - 2,392,785
   * - ``olney_pwg_func_{slow,typical,fast}.sdc``
     - 5,641 to 5,647
     - 5,662 to 5,668
   * - ``olney_pwg_shift_{slow,typical,fast}.sdc``
     - 5,369 to 5,375
     - 5,390 to 5,396

The two abstracts are byte for byte the same. Each model has the block's 942
signal pins, with its 10 vector ports as buses. The insertion delay now averages over
14,361 ``core_clk`` flops and the same 88 ``cfg_clk`` flops, and was the same
in both modes and both revisions:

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
     - 209.1
     - 248.3
     - 228.7
     - 42.4
     - 50.4
     - 46.4
   * - typical
     - 159.4
     - 187.9
     - 173.6
     - 32.6
     - 38.5
     - 35.6
   * - fast
     - 131.6
     - 154.4
     - 143.0
     - 27.2
     - 31.9
     - 29.5

Every model passed at every port, within 3 ps:

.. code-block:: text

   model check: slow     inertial in setup      flat    209.0 model    210.7 ps, largest difference    1.7 ps (imu_data[0]) pass
   model check: slow     register in hold       flat     30.7 model     30.7 ps, largest difference    0.1 ps (cfg_wdata[11]) pass
   model check: slow     reset in setup         flat    522.9 model    860.9 ps, largest difference  337.9 ps (core_rst_n), not compared
   model check: slow PASS, every port within 3 ps
   model check: fast     register in hold       flat      5.2 model      5.2 ps, largest difference    0.0 ps (cfg_wdata[12]) pass
   model check: fast PASS, every port within 3 ps

.. list-table:: Largest difference at any port, model minus flat block, final layouts (ps)
   :header-rows: 1

   * - Revision
     - slow
     - typical
     - fast
   * - base
     - +1.7
     - -1.1
     - -0.6
   * - ECO
     - +1.7
     - -1.1
     - -0.6

The two revisions give the same setup figures at every port. Every hold
figure of the ECO is 5.0 ps below the base's, which is its larger hold
uncertainty, so the single hold buffer of the ECO moved no port figure. Of the
256 ``pose_data`` inputs, 12 reach no register and have no timing path in
either the flat block or the model: bits 0 to 2 of each quaternion word
(``pose_data[2:0]``, ``[34:32]``, ``[66:64]``, ``[98:96]``).

The fault case was run again on the final slow model of the base. The same
two steps as ``make check-models-fault`` were run by hand with the same
variables, into a scratch folder outside the build folder, so that make would
not touch the build folder's layout steps. The check failed, as it must:

.. code-block:: text

   model check: shifted the first setup table of imu_valid by 20 ps (8 lines) into /tmp/olney_fault/olney_pwg_slow.lib
   model check: slow     inertial in setup      flat    209.0 model    210.7 ps, largest difference  -14.8 ps (imu_valid) FAIL
   model check: slow FAIL, 1 figures outside 3 ps

The scan chains were traced from each ``scan_in`` pin through the hand-off
netlist of each revision. Both give seven chains of 1,795 flops and one of
1,796 on ``core_clk``, and 88 flops on ``cfg_clk``, which is every one of the
14,449 scan flops.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - first pass (old copy)
     - final layouts
   * - ``core_clk`` flops, insertion mean at SS
     - 14,199, 241.3 ps
     - 14,361, 228.7 ps
   * - largest model difference, slow / typical / fast
     - 1.3 / 0.5 / 0.8 ps
     - 1.7 / 1.1 / 0.6 ps
   * - smallest port hold margin (register port inputs, FF), base / ECO
     - 8.1 / 3.1 ps
     - 10.2 / 5.2 ps
   * - largest reconvergence credit on an output
     - 21.9 ps
     - 12.4 ps
   * - shifted ``imu_valid`` arc
     - -20.3 ps, FAIL
     - -14.8 ps, FAIL

The port slacks, the spread of the port registers' clock arrival and the pins
are given in the Olney-PWG integration notes.

Not checked
-----------

* The reset pins are not compared. Their bound is a ``set_max_delay
  -ignore_clock_latency``, which a model cannot follow because its arcs hold
  the insertion delay, and the model reads them 204 to 338 ps better than the
  flat block.
* The models were compared at the hand-off loads (5 fF) and ideal input edges
  only, not across their tables.
* No sign-off run was made on the views themselves, and no top read the LEF or
  the GDS. Run 10 signs off the layouts that they were written from.
* The shifted arc moved the check by 14.8 ps, not the full 20 ps. The check
  failed, and the reason for the smaller figure was not examined.
* The SRAM timing is typical only at every corner, so paths through the
  macros are estimates.
