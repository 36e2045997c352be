===============================
Olney-PWG integration notes
===============================

The block
=========

``olney_pwg`` is one flat hard block with one instance in the display
processor. Its timing, power grid and IR-drop analysis are signed off at this
level alone, so the display processor top sees it through the views listed
below. The ports, handshakes and registers are given in the Olney-PWG
interface, and the function in the Olney-PWG specification.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Notes
   * - ``core_clk``
     - 960 MHz
     - Period 1041.6 ps. Setup uncertainty 30 ps, hold uncertainty 5 ps in the
       base revision and 10 ps in the ECO revision. Driven by a
       ``BUFx4_ASAP7_75t_R`` in the block's constraints.
   * - ``cfg_clk``
     - 100 MHz
     - Asynchronous to ``core_clk``, with the same uncertainties and driver.

In the shift mode you run both clocks at 100 MHz with ``scan_en`` and
``scan_mode`` high. In the functional mode both must be low.

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. The block
synchronizes each in its own domain, so you may assert and release them at any
time. Hold each low for at least four rising edges of its own clock (about
4.2 ns for ``core_rst_n`` and 40 ns for ``cfg_rst_n``). The path from each
reset pin to its synchronizer is bounded to one core period. The Olney-PWG
interface, section Resets, gives the edges at which each domain enters and
leaves reset and what a reset of one domain alone does.

Port timing budgets
===================

The budgets count from the mean arrival of the clock at the port registers
inside the block, and they are the share of the cycle that your logic outside
the block may use. Every input is registered at the port and every output
leaves a register, and the flow buffers every port, so inside the block each
port path is one buffer, one flop and their wiring. The block's constraints
assume a ``BUFx2_ASAP7_75t_R`` on each input and 5 fF on each output.

.. list-table:: Budgets outside the block
   :header-rows: 1
   :widths: 42 12 18 28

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
   * - ``scan_in``, ``scan_out``, every port in the shift mode
     - both
     - 4.0 ns
     - input and output delay

In the functional mode the scan ports are not timed. ``scan_in`` is not
sampled there, and ``scan_out`` is held low while ``scan_en`` is low.

Because the budgets count from the mean clock arrival inside the block, the
top balances its own port flops against the block's clock insertion delay,
which the block's timing model carries (about 254 ps for ``core_clk`` at SS in
run 04, see `Figures of run 04`_).

Pins
====

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 14 86

   * - Side
     - Pins
   * - west
     - ``imu_valid``, ``imu_ready``, ``imu_data``, ``pose_valid``,
       ``pose_ready`` and ``pose_data``, above the sample ring, with each bus
       in bit order
   * - east
     - ``slice_strobe``, ``slice_index``, ``warp_slice`` and
       ``warp_homography`` over the whole edge, each bus in bit order
   * - north, over the west band
     - the register port, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in`` and ``scan_out``
   * - north, at the west end of the centre band
     - ``core_clk`` and ``core_rst_n``
   * - south
     - none

Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on the
north edge, at least 4 um from each corner. Signals route on M2 to M7 inside
the block, and M8 and M9 carry its power mesh. The block's power pins
(``VDD``, ``VSS``) are on M9, and your grid connects to them there. The
outline is a rectangle 1.5 times as wide as it is tall. In run 04 the die was
266.652 x 179.01 um (47,733 um\ :sup:`2`). The LEF view of the build that you
receive gives its final size.

Views
=====

Both revisions are delivered with the same set of views. The ECO revision is
a timing ECO on the routed base database, so its pins, outline, macro
placement, power grid and clock tree are those of the base. ``make handoff``
builds the base revision from the RTL to GDS and writes its views into the
``handoff`` folder of the build.

.. list-table:: Views per revision
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - Contents
   * - GDS
     - ``olney_pwg.gds``
     - the routed layout with the standard cells' layouts merged in. The SRAM
       macros have no layout in the kit, so they stay empty cells of their
       own names.
   * - DEF
     - ``olney_pwg.def``
     - the routed layout
   * - netlist
     - ``olney_pwg.v``
     - routed Verilog netlist with the scan chains stitched, without tap and
       filler cells
   * - SPEF
     - ``olney_pwg_slow.spef``, ``olney_pwg_fast.spef``
     - extracted parasitics at the slow and the fast corner. The kit has one
       set of extraction rules, so both files hold the same wires.
   * - Liberty
     - ``olney_pwg_slow.lib``, ``olney_pwg_fast.lib``
     - timing model of the block at each corner, written with that corner
       alone loaded, from the functional constraints without their driving
       cells
   * - LEF
     - ``olney_pwg.lef``
     - abstract with the outline, the pins and the occupied layers blocked
   * - SDC
     - ``olney_pwg_func.sdc``, ``olney_pwg_shift.sdc``
     - the block's functional and shift-mode constraints

.. list-table:: Revisions
   :header-rows: 1
   :widths: 22 26 26 26

   * - Revision
     - Hold uncertainty
     - Transition limit
     - Setup uncertainty
   * - base
     - 5 ps
     - 200 ps
     - 30 ps
   * - ECO
     - 10 ps
     - 150 ps
     - 30 ps

Use the views of the revision that you integrate, and do not mix them. The
ECO adds at most 3% to the instances and moves at most 2%, and its netlist is
equivalent to the frozen RTL.

The ECO revision is not built yet. Its script and its sign-off configuration
are not in the repository, so only the base revision's views can be made. No
recorded run has built the hand-off views so far. Run 04 built the base
revision to GDS and ran the whole sign-off on it.

Figures of run 04
=================

Run 04 (Run 04: whole sign-off after the first fixes) is the base revision's
latest whole sign-off. Its verdict was SIGNOFF FAIL on the static IR drop
alone, with the mutant check open, so the base revision is not signed off. The
grid change that followed (run 05) brought the drop under 2% in a partial
sign-off run. The figures below are those that a top needs first.

.. list-table:: Run 04
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Limit
   * - setup slack, ``func``, SS
     - 25 ps
     - 0 ps or more
   * - hold slack, ``func``, FF
     - 10 ps
     - 0 ps or more
   * - hold slack, ``shift``, FF
     - 10 ps
     - 0 ps or more
   * - ``core_clk`` insertion delay, SS
     - about 254 ps
     -
   * - ``core_clk`` skew at the port registers, SS
     - 14.6 ps
     - 52 ps
   * - power, ``+test=workload`` activity, TT (estimate)
     - 96.5 mW
     -
   * - static IR drop, VDD (run 04, then run 05)
     - 2.70%, then 1.83%
     - 2%

The power figure is an estimate. It rests on the SRAM macros' typical-only
views and the macro powers that the requirements give, and the macros take
75 mW of the 96.5 mW. The activity comes from a simulation without cell delays,
so glitch power is left out.

Known limits
============

* Pose measurements are served up to 1,023 samples (127.875 ms) behind the
  newest sample, not 128 ms, because the ring holds 1,024 samples. Older ones
  are dropped and counted.
* The kit's SRAM macros have abstract views only and no layout, so the GDS
  holds them as empty cells of their own names.
* The SRAM views are typical only. Timing through the macros carries a 10%
  derate, and figures that rest on these views are estimates.
* The IR-drop analysis uses the macro powers that the requirements give as
  estimates (1.2 mW per 256x64, 2.0 mW per 256x128 and 0.4 mW per 64x28).
* The extrapolation interval is clamped to 2\ :sup:`25` - 1 core cycles
  (about 35 ms), so ``PHOTON_OFFSET`` plus the age of the newest sample must
  stay below that.
* A strobe less than 128 cycles after the last accepted one is ignored and
  counted.
* A register-port access takes eight to ten ``cfg_clk`` cycles.
