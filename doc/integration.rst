===============================
Olney-PWG integration notes
===============================

The block
=========

``olney_pwg`` is one flat hard block with one instance in the display
processor. Its timing, power grid and IR-drop analysis are signed off at this
level alone, so the display processor top sees it through the views listed
below and needs no other model. The ports, handshakes and registers are given
in the Olney-PWG interface, and the function in the Olney-PWG specification.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Frequency
     - Notes
   * - ``core_clk``
     - 960 MHz
     - period 1041.6 ps; setup uncertainty 30 ps, hold uncertainty 5 ps in the
       base revision and 10 ps in the ECO revision; driven by a
       ``BUFx4_ASAP7_75t_R``
   * - ``cfg_clk``
     - 100 MHz
     - asynchronous to ``core_clk``; same uncertainties and driver

In the shift mode you run both clocks at 100 MHz, with ``scan_en`` and
``scan_mode`` high. In the functional mode both must be low.

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. The block
synchronizes each in its own domain, so you may assert and release them at any
time. Hold each low for at least four rising edges of its own clock (4.2 ns
for ``core_rst_n``, 40 ns for ``cfg_rst_n``). The path from each reset pin to
its synchronizer is bounded to one core period. The Olney-PWG interface,
section Resets, gives the edges at which each domain enters and leaves reset
and what a reset of one domain alone does.

Port timing budgets
===================

The budgets count from the mean arrival of the clock at the port registers
inside the block. They are the share of the cycle that your logic outside the
block may use. Every input is registered at the port and every output leaves a
register, so inside the block each port path is one flop and its wiring to the
pin. The block's constraints assume a ``BUFx2_ASAP7_75t_R`` on each input and 5
fF on each output.

.. list-table:: Budgets outside the block
   :header-rows: 1
   :widths: 42 12 18 28

   * - Ports
     - Clock
     - Budget
     - Direction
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
   * - ``scan_in``, ``scan_out`` in the shift mode
     - both
     - 4.0 ns
     - input and output delay

Because the budgets count from the mean clock arrival inside the block, the
top balances its own port flops against the block's clock insertion delay,
which the block's Liberty view carries.

Pins
====

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 14 86

   * - Side
     - Pins
   * - west
     - ``imu_valid``, ``imu_ready``, ``imu_data``, ``pose_valid``,
       ``pose_ready``, ``pose_data``, above the sample ring
   * - east
     - ``slice_strobe``, ``slice_index``, ``warp_homography``, ``warp_slice``
   * - north
     - register port, ``cfg_clk``, ``cfg_rst_n`` and scan over the west
       band; ``core_clk`` and ``core_rst_n`` at the west end of the centre
       band
   * - south
     - none

Signal pins are on M4 and M6 on the west and east edges and on M5 and M7 on the
north edge. Signals route on M1 to M7 inside the block, and M8 and M9 carry
its power grid. The block's power
pins (``VDD``, ``VSS``) are on M9, and the top's grid must connect to them.
The outline is a rectangle 1.5 times as wide as it is tall. Its exact size
comes from the floorplan run and is stated in the LEF view.

Views
=====

Both revisions are delivered with the same set of views. The ECO revision is
a timing ECO on the routed base database, so its pins, outline, power grid and
clock tree are those of the base.

.. list-table:: Views per revision
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - layout of the block
   * - netlist
     - routed Verilog netlist with scan stitched
   * - SPEF
     - extracted parasitics of the routed layout
   * - Liberty
     - timing model of the block
   * - LEF
     - outline, pins and routing blockages
   * - SDC
     - the functional and shift constraints of the block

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
equivalent to the frozen RTL. The sign-off status of each revision stands in
the run records.

Known limits
============

* Pose measurements are served up to 1,023 samples (127.875 ms) behind the
  newest sample, not 128 ms, because the ring holds 1,024 samples. Older ones
  are dropped and counted.
* The SRAM views are typical only. Timing through the macros carries a 10%
  derate, and figures that rest on these views are estimates.
* The IR-drop analysis uses the macro powers that the requirements give as
  estimates (1.2 mW per 256x64, 2.0 mW per 256x128 and 0.4 mW per 64x28).
* The extrapolation interval is clamped to about 35 ms (2\ :sup:`25` - 1 core
  cycles), so ``PHOTON_OFFSET`` and the sample gap together must stay below
  that.
* A strobe less than 128 cycles after the last accepted one is ignored and
  counted.
* Register-port accesses take about ten ``cfg_clk`` cycles each.
