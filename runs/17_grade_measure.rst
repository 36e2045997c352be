Run 17: the base at 947 ps
==========================

Before the 1,056 MHz grade was planned, the base revision of run 14 was timed
at the grade's clock. The grade's functional constraints
(``constraints/olney_pwg_fast_func.sdc``: 947 ps, 30 ps setup uncertainty, 5%
OCV, the base's port budgets in absolute time) were read onto three states of
run 14's build: the synthesized netlist with ideal clocks and no wires, the
repaired placement (stage ``8_repair``, before any setup repair) on the flow's
rules-based wire estimates, and the routed layout with the finish's extracted
parasitics and propagated clocks. ``scripts/report_path_classes.tcl`` finds the
worst path to every endpoint at SS, counts the endpoints in 20 ps slack bins
and sorts them into path classes by their start and end, and splits each
class's worst path into cell and wire delay.

Slack at 947 ps
---------------

.. list-table::
   :header-rows: 1

   * - State of the base
     - WNS (ps)
     - TNS (ns)
     - Endpoints under 0 ps
     - Endpoints under -60 ps
   * - synthesized, no wires
     - -83.4
     - -7.4
     - 368
     - 34
   * - placed, before setup repair
     - -156.8
     - -45.3
     - 1,303
     - 235
   * - routed and extracted
     - -69.4
     - -31.9
     - 1,444
     - 167

The same routed layout at its own 1,041.6 ps clock has +25.2 ps on the flow's
extraction (sign-off read +30.2 ps). At 947 ps the routed layout's endpoints
fall as follows (bin start in ps, endpoints):

.. code-block:: text

   -80 10   -60 157   -40 604   -20 673    0 638   20 468   40 436
    60 323   80 334   100 334  120 520  140 502  160 743  180 780  200 808  >200 23,627

Path classes
------------

.. list-table:: Routed and extracted at 947 ps, worst path of each class at SS
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ps)
     - Cells on the worst path, cell and wire delay (ps)
   * - timestamp compare (``u_pose_in``)
     - 1,521
     - 3
     - -69.4
     - 21, 828.3 and 3.5
   * - shared warp multipliers
     - 1,726
     - 254
     - -67.5
     - 25, 885.4 and 10.4
   * - nominal integration
     - 4,205
     - 434
     - -63.9
     - 25, 879.2 and 5.0
   * - MAC engine control (coefficient and bank registers)
     - 3,598
     - 187
     - -55.7
     - 21, 758.9 and 5.1
   * - lane multiply
     - 1,203
     - 171
     - -53.4
     - 21, 854.7 and 7.4
   * - lane saturating accumulate
     - 256
     - 125
     - -52.0
     - 29, 863.6 and 4.8
   * - warp multiplier results into ``live_att``
     - 1,326
     - 115
     - -51.2
     - 29, 823.8 and 11.7
   * - measurement update
     - 2,083
     - 104
     - -47.1
     - 31, 841.6 and 3.7
   * - sequencer (``filter_ctrl``)
     - 2,100
     - 12
     - -40.8
     - 19, 800.8 and 6.6
   * - inertial input (``imu_in``)
     - 711
     - 29
     - -26.9
     - 24, 805.8 and 4.5
   * - register read multiplexer
     - 35
     - 8
     - -19.1
     - 19, 772.9 and 19.0
   * - output ports
     - 474
     - 1
     - -10.3
     - 7, 239.6 and 16.6 (``imu_ready``)
   * - operand network (into the lanes' operand registers)
     - 448
     - 1
     - -2.2
     - 13, 736.5 and 28.0
   * - input ports
     - 440
     - 0
     - +109.2
     - 5, 196.3 and 2.5
   * - SRAM reads
     - 46
     - 0
     - +557.1
     - 1, 39.2 and 15.3

Every failing class is limited by its cells: the wires take 3.5 to 28 ps of
paths that spend 740 to 885 ps in 13 to 31 cells. The SRAM reads go straight
into registers and keep over 500 ps. The only output port that fails is
``imu_ready``, by 10.3 ps, a seven-cell path from its port register through
the port buffer to the pin. No class is limited by its wires, and none needs a
change of the floorplan. The base's netlist was built for 1,041.6 ps and is
82% RVT (13,974 LVT cells of 77,677 after synthesis), so cells can win the
missing 70 ps: a netlist built for the grade's clock, with more LVT cells on
the long cones, and sizing in repair.

Synthesis at the grade's clock
------------------------------

Synthesis of the same RTL at 947 ps with the base's settings gave a netlist
whose lanes' accumulate ran through a ripple chain of full adders, 583 ps over
the clock by synthesis's own estimate. Its estimate counted every output
budget from the clock source and took the whole clock tree's depth off it, so
``imu_ready`` was due 63 ps after the edge and out of reach, and synthesis
then stopped aiming at the clock for every other path. The base's constraints
count port budgets from the mean clock arrival at the port registers once the
tree is built. With the clock's latency given as zero during synthesis, so
that ports count from the registers' edge as they do in layout, the same RTL
met 947 ps by the estimate with 10 ps to spare: 80,506 cells against the
base's 77,697 (3.6% more), 20,896 of them LVT (26%) and no SLVT cell. With SLVT allowed it
met with 0 ps to spare and 8,959 SLVT cells (11%), and high effort met it with 6 ps to
spare, so neither was taken. The base's netlist
stays as it was: the latency is set only for the grade, and the base's
synthesis gives a netlist byte for byte equal to run 14's with the changed
script.

Not done here: no path was timed at FF for hold, and no layout was built.
