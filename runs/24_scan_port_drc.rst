Run 24: scan-input port buffers, and DRC of the metal ECO's windows
===================================================================

Scan-input port buffers
-----------------------

Run 23's timing ECO failed sign-off's electrical check at one pin,
``scan_in_delay17343/A``, with 153.0 ps of slew at SS against 150 ps. The pin
is the first of the four delay buffers behind scan input 7's port buffer, a
BUFx2 at the pin that drives the wire to the delay buffers beside the chain's
first flop. The base read 134.7 ps there (limit 200 ps). The timing ECO's
slew repair put one BUFx2 on that wire, since its estimate read 140.3 ps,
above its 139.5 ps target, and its estimate after the repair, 144.5 ps, was
8.5 ps under what sign-off read (fault F23).

The scan inputs' port buffers are now BUFx4 (``flow/repair.tcl``). The base
and its timing ECO were built again with that change in a build folder of
their own (``build/exp_scan``, commit 5e6cdf1's flow with the change, four
threads), and sign-off's electrical check ran alone on that timing ECO:

.. code-block:: text

   eco: base shift_slow slew: 0 pins over 150 ps, 0 over the 140 ps target; over the limit by class:
   eco: 0 cells added, 0 resized, 0 moved, 0 removed
   PASS  electrical   13 of 13 items passed, 784 s
           slew/func/SS 0 pins over; worst u_warp_gen.g_eye[0].g_column[0].entry_q[2][5]$_DFF_P_/SE 0.1213 ns (at most 0.15)

The flow gave setup +13.0 ps and hold +25.8 ps at SS on that base. No other
check has run on the changed layouts, and the change moves every layout
(base, timing ECO, metal ECO and grade), so run 23's figures are those of
the layouts before it.

DRC of the windows that the metal ECO changed
---------------------------------------------

The metal ECO's mask check lists 71 windows of about 10 um that hold a
changed shape (run 22's layout, GDS sha256 39e2ca472ede, the layout that
run 23's metal chain builds from the same inputs). The drc check ran alone
on that GDS with seeds 2 to 7 at three jobs, beside other work; every run
passed with no marker beyond the rules that stock blocks break.
``scripts/drc_windows.py --changed`` reports, for each changed window, the
seeds that checked it, and fails while any was never checked.

.. list-table:: Seeds on the metal ECO's GDS
   :header-rows: 1

   * - Seed
     - Windows
     - New
     - Union of the die
     - Wall time
   * - 2
     - 98
     - 98
     - 98
     - 1,647 s
   * - 3
     - 98
     - 64
     - 162
     - 1,926 s
   * - 4
     - 98
     - 46
     - 208
     - 1,790 s
   * - 5
     - 98
     - 28
     - 236
     - 1,635 s
   * - 6
     - 98
     - 24
     - 260
     - 1,636 s
   * - 7
     - 98
     - 25
     - 285
     - 1,664 s
   * - 8
     - 98
     - 11
     - 296
     - 1,664 s

.. code-block:: text

   drc windows: metal, 296 of 486 windows checked (60.9%) by seeds 2, 3, 4, 5, 6, 7, 8; 190 never checked
   drc windows: FAIL 22 of 71 windows with changed shapes never checked: 12,16 13,10 13,12 13,13 13,15 13,16 14,10 16,9 16,10 17,10 18,10 20,6 20,9 20,10 20,15 21,10 21,14 21,16 22,9 22,14 22,15 22,16

49 of the 71 changed windows have been checked, all clean; 22 have not.
Columns 12 to 14 lie over the snapshot macros' west pair, which the command
draws seldom, as run 18 found for the macro windows. The default sample of
run 23's metal sign-off ran on a GDS of the same layout (the mask comparison
of the two files finds no difference) whose bytes differ, so the script,
which holds every run to one file, does not join it. The base's, the timing
ECO's and the grade's new layouts had only run 23's default sample (98
windows each).
