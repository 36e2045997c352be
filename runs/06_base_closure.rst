Run 06: closing the base layout
===============================

Run 06 took the base revision from the partial sign-off of run 05 to a
layout that the whole sign-off of run 10 judges. Between them the RTL took
the measurement-window change (targets 1,024 samples old served from the
checkpoint, commit cda54ca), which added about 1,670 cells. Each layout was
rebuilt with ``make gds`` on four threads and judged by the sign-off groups
that the change could move, each with its own ``--out``.

Outline
-------

Sized from 52% utilization, the larger netlist grew the die to 48,163 um2,
against the specification's outline of 47,733 um2 (the die_area_um2 goal),
which the ECO's partial sign-off reported. The core is now given as the
outline frozen with the RTL, 262.332 x 174.69 um, and this netlist starts at
52.5% (commit cccaa9c).

Static drop
-----------

Run 05 left 12.8 mV of drop on VDD against 14.0 mV, at bank 2. The voltage
map of a partial sign-off on that layout put every bank 2 to 5 mV below the
cells around it, and the largest currents near the banks ran through the
M5-M6, M6-M7 and M7-M8 crossings next to them. Five grid variants were built
on one placement of the new netlist and solved with OpenROAD's
``analyze_power_grid``, using the cell powers of that sign-off run, so the
figures are estimates for comparison only:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop (estimate)
   * - as run 05
     - 11.8 mV
   * - M8 at 10.8 um instead of 21.6 um
     - 7.8 mV
   * - M8 and M9 at 10.8 um
     - 7.7 mV
   * - M7 at 5.4 um instead of 10.8 um
     - 9.2 mV
   * - M5 at 2.7 um instead of 5.4 um
     - 10.5 mV
   * - M5 straps at 1.8 um over each bank (macro grid)
     - 13.8 mV

M8 carries no signals, so doubling its straps costs no routing track, and
the M7 and M5 variants would have taken tracks from the centre band. Commit
cccaa9c runs M8 at 10.8 um. The sign-off's drop check on the layout of that
commit:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   Worstcase IR drop: 8.13e-03 V      (VSS)
   figures: ir_drop_mv 8.73, ir_drop_pct 1.25   (VDD)

Shift-mode hold from the scan inputs
------------------------------------

Two buffers behind each scan input's port buffer (commit c4c9050) lifted the
worst shift-mode hold at FF from 3.9 ps (run 05) to 8.4 ps on one layout, but
the next layout failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.00108 ns (at least 0), scan_in[4] to
         u_reg_file.reg_rdata[4]$_DFFE_PP_/SI; 1 of 30399 endpoints miss

The input delay counts from a register clock pin at the tree's mean arrival
(156.9 ps at FF), and the chain's first flop sat on a leaf at 192.7 ps. The
repair at global route had left the path with 8 ps, the two later global
routes and detailed routing took it to 2 ps in the flow's view, and the
flow's estimate of that skew was about 10 ps short of the extracted one. Only
two endpoints had less than 10 ps of shift hold at FF, both from scan inputs,
and 129 had less than 15 ps. The shift-mode hold repair now keeps 15 ps, and
each scan input has four buffers behind its port buffer (commit 816e6d1). With
the margin and two buffers, the same path read 3.5 ps, so the delay chain was
doubled.

Global-route overflow at the snapshot row
-----------------------------------------

Three of four layouts stopped before detailed routing on one overflowed M2
gcell, always the same one:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:11 usage:11 congestion:1
     bbox = (123.6900, 90.6300) - (124.2600, 91.2000) on Layer -

The wires from cells at the snapshot channels' south mouths run west along
the row's south edge at y = 90.72 um, which cut the 0.57 um gcells there and
left two M2 tracks east of the row's west end. Lowering the M2 reserve and a
region adjustment did not move the wires. The row's south edge now lies on
the router's gcell grid as well as on the rows (y = 92.34 um), and global
route ends with no overflow. On that layout the density report showed 99%
in a 2.3 um wide remainder column of output port buffers at the east edge;
the report now tiles the core with even bins of about 20 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06, commit cccaa9c
     - Run 06, final layout (commit 816e6d1)
   * - sign-off setup slack, func, SS
     - 25.9 ps
     - 23.7 ps
     - see run 10
   * - sign-off hold slack, shift, FF
     - 3.9 ps
     - -1.1 ps
     - see run 10
   * - drop on VDD
     - 1.83% (12.8 mV)
     - 1.25% (8.7 mV)
     - see run 10
   * - global-route overflow, fullest bin
     - 0, 89%
     - 0, 89%
     - 0, 90% (even bins)
   * - router violations
     - 0
     - 0
     - 0
   * - flow setup and hold WNS after routing (SS, FF)
     - 18.6 ps, 7.9 ps
     - 15.0 ps, 11.1 ps
     - 15.5 ps, 7.1 ps
   * - hold buffers
     - 2.9%
     - 2.8%
     - 3.9%

The partial runs checked placement, electrical, slack, routing, clocks and
the drop. The other groups were not run on these layouts; the whole sign-off
of the final layout is run 10.
