Run 05: power grid over the covariance banks
============================================

Run 04 failed only the static drop (2.70% on VDD and 2.46% on VSS against 2%),
at ``u_mac_engine.u_bank_2``. Each covariance bank draws about 3 mW through its
M4 bars into the nearest M5 strap, and from there through one or two M5-M6
crossings of two cuts each; the cells around the banks dropped only 8 mV.
Commit 2461043 widens the M5 straps to 0.216 um, so that each crossing takes
four cuts, and runs the M6 straps every 2.7 um instead of every 5.4 um.

The layout was rebuilt from a clean folder with that grid and judged by the
sign-off groups that the change can move (``--only electrical,slack,clocks,
routing,ir,drc``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - sign-off setup slack, func, SS
     - 25.5 ps
     - 25.9 ps
   * - sign-off hold slack, func, FF
     - 9.9 ps
     - 9.5 ps
   * - sign-off hold slack, shift, FF
     - 9.9 ps
     - 3.9 ps
   * - drop on VDD
     - 2.70% (18.9 mV)
     - 1.83% (12.8 mV)
   * - drop on VSS
     - 2.46%
     - 1.57%
   * - flow setup WNS at SS after routing
     - 18.2 ps
     - 18.6 ps
   * - flow hold WNS at FF after routing
     - 9.7 ps
     - 7.9 ps
   * - fullest 20 um bin, global-route overflow
     - 91%, 0
     - 89%, 0

The other checks (function, logic, LVS, power and the record) were not run on
this layout; the whole sign-off on it is the next run.

Two margins are thin on this layout: shift-mode hold at FF is 3.9 ps (from
``scan_in[6]`` to a scan input in ``u_warp_mul4``), and the drop on VDD is
12.8 mV against 14.0 mV.
