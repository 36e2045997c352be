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

The ECO on the final base layout added one hold buffer and resized and moved
no cell. The sign-off figures of both final layouts come from run 10, the
release sign-off of commit 816e6d1.

.. list-table:: Timing and drop of the final layouts
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - base
     - ECO
   * - setup slack, functional mode, SS
     - +23.3 ps (run 10)
     - +23.3 ps (run 10)
   * - hold slack at FF, both modes
     - +6.6 ps (run 10)
     - +3.2 ps (run 10, with the ECO's 10 ps uncertainty)
   * - static drop, ``VDD`` and ``VSS``
     - 8.7 mV (1.24%) and 8.1 mV (1.16%) (run 10, see `Power`_)
     - 8.7 mV (1.24%) and 8.1 mV (1.16%) (run 10)

The ECO flow's own timing read the base layout at 15.5 ps of setup slack at
SS, 7.8 ps below the sign-off's figure for the same layout.

Views
=====

``make handoff`` writes the views of each revision into its own folder,
``handoff/base`` and ``handoff/eco`` under the build folder, and checks every
timing model against the flat block (see `Timing models`_).
``make handoff-base`` and ``make handoff-eco`` build one revision. The views
are generated from the routed database and are not kept in the repository.
Every figure below comes from run 08 on the final layouts of both revisions,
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

.. list-table:: Insertion delay at the flops, run 08 on the final layouts (ps)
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

For example, at the slow corner the inertial inputs get
``set_input_delay -clock core_clk -max 798.3`` (550 + 248.3) and ``-min 209.1``,
and ``imu_ready`` gets ``set_output_delay -clock core_clk -max 340.9``
(550 - 209.1) and ``-min -248.3``.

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

.. list-table:: Clock arrival at the port registers against the mean, run 08 on the final layouts (ps)
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Port group
     - Registers
     - slow
     - typical
     - fast
   * - inertial samples
     - 130
     - -11.1 to +7.0
     - -6.3 to +6.8
     - -3.5 to +7.3
   * - pose measurements
     - 246
     - -11.9 to -8.0
     - -6.9 to -2.5
     - -4.2 to +0.7
   * - slice strobe
     - 8
     - -5.0 to -3.8
     - -3.2 to -2.1
     - -2.3 to -1.1
   * - homographies
     - 439
     - -6.0 to -1.4
     - -4.3 to +0.2
     - -3.3 to +0.8
   * - register port
     - 83
     - -0.7 to +0.7
     - -0.7 to +0.7
     - -0.7 to +0.8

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

.. list-table:: Worst port setup slack, both revisions, run 08 on the final layouts (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port group
     - slow
     - typical
     - fast
   * - inertial inputs
     - 209.0
     - 298.7
     - 341.6
   * - ``imu_ready``
     - 88.1
     - 198.9
     - 257.5
   * - pose inputs
     - 333.7
     - 411.6
     - 452.6
   * - ``pose_ready``
     - 264.9
     - 365.4
     - 420.1
   * - strobe inputs
     - 397.4
     - 462.5
     - 493.1
   * - homography outputs
     - 303.3
     - 402.6
     - 456.8
   * - register port inputs
     - 5,832.8
     - 5,878.9
     - 5,902.4
   * - register port outputs
     - 5,746.7
     - 5,823.3
     - 5,865.8

.. list-table:: Worst port hold slack, run 08 on the final layouts (ps)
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
     - 63.7
     - 37.1
     - 20.6
     - 58.7
     - 32.1
     - 15.6
   * - ``imu_ready``
     - 219.7
     - 157.9
     - 120.2
     - 214.7
     - 152.9
     - 115.2
   * - pose inputs
     - 62.8
     - 36.8
     - 20.6
     - 57.8
     - 31.8
     - 15.6
   * - ``pose_ready``
     - 164.1
     - 108.6
     - 74.5
     - 159.1
     - 103.6
     - 69.5
   * - strobe inputs
     - 56.2
     - 30.6
     - 16.7
     - 51.2
     - 25.6
     - 11.7
   * - homography outputs
     - 98.5
     - 64.1
     - 42.2
     - 93.5
     - 59.1
     - 37.2
   * - register port inputs
     - 30.7
     - 17.6
     - 10.2
     - 25.7
     - 12.6
     - 5.2
   * - register port outputs
     - 124.8
     - 80.9
     - 56.0
     - 119.8
     - 75.9
     - 51.0

The smallest margin is at the register port's inputs at the fast corner:
10.2 ps in the base and 5.2 ps in the ECO revision. Twelve ``pose_data``
inputs reach no register and are not timed: bits 0 to 2 of each quaternion
word (``pose_data[2:0]``, ``[34:32]``, ``[66:64]`` and ``[98:96]``).

These figures count no clock reconvergence credit between the block's
registers and the outside, as a timing model cannot. The block's own sign-off
counts the outputs from one of its registers, which shares clock buffers with
the launching register, so it reads the outputs up to 12.4 ps better (the
homography outputs' setup at the fast corner, 469.2 ps against 456.8 ps, and
``imu_ready``'s setup at the slow corner, 100.4 ps against 88.1 ps).

The reset pins are asynchronous. Inside the block each is bounded to one core
period from the pin to its synchronizer (522.9 ps of slack at the slow corner
in run 08 on the final layouts), and its hold check is cut, so they need no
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
of ``imu_valid`` was moved by 20 ps. On the final base model that arc then
differed by 14.8 ps and the check failed, as it must.

.. list-table:: Model check, largest difference at any port, model minus flat block, run 08 on the final layouts (ps)
   :header-rows: 1
   :widths: 25 25 25 25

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

The reset pins are left out of the comparison, because their bound ignores
clock latency, which a model's arcs already hold. The model reads them 204 to
338 ps better than the flat block.

Pins
====

The outline is 266.652 x 179.01 um. Signal pins are on M4 and M6 on the west
and east edges and on M5 and M7 on the north edge, and the south edge has
none. Inside the block signals route on M2 to M7, and M8 and M9 carry its
power mesh. The abstract blocks every layer from M1 to M9 over the whole
outline. Both revisions have the same abstract.

.. list-table:: Pins by edge and layer, run 08 on the final layouts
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
limit is shared between the levels, because their drops add. Run 10
measured the block's drop on the final layouts of both revisions:

.. list-table:: Static drop budget, run 10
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

.. list-table:: Scan chains, run 08 on the final layouts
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

* Neither revision is signed off. Run 10 gave SIGNOFF OPEN for both, with
  only the mutant check open (a ``tool:`` row), and the base missed the
  project's own clock-skew target (37.1 ps at SS against 30 ps).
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
