===============================
Olney-PWG integration notes
===============================

The block
=========

``olney_pwg`` is one flat hard block with one instance in the display
processor. Its timing, power grid and IR-drop analysis are signed off at this
level alone, so the display processor top sees it through the views below. The
ports, handshakes and registers are given in the Olney-PWG interface, and the
function in the Olney-PWG specification.

The block is delivered in two revisions, and you integrate exactly one of them.
The ECO revision is a timing ECO on the routed base database, so its pins,
outline, macro placement, power grid and clock tree are those of the base. It
adds at most 3% to the instances, moves at most 2%, and its netlist is
equivalent to the frozen RTL.

.. list-table:: Revisions
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Revision
     - Setup uncertainty
     - Hold uncertainty
     - Transition limit
     - Constraints
   * - base
     - 30 ps
     - 5 ps
     - 200 ps
     - the block's own
   * - ECO
     - 30 ps
     - 10 ps
     - 150 ps
     - the block's own, patched by the ECO

The ECO found nothing to repair on the final base layout, so no cell was
added, moved or resized (run 15). The ECO revision therefore has the base's
layout, netlist and parasitics, timed with the ECO's constraints.

The sign-off figures of both final layouts come from run 14, the
release sign-off of commit b16a5a2. Run 21, the release sign-off of commit
79254c9, built the same layouts byte for byte and repeated them.

.. list-table:: Timing and drop of the final layouts
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - base
     - ECO
   * - setup slack, functional mode, SS
     - +30.2 ps (run 14)
     - +30.2 ps (run 14)
   * - hold slack at FF, both modes
     - +13.0 ps (run 14)
     - +8.0 ps (run 14, with the ECO's 10 ps uncertainty)
   * - static drop, ``VDD`` and ``VSS``
     - 8.7 mV (1.24%) and 8.1 mV (1.16%) (run 14, see `Power`_)
     - 8.7 mV (1.24%) and 8.1 mV (1.16%) (run 14)

The ECO flow's own timing read the base layout at 25.2 ps of setup slack at
SS, and at 8.9 ps of hold slack at FF with the ECO's 10 ps uncertainty
(run 15). That is 5.0 ps below the setup slack that the sign-off's slack check
gave for the same layout in run 11 (+30.2 ps).

Views
=====

``make handoff`` writes the views of each revision into its own folder,
``handoff/base`` and ``handoff/eco`` under the build folder, and checks every
timing model against the flat block (see `Timing models`_).
``make handoff-base`` and ``make handoff-eco`` build one revision. The views
are generated from the routed database and are not kept in the repository.
Every figure below comes from the run that it names, on the final layouts of
both revisions.

.. list-table:: Views of each revision
   :header-rows: 1
   :widths: 30 14 56

   * - File
     - Corners
     - Contents
   * - ``olney_pwg.gds``
     - all
     - routed layout with the standard cells' layouts merged in. The SRAM
       macros have no layout in the kit and stay empty cells of their own
       names.
   * - ``olney_pwg.def``
     - all
     - routed layout
   * - ``olney_pwg.v``
     - all
     - routed netlist with the scan chains stitched, without tap and filler
       cells
   * - ``olney_pwg.spef``
     - all
     - parasitics extracted from the routed layout. The kit has one set of
       extraction rules, so this file serves every corner.
   * - ``olney_pwg.lef``
     - all
     - abstract: outline, pins, power pins and every occupied layer blocked
   * - ``olney_pwg_slow.lib``, ``olney_pwg_typical.lib``, ``olney_pwg_fast.lib``
     - one each
     - timing model of the block at that corner, written with that corner
       alone loaded
   * - ``olney_pwg_MODE_CORNER.sdc``
     - one each
     - constraints of the functional (``func``) and scan shift (``shift``)
       modes at that corner, with plain port delays and the clock driver's
       edge at the clock pins

.. list-table:: Corners
   :header-rows: 1
   :widths: 16 24 60

   * - Corner
     - Cell libraries
     - Notes
   * - slow
     - SS, 0.63 V, 100 C
     - setup and hold sign-off corner
   * - typical
     - TT, 0.7 V, 25 C
     - for power and for a top that times typical
   * - fast
     - FF, 0.77 V, 0 C
     - hold sign-off corner

The SRAM macros have typical views only, so every corner reads them, with a
10% derate. Every figure that rests on them is an estimate.

Clock insertion and port budgets
================================

Every port budget counts from the mean arrival of its clock at the block's
flops. The block's own constraints express this with a register nearest that
mean. The hand-off constraints cannot name an inner register, so each of them
gives the port delays as plain numbers against the clock at the block's clock
pin, for one corner:

* an input delay is the budget plus the insertion delay, late for ``-max``
  and early for ``-min``
* an output delay is the budget minus the insertion delay, early for ``-max``
  and late for ``-min``

Early and late are the arrivals with the block's 5% derates. The insertion
delay is averaged over the rising-edge flops (14,361 on ``core_clk`` and 88 on
``cfg_clk``) and measured from the clock pin, with the edge that the
specification's clock driver (``BUFx4_ASAP7_75t_R``) gives at that pin's load.
The driver's own delay is left out, because your clock tree takes its place.
The insertion delay is the same in both modes and in both revisions.

.. list-table:: Insertion delay at the flops, run 19 on the final layouts (ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``core_clk`` early
     - ``core_clk`` late
     - ``core_clk`` mean
     - ``cfg_clk`` early
     - ``cfg_clk`` late
     - ``cfg_clk`` mean
   * - slow
     - 230.1
     - 271.8
     - 251.0
     - 52.2
     - 62.0
     - 57.1
   * - typical
     - 173.5
     - 204.0
     - 188.7
     - 39.0
     - 46.1
     - 42.5
   * - fast
     - 142.3
     - 166.4
     - 154.3
     - 31.8
     - 37.5
     - 34.7

For example, at the slow corner the inertial inputs get
``set_input_delay -clock core_clk -max 821.8`` (550 + 271.8) and ``-min 230.1``,
and ``imu_ready`` gets ``set_output_delay -clock core_clk -max 319.9``
(550 - 230.1) and ``-min -271.8``.

The hand-off constraints set the clock driver's edge on the clock pins with
``set_input_transition``, late and early:

.. list-table:: Clock edges in the hand-off constraints, run 19 (ps)
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``core_clk`` rise / fall, late (early)
     - ``cfg_clk`` rise / fall, late (early)
   * - slow
     - 23.9 / 22.9 (21.6 / 20.9)
     - 30.9 / 28.2 (28.9 / 26.8)
   * - typical
     - 16.1 / 15.3 (14.5 / 13.9)
     - 20.6 / 18.9 (19.2 / 18.0)
   * - fast
     - 12.1 / 11.5 (11.0 / 10.4)
     - 15.2 / 14.2 (14.2 / 13.4)

The edge at a clock pin moves the arrival at every flop behind it. The
models follow it, but the plain port delays hold only for the edges above.
At the slow corner an ideal edge puts the flops of ``core_clk`` 6.6 ps earlier
and those of ``cfg_clk`` 8.3 ps earlier on average (run 19),
and the port delays then no longer count from the mean. See `Timing models`_
for how far the port figures move with other edges.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 10 14 36

   * - Ports
     - Clock
     - Budget
     - Constraint
   * - ``imu_valid``, ``imu_data``
     - core
     - 550 ps
     - input delay
   * - ``imu_ready``
     - core
     - 550 ps
     - output delay
   * - ``pose_valid``, ``pose_data``
     - core
     - 450 ps
     - input delay
   * - ``pose_ready``
     - core
     - 450 ps
     - output delay
   * - ``slice_strobe``, ``slice_index``
     - core
     - 420 ps
     - input delay
   * - ``warp_homography``, ``warp_slice``
     - core
     - 420 ps
     - output delay
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - cfg
     - 4.0 ns
     - input delay
   * - ``cfg_ack``, ``cfg_rdata``
     - cfg
     - 4.0 ns
     - output delay
   * - every port in the shift mode, ``scan_in`` and ``scan_out`` included
     - both
     - 4.0 ns
     - input and output delay

Every budget has a minimum of 0, so your logic must hold each input until the
mean clock arrival inside the block, and may sample each output from then on.
In the functional mode the scan ports are not timed, since ``scan_in`` is not
sampled there and ``scan_out`` is held low while ``scan_en`` is low. The block
was closed with a ``BUFx2_ASAP7_75t_R`` on each input, a ``BUFx4_ASAP7_75t_R``
on each clock and 5 fF on each output. The hand-off constraints keep the loads
and the clock driver's edge, and leave out the drivers themselves, because
your own cells drive the block.

The registers at the ports are clocked close to the mean. The table gives the
spread of their clock arrival around the mean, midway between early and late.

.. list-table:: Clock arrival at the port registers against the mean, run 19 on the final layouts (ps)
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Port group
     - Registers
     - slow
     - typical
     - fast
   * - inertial samples
     - 130
     - -2.7 to +6.0
     - -0.7 to +6.0
     - +0.4 to +5.8
   * - pose measurements
     - 246
     - -0.9 to +5.0
     - -0.8 to +3.7
     - -1.2 to +3.8
   * - slice strobe
     - 8
     - -1.1 to -0.4
     - +1.8 to +2.6
     - +3.5 to +4.3
   * - homographies
     - 439
     - -4.3 to +0.6
     - -1.4 to +3.2
     - +0.3 to +4.9
   * - register port
     - 83
     - -0.7 to +1.1
     - -0.7 to +1.2
     - -0.7 to +1.2

The two revisions have the same clock tree, so the table holds for both.

Slack and hold margin at the ports
==================================

The tables give the worst slack of each port group, timed flat on the
extracted wires with the functional constraints, from and to the budgets
above. These are the margins that the block leaves you. An input's hold
figure is how much earlier than its budget's minimum of 0 your logic may
change the input, and an output's is how much longer than that the block
holds the output. Every hold figure is smallest at the fast corner. The two
revisions have the same setup figures, and every hold figure of the ECO is
exactly 5.0 ps smaller, which is its larger hold uncertainty.

.. list-table:: Worst port setup slack, both revisions, run 19 on the final layouts (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group
     - slow
     - typical
     - fast
   * - inertial inputs
     - 212.6
     - 298.5
     - 339.4
   * - ``imu_ready``
     - 72.6
     - 193.9
     - 264.2
   * - pose inputs
     - 326.8
     - 403.2
     - 444.4
   * - ``pose_ready``
     - 236.0
     - 343.2
     - 403.4
   * - strobe inputs
     - 371.5
     - 449.0
     - 484.9
   * - homography outputs
     - 313.5
     - 405.6
     - 457.0
   * - register port inputs
     - 5,835.9
     - 5,881.0
     - 5,904.1
   * - register port outputs
     - 5,752.1
     - 5,828.6
     - 5,871.1

.. list-table:: Worst port hold slack, run 19 on the final layouts (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Port group
     - base, slow
     - base, typical
     - base, fast
     - ECO, slow
     - ECO, typical
     - ECO, fast
   * - inertial inputs
     - 60.5
     - 34.0
     - 19.6
     - 55.5
     - 29.0
     - 14.6
   * - ``imu_ready``
     - 226.5
     - 153.8
     - 111.6
     - 221.5
     - 148.8
     - 106.6
   * - pose inputs
     - 55.3
     - 30.0
     - 17.1
     - 50.3
     - 25.0
     - 12.1
   * - ``pose_ready``
     - 197.1
     - 128.3
     - 89.3
     - 192.1
     - 123.3
     - 84.3
   * - strobe inputs
     - 73.1
     - 38.1
     - 18.7
     - 68.1
     - 33.1
     - 13.7
   * - homography outputs
     - 93.4
     - 60.1
     - 40.9
     - 88.4
     - 55.1
     - 35.9
   * - register port inputs
     - 36.2
     - 19.7
     - 13.4
     - 31.2
     - 14.7
     - 8.4
   * - register port outputs
     - 122.7
     - 79.5
     - 54.9
     - 117.7
     - 74.5
     - 49.9

The smallest margin is at the register port's inputs at the fast corner:
13.4 ps in the base and 8.4 ps in the ECO revision. Twelve ``pose_data``
inputs reach no register and are not timed: bits 0 to 2 of each quaternion
word (``pose_data[2:0]``, ``[34:32]``, ``[66:64]`` and ``[98:96]``).

These figures are timed with the clock edges of the hand-off constraints and
count no clock reconvergence credit between the block's registers and the
outside, as a timing model cannot. With an ideal clock edge every figure is
up to 1.3 ps better (run 15), because the 5% derates then apply to a shorter
clock path. The block's own sign-off counts the outputs from one of its
registers, which shares clock buffers with the launching register, so it
reads the outputs up to 9.4 ps better at the slow corner (``imu_ready``'s
setup, 82.0 ps against 72.6 ps, and the homography outputs' setup, 322.9 ps
against 313.5 ps).

The reset pins are asynchronous. Inside the block each is bounded to one core
period from the pin to its synchronizer (484.7 ps of slack at the slow corner
in run 19 on the final layouts), and its hold check is cut, so they need no
timing from you.

Margins from one layout to the next
-----------------------------------

The margins above are what the block's layout leaves beyond the
specification's budgets. The flow holds every port path to its budget and
to nothing more, so the margins move whenever the block is laid out again.
Between the layouts of release 1.0 (run 08) and release 1.1 (run 15), which
differ only in the wire estimates of the layout stages, the setup margins at
the slow corner moved by up to 28 ps at equal budgets:

.. list-table:: Worst port setup slack at the slow corner, ideal clock edges, and what moved it (ps)
   :header-rows: 1
   :widths: 20 10 10 10 12 12 12 14

   * - Port group
     - Run 08
     - Run 15
     - Change
     - Clock at the port register
     - Port buffer
     - Hold buffers
     - Register, other cells and wires
   * - ``imu_ready``
     - 88.1
     - 73.8
     - -14.3
     - -7.3
     - -27.3
     - 0
     - +20.3
   * - ``pose_ready``
     - 264.9
     - 237.2
     - -27.7
     - -13.7
     - +2.7
     - 0
     - -16.7
   * - homography outputs
     - 303.3
     - 314.7
     - +11.4
     - -2.4
     - -6.4
     - 0
     - +20.2
   * - inertial inputs
     - 209.0
     - 213.9
     - +4.9
     - -0.2
     - -5.5
     - +18.2
     - -7.7
   * - pose inputs
     - 333.7
     - 328.0
     - -5.7
     - +9.2
     - -21.5
     - +6.6
     - -0.1
   * - strobe inputs
     - 397.4
     - 372.8
     - -24.6
     - +3.6
     - -9.4
     - -12.2
     - -6.6

Two causes make up the changes, and neither is in the views. The clock tree
of release 1.1 clocks the two ready registers within 3.2 ps of the mean,
where release 1.0 clocked them 10.6 and 14.1 ps early, and an output launched
later has less of its budget left. The cells on the port paths (the port
buffer's size and threshold voltage, the repeaters and the hold buffers) were
chosen anew by the layout's repair steps, which leave a path with 70 to
400 ps of slack as it comes. The models and the hand-off constraints were not
the cause: in both releases the models agree with the flat block within
1.7 ps, and the insertion delay, which grew by 15.7 ps, moves the budgets'
reference and the port registers together. The port registers stayed where
they were within 7.1 um. Run 19 gives the paths.

You do not need to budget for these changes as long as your paths keep to
the specification's budgets, which both layouts meet. A margin above the
budget is not part of the interface. If you use one, take it from the models
of the release that you integrate, and expect it to move by some tens of
picoseconds when the block is laid out again. The ``imu_ready`` output,
whose register sits about 100 um from its pin, has the smallest margin.

Timing models
=============

Each model holds the block's clock insertion delay in its arcs and gives it as
its clock tree path. Time the model with propagated clocks and with the
hand-off constraints of its own corner. With ideal clocks the model leaves its
insertion delay out, and the plain port delays would then count it twice. The
exceptions between the register port's registers name inner cells, which the
model does not have: with the model they match nothing and are dropped with a
warning, and with the netlist they apply.

``make handoff`` checks each model against the flat block. The flat block is
timed on its extracted wires with the functional constraints, without their
driving cells, as the models were written, and without clock reconvergence
credit. The model is timed with the hand-off constraints of its corner. Every
port's worst setup and hold slack must agree within 3 ps in each of three
conditions at the ports:

.. list-table:: Conditions of the model check
   :header-rows: 1
   :widths: 16 16 34 34

   * - Condition
     - Output load
     - Data inputs
     - Clock pins
   * - hand-off
     - 5 fF
     - ideal edges
     - the clock driver's edges
   * - driven
     - 5 fF
     - the data driver's edges
     - the clock driver's edges
   * - loaded
     - 20 fF
     - the data driver's edges
     - the clock driver's edges

The drivers' edges are the transitions that the specification's drivers give
at each port's own load (pin and wire), at each corner: ``BUFx2_ASAP7_75t_R``
on the data inputs and ``BUFx4_ASAP7_75t_R`` on the clock pins. They range
over 7.2 to 16.6 ps on the data inputs at the slow corner, 4.8 to 10.8 ps at
the typical corner and 3.6 to 7.8 ps at the fast corner. The 20 fF load stands
for about 110 um of your wire and a receiver pin.

.. list-table:: Model check, largest difference at any port, model minus flat block, run 19 on the final layouts (ps)
   :header-rows: 1
   :widths: 25 25 25 25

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

Each figure is the largest in any of the three conditions.
``make check-models-fault`` shows the check failing on three damaged copies
of the slow base model: one with both setup tables of ``imu_valid`` moved by 20 ps,
which fails every condition, one with the same move only at data edges of
5 ps and more, which fails the driven and loaded conditions alone, and one
with the delay of ``imu_ready`` moved by 20 ps only at loads of 40 fF and
more, which fails the loaded condition alone. In run 19 they differed by
19.7 ps, 19.7 ps and 7.7 ps.

The models hold over a wider range than the check covers. With the clock
edges of the hand-off constraints, every model agreed with the flat block
within 0.5 ps at every corner for edges of up to 150 ps on every data input
and for loads of up to 90 fF on every output (run 19). The output transition
limits bind before that: at the slow corner the outputs reach 150 ps at about
18 fF (``cfg_rdata[31]``) and 200 ps at about 25 fF, and each model gives the
same output transitions as the flat block within 0.1 ps, so your transition
check on the model finds a load that is too large.

The clock edge is the one condition that the hand-off constraints fix. The
models follow any clock edge: timed with the same plain port delays, model
and flat block agreed within 0.9 ps for clock edges of 0 to 60 ps at every
corner. The plain port delays, however, count from the mean only at the
edges in the constraints, so with another edge at both clock pins the port
figures of a model timed with the hand-off constraints move away from the
block's own:

.. list-table:: Largest port difference with another edge at both clock pins, run 19 (ps)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ideal edge
     - 10 ps
     - 40 ps
     - 60 ps
   * - slow
     - 8.9
     - 5.9
     - 5.0
     - 8.2
   * - typical
     - 5.3
     - 2.5
     - 5.0
     - 7.3
   * - fast
     - 3.5
     - 1.1
     - 4.4
     - 6.1

Within about 10 ps of the edges in the constraints, the difference stays
under the check's 3 ps. A slower edge than the constraints' makes them
optimistic for the inputs' setup and the outputs' hold by the amounts above,
and pessimistic for the others. In your own timing the block's ports meet
your paths and the models' arcs, which follow the edge that your tree gives,
so this matters only where you budget with the plain port delays.

The reset pins are left out of the comparison, because their bound ignores
clock latency, which a model's arcs already hold. The model reads them 191 to
321 ps better than the flat block.

Pins
====

The outline is 266.652 x 179.01 um. Signal pins are on M4 and M6 on the west
and east edges and on M5 and M7 on the north edge, and the south edge has
none. Inside the block signals route on M2 to M7, and M8 and M9 carry its
power mesh. The abstract blocks every layer from M1 to M9 over the whole
outline. Both revisions have the same abstract.

.. list-table:: Pins by edge and layer, run 15 on the final layouts
   :header-rows: 1
   :widths: 10 10 46 34

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - M4
     - ``imu_data`` (128), ``pose_data`` (256)
     - y 95.7 to 107.9 and 118.7 to 143.1
   * - west
     - M6
     - ``imu_ready``, ``pose_valid``, ``pose_ready``, ``imu_valid``
     - y 100.9, then 139.2 to 141.2
   * - east
     - M4
     - ``warp_homography`` (432)
     - y 79.7 to 121.1
   * - east
     - M6
     - ``slice_index`` (7), ``slice_strobe``, ``warp_slice`` (7)
     - y 111.6 to 113.4
   * - north
     - M5
     - ``core_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_addr``
       (16), ``cfg_wdata`` (32), ``scan_en``, ``scan_in[8,6,3,2]``,
       ``scan_out[7,6,3,1,0]``
     - x 111.9 to 122.4, with ``core_clk`` at 104.9 and ``scan_in[8]`` at 4.0
   * - north
     - M7
     - ``cfg_clk``, ``core_rst_n``, ``cfg_we``, ``cfg_rdata`` (32),
       ``scan_mode``, ``scan_in[7,5,4,1,0]``, ``scan_out[8,5,4,2]``
     - x 115.0 to 122.4, with ``cfg_clk`` at 122.0

Power
=====

The supply pins are the block's M9 straps, which run over the whole height of
the core (y 2.151 to 176.859 um), 1.6 um wide at a pitch of 21.6 um for each
net: 12 straps of ``VDD`` and 13 of ``VSS``, interleaved. Your grid must feed
every strap from above. The block's drop analysis feeds each strap over its
whole length, so the drop from your bumps to the straps comes on top of the
block's.

The specification allows a static drop of 2% per rail (14.0 mV), and that
limit is shared between the levels, because their drops add. Run 14
measured the block's drop on the final layouts of both revisions:

.. list-table:: Static drop budget, run 14
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Limit
     - Block
     - Left for the top
   * - ``VDD``
     - 14.0 mV (2%)
     - 8.7 mV (1.24%)
     - 5.3 mV (0.76%)
   * - ``VSS``
     - 14.0 mV (2%)
     - 8.1 mV (1.16%)
     - 5.9 mV (0.84%)

The top's share is the drop from your bumps to the block's straps. These figures rest on the
specification's estimated macro powers (1.2 mW per 256x64, 2.0 mW per 256x128
and 0.4 mW per 64x28 macro).

Scan
====

Both clocks run at 100 MHz in the shift mode, with ``scan_en`` and
``scan_mode`` held high. ``scan_mode`` bypasses the reset synchronizers, and
both reset pins must be held high while you shift. The scan flop has only an
inverted output, so the bit that a chain carries inverts at each flop, and a
test pattern must follow the polarity of the netlist. Each scan output is held
low while ``scan_en`` is low. The chain lengths were traced from each
``scan_in`` pin through the hand-off netlist of each revision, and together
they hold all 14,449 flops of the block.

.. list-table:: Scan chains, run 15 on the final layouts
   :header-rows: 1
   :widths: 20 20 16 44

   * - Input
     - Output
     - Clock
     - Length
   * - ``scan_in[6:0]``
     - ``scan_out[6:0]``
     - ``core_clk``
     - 1,795 each
   * - ``scan_in[7]``
     - ``scan_out[7]``
     - ``core_clk``
     - 1,796
   * - ``scan_in[8]``
     - ``scan_out[8]``
     - ``cfg_clk``
     - 88

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous, and the
block synchronizes each in its own domain in three stages. You may assert and
release them at any time. Hold each low for at least four rising edges of its
own clock (about 4.2 ns for ``core_rst_n`` and 40 ns for ``cfg_rst_n``). No
port accepts a transfer while the logic behind it is in reset, and the ready
and acknowledge outputs are low from the second edge after the pin is sampled
low. The Olney-PWG interface, section Resets, gives every edge and what a reset
of one domain alone does.

1,056 MHz grade
===============

The block is also laid out as a speed grade with ``core_clk`` at 1,056 MHz
(947.0 ps), whose targets the Olney-PWG specification gives in its section
1,056 MHz grade. The grade has the same RTL, and so the same function,
interface, registers, scan chains and reset behaviour. It is laid out by the
same flow and scripts with its own constraints (``olney_pwg_fast_func.sdc``
and ``olney_pwg_fast_shift.sdc``), so its outline (266.652 x 179.01 um),
pins, macro placement and power grid are those of the base. Its constraints
hold it to the ECO revision's figures: 30 ps setup uncertainty, 10 ps hold
uncertainty and a 150 ps transition limit. ``make handoff`` lays the grade out and writes its views into
``handoff/fast``. ``make handoff-fast`` alone writes them from the grade's
layout in ``build/olney_pwg_fast/final`` and stops with a message while that
layout is missing. The figures below are from the views of run 20's layout, which run 21 built
again byte for byte, and from run 21's sign-off.

.. list-table:: What differs for the top
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Base revision, release 1.1
     - 1,056 MHz grade
   * - ``core_clk`` period
     - 1,041.6 ps
     - 947.0 ps
   * - ``cfg_clk`` period
     - 10.0 ns
     - 10.0 ns
   * - Reset and crossing bounds
     - 1,000 ps
     - 947 ps
   * - ``core_clk`` insertion at the slow corner, early / late / mean
     - 230.1 / 271.8 / 251.0 ps (run 19)
     - 224.5 / 266.7 / 245.6 ps
   * - Port registers against the mean, slow corner
     - -4.3 to +6.0 ps (run 19)
     - -12.3 to +0.0 ps
   * - Smallest port setup margin, slow corner
     - 72.6 ps, ``imu_ready`` (run 19)
     - 29.1 ps, ``imu_ready``
   * - Smallest port hold margin, fast corner
     - 13.4 ps, register port inputs (run 19)
     - 12.3 ps, pose inputs
   * - Power at TT on the workload (estimate)
     - 96.8 mW (run 21)
     - 105.9 mW (run 21)
   * - Static drop, ``VDD`` and ``VSS``
     - 8.7 mV (1.24%) and 8.1 mV (1.16%) (run 21)
     - 9.55 mV (1.36%) and 8.9 mV (1.27%) (run 21)
   * - Drop left for the top, ``VDD`` and ``VSS``
     - 5.3 mV (0.76%) and 5.9 mV (0.84%) (run 21)
     - 4.4 mV (0.64%) and 5.1 mV (0.73%)
   * - Model check, largest difference
     - 0.5 ps (run 19)
     - 0.7 ps, at the typical corner

The port budgets stay in absolute time: 550 ps for the inertial samples,
450 ps for the pose measurements, 420 ps for the strobe and the homographies
and 4.0 ns for the register port. Your side of each interface therefore keeps
the same time, and the block's own side of every ``core_clk`` port loses
94.6 ps, the difference between the two periods. On the base layout of
release 1.1 the ``imu_ready`` output has 72.6 ps of setup margin at the slow
corner, so at 947 ps it would miss by 22.0 ps. The grade's layout has
29.1 ps there. The block's own timing gives the outputs up to 9.4 ps of
clock reconvergence credit that the models and your timing do not, so an
output that the grade's sign-off passes by less than that can show a margin
under zero in your timing. The grade's smallest output margin in its model,
29.1 ps at ``imu_ready``, is above that. The register port keeps its
margins, since ``cfg_clk`` does not change.

.. list-table:: Port setup margins at the slow corner, grade against base (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Port group
     - Base, run 19
     - Base layout at 947.0 ps
     - Grade
   * - inertial inputs
     - 212.6
     - 118.0
     - 95.0
   * - ``imu_ready``
     - 72.6
     - -22.0
     - 29.1
   * - pose inputs
     - 326.8
     - 232.2
     - 209.9
   * - ``pose_ready``
     - 236.0
     - 141.4
     - 178.6
   * - strobe inputs
     - 371.5
     - 276.9
     - 276.4
   * - homography outputs
     - 313.5
     - 218.9
     - 218.3

Every latency that the Olney-PWG interface gives in cycles keeps its count
and takes less time. The warp engine loads a slice's homographies 96 cycles
after the strobe, which is 90.9 ns in the grade against 100.0 ns in the base,
and ``core_rst_n`` must stay low for four ``core_clk`` edges, about 3.8 ns.
The grade's clock tree is built anew, so its insertion delay and the edges
in its hand-off constraints come from its own views (224.5 to 266.7 ps at
the slow corner behind the clock driver's edge). The
switching part of the block's power grows with the clock, by 1.10 times at
the same activity per cycle, and with it the block's share of the 2% drop
limit. The specification expected about 9.6 mV (1.37%) on ``VDD``, and
sign-off read 9.55 mV (1.36%) at the covariance banks, which leaves 4.4 mV
(0.64%) to your grid (run 21).

Metal ECO revision
==================

The metal ECO revision is the one that goes to silicon. It is the timing ECO
revision with one functional change made in metal only: the register
``CONTROL`` at 0x0009, whose bit ``HOLD_OUTPUT`` holds ``warp_homography`` and
``warp_slice`` at the load, and ``ID`` 0x4F504732 (0x4F504731 in the other
revisions and the grade). The Olney-PWG interface describes both in its
section Metal ECO revision. ``make handoff`` writes its views into
``handoff/metal``, from the layout in ``build/olney_pwg/metal/final``, with the
timing ECO's constraints.

What is the same as in the timing ECO revision:

* every cell, filler and tap, each with its master and in its place, so the
  base layers and every mask up to V0 are unchanged,
* the pins, their order and the outline, so the LEF abstract keeps its pins,
* the clock tree (the new register is a spare flip-flop that was already a
  ``core_clk`` sink),
* the power grid on M8, M9, V7 and V8, and every signal wire that the patch
  does not touch,
* the port budgets, constraints, scan chains and resets.

What differs:

.. list-table:: Metal ECO revision against the timing ECO revision (run 25)
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Metal ECO revision
   * - Masks that differ
     - M1 to M7 and V1 to V6. M8, M9, V7, V8 and every base layer are
       unchanged (per-layer comparison of the two GDS files, ``make
       metal-check-masks``)
   * - Windows of about 10 um that hold a changed shape
     - 57 of 486 (run 26)
   * - Spares used
     - 30 of 776: 22 for the logic (7 INV, 3 NAND2, 3 NOR2 of which one
       serves as an inverter, 1 OAI21 serving as a NAND2, 2 AND2, 3 OR2,
       2 AO22, 1 flip-flop) and 8 repeaters (5 BUFx2, 3 OR2 with joined
       inputs)
   * - Nets routed again
     - 60, every other wire held
   * - Setup at SS, worst path through the patch
     - +39.6 ps (``HOLD_OUTPUT`` through four repeaters and the load gate to
       the output registers), block WNS +13.0 ps as in the timing ECO (flow
       extraction)
   * - Signal transition
     - no pin over 150 ps; worst patch pin 121.9 ps at SS in the flow's
       extraction, and sign-off's electrical check passes (worst pin of the
       block 121.3 ps, a scan enable)
   * - Scan
     - ``HOLD_OUTPUT`` is not on a chain. Test generation must take it as
       unknown during capture, which leaves the output registers' load and
       read-data bit 0 untested by scan

No port register, port buffer or clock net changed, so the metal ECO
revision's timing models can differ from the timing ECO's only through the
patch's wires beside the port nets. ``make handoff`` checks them against the
flat block like the other revisions' models. On run 25's layouts every port
of every revision's models at the slow, typical and fast corners stood
within 2.1 ps of the flat block, at the hand-off condition, at the drivers'
edges and at 20 fF (144 comparisons a revision, 576 in all; the reset pins,
which the models leave out, not compared). The metal ECO revision's largest
difference was 1.7 ps (``cfg_wdata[20]``, setup at the slow corner at the
drivers' edges), the base's and the timing ECO's 2.1 ps (``imu_data[99]``,
setup at the typical corner), the grade's 1.4 ps.

What was not checked
====================

* The figures of the sections that name runs 15 to 21 (port margins,
  insertion delays, power and drop) are from release 1.2's layouts, which
  had no spare cells. Run 25's ``make handoff`` built and checked all four
  revisions' views on the layouts with spares (every model within 2.1 ps of
  the flat block), but those sections' tables were not written again from
  them.
* Nothing is signed off. Run 21 gave SIGNOFF OPEN for the base, the ECO and
  the 1,056 MHz grade, with only the mutant check open (a ``tool:`` row), and
  the project's scan-shift, four-state, target and same-floorplan checks
  passed.
* The SRAM macros have typical views only. The slow and fast models read them
  with a 10% derate, so paths through the macros are estimates at every
  corner. The ports reach no macro directly.
* The SRAM macros have no layout in the kit. DRC and LVS take them as black
  boxes at their LEF pins, and the GDS holds them as empty cells.
* ``make handoff`` checks the models at two loads (5 and 20 fF) and at the
  drivers' edges. Loads of up to 90 fF, data edges of up to 150 ps and clock
  edges of 0 to 60 ps were compared once, in run 19, and not across the rest
  of the models' tables.
* The port delays of the hand-off constraints hold for the clock edges that
  they set (see `Timing models`_).
* The models carry no power and no noise data.
* The reset pins' bound is not in the models (see `Timing models`_).
* No top has read the abstract, the GDS or the models.
* The scan chains were traced to their last flop, not through the output
  gating to ``scan_out``.

Known limits
============

* A pose measurement is served when its target is at most 1,024 samples
  (128.0 ms) behind the newest sample at the start of its rewind. A target
  exactly 1,024 samples old is served from the checkpoint, and older ones are
  dropped and counted.
* The extrapolation interval is clamped to 2\ :sup:`25` - 1 core cycles
  (about 35 ms), so ``PHOTON_OFFSET`` plus the age of the newest sample must
  stay below that.
* A strobe less than 128 cycles after the last accepted one is ignored and
  counted.
* A register-port access takes eight to ten ``cfg_clk`` cycles.
