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

Views
=====

``make handoff`` writes the views of each revision into its own folder,
``handoff/base`` and ``handoff/eco`` under the build folder, and checks every
timing model against the flat block (see `Timing models`_).
``make handoff-base`` and ``make handoff-eco`` build one revision. The views
are generated from the routed database and are not kept in the repository.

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
rising-edge flops (14,199 on ``core_clk`` and 88 on ``cfg_clk``). It is the
same in both modes, and the same in both revisions of run 08.

.. list-table:: Insertion delay at the flops, run 08 (ps)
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
     - 220.7
     - 261.9
     - 241.3
     - 54.1
     - 63.9
     - 59.0
   * - typical
     - 168.6
     - 198.8
     - 183.7
     - 42.1
     - 49.5
     - 45.8
   * - fast
     - 139.4
     - 163.7
     - 151.6
     - 35.4
     - 41.5
     - 38.4

For example, at the slow corner the inertial inputs get
``set_input_delay -clock core_clk -max 811.9`` (550 + 261.9) and ``-min 220.7``,
and ``imu_ready`` gets ``set_output_delay -clock core_clk -max 329.3``
(550 - 220.7) and ``-min -261.9``.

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

.. list-table:: Clock arrival at the port registers against the mean, run 08 (ps)
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Port group
     - Registers
     - slow
     - typical
     - fast
   * - inertial samples
     - 130
     - -6.4 to +10.2
     - -4.5 to +10.0
     - -3.0 to +11.5
   * - pose measurements
     - 246
     - -9.6 to +1.8
     - -7.4 to +4.3
     - -6.3 to +5.9
   * - slice strobe
     - 8
     - -13.6 to -13.3
     - -9.0 to -8.7
     - -6.3 to -6.0
   * - homographies
     - 439
     - -13.5 to -4.1
     - -8.8 to -0.7
     - -6.1 to +1.4
   * - register port
     - 83
     - -1.5 to +1.5
     - -1.3 to +1.3
     - -1.2 to +1.2

Slack and hold margin at the ports
==================================

The table gives the worst slack of each port group in run 08, timed flat on
the extracted wires with the functional constraints, from and to the budgets
above. These are the margins that the block leaves you. Every hold figure is
smallest at the fast corner. The ECO revision's hold uncertainty is 5 ps
larger, so its hold margins are 5 ps smaller.

.. list-table:: Worst port slack, run 08 (ps)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Port group
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast, base
     - Hold, fast, ECO
     - Hold, typical, base
   * - inertial inputs
     - 178.0
     - 331.7
     - 73.3
     - 17.8
     - 12.8
     - 38.3
   * - ``imu_ready``
     - 93.4
     - 258.8
     - 220.3
     - 118.8
     - 113.8
     - 155.1
   * - pose inputs
     - 303.2
     - 439.5
     - 49.7
     - 15.6
     - 10.6
     - 28.0
   * - ``pose_ready``
     - 249.9
     - 407.0
     - 189.8
     - 85.3
     - 80.3
     - 122.3
   * - strobe inputs
     - 392.4
     - 490.1
     - 73.1
     - 23.7
     - 18.7
     - 39.8
   * - homography outputs
     - 335.8
     - 468.4
     - 77.0
     - 30.1
     - 25.1
     - 46.6
   * - register port inputs
     - 5,816.6
     - 5,892.4
     - 30.3
     - 8.1
     - 3.1
     - 16.1
   * - register port outputs
     - 5,611.7
     - 5,802.6
     - 124.0
     - 54.8
     - 49.8
     - 80.0

These figures count no clock reconvergence credit between the block's
registers and the outside, as a timing model cannot. The block's own sign-off
counts the outputs from one of its registers, which shares clock buffers with
the launching register, so it reads the outputs up to 22 ps better (the
homography outputs' hold at the slow corner, 98.9 ps against 77.0 ps).

The reset pins are asynchronous. Inside the block each is bounded to one core
period from the pin to its synchronizer (624.4 ps of slack at the slow corner
in run 08), and its hold check is cut, so they need no timing from you.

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
of ``imu_valid`` was moved by 20 ps.

.. list-table:: Model check, largest difference at any port, run 08 (ps)
   :header-rows: 1
   :widths: 25 25 25 25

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

The reset pins are left out of the comparison, because their bound ignores
clock latency, which a model's arcs already hold. The model reads them about
140 to 215 ps better than the flat block.

Pins
====

The outline is 266.652 x 179.01 um. Signal pins are on M4 and M6 on the west
and east edges and on M5 and M7 on the north edge, and the south edge has
none. Inside the block signals route on M2 to M7, and M8 and M9 carry its
power mesh. The abstract blocks every layer from M1 to M9 over the whole
outline.

.. list-table:: Pins by edge and layer, run 08
   :header-rows: 1
   :widths: 12 12 40 36

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - M4
     - ``imu_data`` (128), ``pose_data`` (256)
     - y 95.7 to 107.9 and 111.9 to 136.4
   * - west
     - M6
     - ``imu_valid``, ``imu_ready``, ``pose_valid``, ``pose_ready``
     - y 95.8 to 107.8
   * - east
     - M4
     - ``warp_homography`` (432)
     - y 83.3 to 124.7
   * - east
     - M6
     - ``slice_strobe``, ``slice_index`` (7), ``warp_slice`` (7)
     - y 56.5 to 59.0
   * - north
     - M5
     - ``core_clk``, ``core_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_addr``,
       ``cfg_wdata``, six ``scan_in`` and five ``scan_out`` bits
     - x 4.0 to 122.4, ``core_clk`` at 104.9
   * - north
     - M7
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_we``, ``cfg_rdata``, ``scan_en``,
       ``scan_mode``, three ``scan_in`` and four ``scan_out`` bits
     - x 115.6 to 122.4, ``cfg_clk`` at 122.3

Power
=====

The supply pins are the block's M9 straps, which run over the whole height of
the core (y 2.151 to 176.859 um), 1.6 um wide at a pitch of 21.6 um for each
net: 12 straps of ``VDD`` and 13 of ``VSS``, interleaved. Your grid must feed
every strap from above. The block's drop analysis feeds each strap over its
whole length, so the drop from your bumps to the straps comes on top of the
block's.

The specification allows a static drop of 2% per rail, and that limit is
shared between the levels, because their drops add. The block's measured drop
with its current grid is 1.83% on ``VDD`` and 1.57% on ``VSS`` (run 05), which
leaves 0.17% on ``VDD`` and 0.43% on ``VSS`` for the top, from the bumps to
the straps. The earlier grid dropped 2.70% on ``VDD`` and 2.46% on ``VSS``
(run 04). These figures rest on the specification's estimated macro powers
(1.2 mW per 256x64, 2.0 mW per 256x128 and 0.4 mW per 64x28 macro).

Scan
====

Both clocks run at 100 MHz in the shift mode, with ``scan_en`` and
``scan_mode`` held high. ``scan_mode`` bypasses the reset synchronizers, and
both reset pins must be held high while you shift. The scan flop has only an
inverted output, so the bit that a chain carries inverts at each flop, and a
test pattern must follow the polarity of the netlist. Each scan output is held
low while ``scan_en`` is low.

.. list-table:: Scan chains, run 04
   :header-rows: 1
   :widths: 20 20 16 44

   * - Input
     - Output
     - Clock
     - Length
   * - ``scan_in[7:0]``
     - ``scan_out[7:0]``
     - ``core_clk``
     - 1,774 in one chain and 1,775 in each of the other seven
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
* The views of run 08 were built from a copy of the routed base that predates
  the grid change of run 05, so that layout carries run 04's drop.
* The ECO revision of run 08 was built from the ECO's outputs as they stood
  during the run, whose netlist and parasitics matched the base's. Its views
  must be built again from the final ECO.

Known limits
============

* Pose measurements are served up to 1,023 samples (127.875 ms) behind the
  newest sample, not 128 ms, because the ring holds 1,024 samples. Older ones
  are dropped and counted.
* The extrapolation interval is clamped to 2\ :sup:`25` - 1 core cycles
  (about 35 ms), so ``PHOTON_OFFSET`` plus the age of the newest sample must
  stay below that.
* A strobe less than 128 cycles after the last accepted one is ignored and
  counted.
* A register-port access takes eight to ten ``cfg_clk`` cycles.
