Run 02: first placement on a designed floorplan
===============================================

The committed RTL (commit d5bcb9f, LANES 4) was taken through the front of the
flow from a clean build folder: ``make`` with the synthesis, global-route,
equivalence, floorplan-check and picture targets, four threads. Timing is at SS with ideal clocks, 5% derates (10% on
the SRAM views) and 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - synthesis
     - 13
     - 78,503 cells (20 macros), 14,279 registers
   * - floorplan
     - 1
     - core 263.5 x 175.5 um, die 267.8 x 179.8 um
   * - scan swap
     - 1
     - 14,279 flops to SDFHx1
   * - global placement
     - 22
     -
   * - chain stitching
     - 3
     - core chains 1,773 and 7 x 1,774, cfg_clk chain 88
   * - repair and detailed placement
     - 5
     - WNS -27.7 ps, TNS -120 ps
   * - global route
     - 6
     - WNS -13.2 ps, TNS -29 ps, overflow 40
   * - equivalence
     - 34
     - equivalent (exit 0)

Placed timing is inside the target of 5% of the period (-52 ps). The failing
endpoints after repair were in the register file's read multiplexer (-27.7 ps,
from ``u_cfg_port.reg_addr``), the ``imu_ready`` output, one lane multiplier
stage and one ``nominal_prop`` state word; none needed an RTL change, because
the repair after the clock tree closed them (run 03).

Utilization in 20 um bins (``scripts/report_density.tcl``) peaked at 83% in
one bin at the east edge of the centre band. Global-route overflow was 17 in
the centre band and 23 at the snapshot row's channel mouths, zero elsewhere.
An earlier trial on the same netlist with an 8.6 um gap between the snapshot row
and the east band gave an overflow of 152 and a WNS of -50.4 ps at global route;
ending the row at the east band gave 85 and -32.7 ps, and the row was moved.

.. list-table::
   :header-rows: 1

   * - Snapshot row
     - Repair WNS (ps)
     - Global-route WNS (ps)
     - Overflow
   * - after an 8.6 um gap
     - -73.5
     - -50.4
     - 152
   * - ending at the east band
     - -29.2
     - -32.7
     - 85
