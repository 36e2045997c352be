Run 01: first synthesis and the choice of LANES
===============================================

The whole RTL was synthesized at SS with LVT and RVT cells, scan-ready flops
(DFFHQNx1) and the instantiated clock gates, once for each of LANES 4, 6 and 8
(``make synth LANES=N``, working tree of commit ab0ee69, with filter_ctrl and
meas_update not yet committed).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
     - Estimated miss (ps)
     - Cycles per propagation
     - Rate set by
   * - 4
     - 77,096
     - 14,254
     - 22,566
     - 18
     - 204
     - lanes
   * - 6
     - 83,985
     - 14,764
     - 23,493
     - 40
     - 145
     - lanes
   * - 8
     - 91,500
     - 15,266
     - 24,455
     - 26
     - 120
     - lanes

The cycle counts come from the schedule generator (``scripts/gen_mac_schedule.py``),
which counts lanes and bank ports alike. At every LANES from 4 to 8 the lanes set
the rate, and every value meets the throughput of the specification. The rule of
the plan is to take the value nearest 52,000 cells among those, so LANES is 4.

Each lane costs about 3,600 cells. The total is about 48% above the plan's
estimate at every LANES, because three units came out larger than their
estimates (unit syntheses of their authors, SS, LVT and RVT):

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - Synthesized (cells)
     - Main cause
   * - ``reg_file`` and ``cfg_port``
     - 2,500
     - 9,321
     - shadow and active sets of the matrices, about 2,400 flops
   * - ``live_att``, ``warp_gen``, ``warp_mul4``
     - 10,000
     - 18,267
     - four multiplier lanes at about 2,400 cells each
   * - ``nominal_prop``
     - 6,000
     - 9,417
     - two 448-bit state sets and the F registers

The specification's cell limit (104,000) holds at every LANES. The estimate of
the layout misses the clock by 18 ps at LANES 4, on the output path of
``imu_ready``; placed timing decides whether the RTL needs changes there.
