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
release sign-off of commit b16a5a2.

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
Every figure below comes from run 15 on the final layouts of both revisions,
unless it names another run.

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
       modes at that corner, with plain port delays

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
delay is measured from the clock pin with no driving cell, averaged over the
rising-edge flops (14,361 on ``core_clk`` and 88 on ``cfg_clk``). It is the
same in both modes and in both revisions.

.. list-table:: Insertion delay at the flops, run 15 on the final layouts (ps)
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

For example, at the slow corner the inertial inputs get
``set_input_delay -clock core_clk -max 814.6`` (550 + 264.6) and ``-min 224.2``,
and ``imu_ready`` gets ``set_output_delay -clock core_clk -max 325.8``
(550 - 224.2) and ``-min -264.6``.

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
and leave out the drivers, because your own cells drive the block.

The registers at the ports are clocked close to the mean. The table gives the
spread of their clock arrival around the mean, midway between early and late.

.. list-table:: Clock arrival at the port registers against the mean, run 15 on the final layouts (ps)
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

.. list-table:: Worst port setup slack, both revisions, run 15 on the final layouts (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group
     - slow
     - typical
     - fast
   * - inertial inputs
     - 213.9
     - 299.3
     - 339.9
   * - ``imu_ready``
     - 73.8
     - 194.7
     - 264.7
   * - pose inputs
     - 328.0
     - 404.0
     - 444.9
   * - ``pose_ready``
     - 237.2
     - 343.9
     - 403.9
   * - strobe inputs
     - 372.8
     - 449.8
     - 485.4
   * - homography outputs
     - 314.7
     - 406.4
     - 457.5
   * - register port inputs
     - 5,837.1
     - 5,881.7
     - 5,904.5
   * - register port outputs
     - 5,753.4
     - 5,829.3
     - 5,871.6

.. list-table:: Worst port hold slack, run 15 on the final layouts (ps)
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
     - 61.8
     - 34.8
     - 20.1
     - 56.8
     - 29.8
     - 15.1
   * - ``imu_ready``
     - 227.8
     - 154.6
     - 112.0
     - 222.8
     - 149.6
     - 107.0
   * - pose inputs
     - 56.6
     - 30.8
     - 17.6
     - 51.6
     - 25.8
     - 12.6
   * - ``pose_ready``
     - 198.4
     - 129.1
     - 89.7
     - 193.4
     - 124.1
     - 84.7
   * - strobe inputs
     - 74.3
     - 38.9
     - 19.2
     - 69.3
     - 33.9
     - 14.2
   * - homography outputs
     - 94.6
     - 60.9
     - 41.4
     - 89.6
     - 55.9
     - 36.4
   * - register port inputs
     - 37.5
     - 20.4
     - 13.9
     - 32.5
     - 15.4
     - 8.9
   * - register port outputs
     - 123.9
     - 80.2
     - 55.4
     - 118.9
     - 75.2
     - 50.4

The smallest margin is at the register port's inputs at the fast corner:
13.9 ps in the base and 8.9 ps in the ECO revision. Twelve ``pose_data``
inputs reach no register and are not timed: bits 0 to 2 of each quaternion
word (``pose_data[2:0]``, ``[34:32]``, ``[66:64]`` and ``[98:96]``).

These figures count no clock reconvergence credit between the block's
registers and the outside, as a timing model cannot. The block's own sign-off
counts the outputs from one of its registers, which shares clock buffers with
the launching register, so it reads the outputs up to 8.2 ps better at the
slow corner (``imu_ready``'s setup, 82.0 ps against 73.8 ps, and the
homography outputs' setup, 322.9 ps against 314.7 ps).

The reset pins are asynchronous. Inside the block each is bounded to one core
period from the pin to its synchronizer (491.9 ps of slack at the slow corner
in run 15 on the final layouts), and its hold check is cut, so they need no
timing from you.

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
port's worst setup and hold slack must agree within 3 ps, and
``make check-models-fault`` shows the check failing on a model whose setup arc
of ``imu_valid`` was moved by 20 ps. On the final base model of run 15 that
arc then differed by 13.6 ps and the check failed, as it must.

.. list-table:: Model check, largest difference at any port, model minus flat block, run 15 on the final layouts (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Revision
     - slow
     - typical
     - fast
   * - base
     - -0.6
     - -0.3
     - -0.4
   * - ECO
     - -0.6
     - -0.3
     - -0.4

The reset pins are left out of the comparison, because their bound ignores
clock latency, which a model's arcs already hold. The model reads them 188 to
315 ps better than the flat block.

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

What was not checked
====================

* Neither revision is signed off. Run 14 gave SIGNOFF OPEN for both, with
  only the mutant check open (a ``tool:`` row), and the project's scan-shift,
  four-state and target checks passed.
* The SRAM macros have typical views only. The slow and fast models read them
  with a 10% derate, so paths through the macros are estimates at every
  corner. The ports reach no macro directly.
* The SRAM macros have no layout in the kit. DRC and LVS take them as black
  boxes at their LEF pins, and the GDS holds them as empty cells.
* The models are checked at the loads and slews of the hand-off constraints
  (5 fF on the outputs, ideal input edges), not over the whole range of their
  tables.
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
