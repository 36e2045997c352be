Run 23: whole sign-off of the layouts with spare cells
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
0c0ecfd, placed beside the lock, with its build folder under ``/var/cache``.
It started at 15:46. The metal patch of that commit broke the slice counter
(fault F22), so the clone took commit 6120aed's patch script, and later
d935848's pending row, by ``git pull`` before its chain reached the metal
ECO. Nothing else that the run reads changed between those commits.
``--record`` was given because spares and the new netlist move every
figure, so the record check printed N/A and ``runs/signoff.csv`` was
rewritten.

The chain ended with exit status 2 after 15,063 s (4 h 11 min). Its own
sign-off of the metal ECO was stopped at its start and run on its own beside
the chain's last checks, from 19:42, into a folder of its own, so that the
two would not run twice over the same layout.

During the run the machine also ran the metal ECO's DRC seeds, its
equivalence jobs, a mutant run and view generation, up to about 19 threads
on 15 cores. A release run has the machine to itself.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open or failing
   * - base
     - SIGNOFF FAIL, 26 passed
     - rtl: 2,777 registers on each side left without a partner and 1,224
       next states differing through them (F24); mutants (``tool:`` row).
       The rtl check alone on the same layout afterwards: PASS, 7 of 7
       items, 1,416 s
   * - timing ECO
     - SIGNOFF FAIL, 27 passed (frozen and goals among them)
     - electrical: one pin over 150 ps at SS, ``scan_in_delay17343/A``,
       153.0 ps (F23); mutants (``tool:`` row). The ECO added one slew
       buffer; its own checks pass; hold at FF +5.7 ps at 10 ps
   * - metal ECO
     - not ended when this record was written (gatesim, drc, mutants, goals still running); lock, size, structure, design, crossings, frozen, lvs, placement, parasitics, slack, corners, equiv, rtl, coverage, grid, power, ir, bench, clocks, exceptions, constrained and sdc passed, electrical failed (35 pins over 150 ps at SS, F25)
     - the project's metal checks in the chain: no cell added, removed,
       resized or moved, no endpoint that met setup in the timing ECO fails
       (largest loss 195.5 ps at a scan input), only M1 to M7 and V1 to V6
       differ, the patched bench passes (2 of 2 runs); the own equivalence
       job ended undecided (INCONCLUSIVE, exit 2), which fails
   * - 1,056 MHz grade
     - SIGNOFF OPEN, 27 passed
     - mutants (``tool:`` row)

.. code-block:: text

   SIGNOFF OPEN olney_pwg_fast (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL olney_pwg (not signed off): 26 passed; failed: rtl; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL olney_pwg_eco (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed, 3295 s
           fail slew/func/SS: 1 pins over; worst scan_in_delay17343/A 0.153 ns (at most 0.15)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - 1,056 MHz grade
   * - setup, func SS
     - +15.3 ps, ``u_mac_engine.g_lane[0].u_lane.coefficient_q[16]`` to
       ``high_q[41]``
     - +15.7 ps, lane 1 ``coefficient_q[9]`` to ``low_q[37]``
   * - hold, FF
     - +10.7 ps, ``pose_data[241]`` to ``u_pose_in.data_port[241]``
     - +11.6 ps
   * - shift setup SS
     - +573.6 ps
     - +493.7 ps
   * - worst slew at SS
     - 134.7 ps (limit 200)
     - 143.8 ps (limit 150)
   * - static drop, VDD
     - 8.75 mV (1.25%)
     - 9.55 mV (1.36%)
   * - power at TT (estimate)
     - 96.7 mW
     - 106.7 mW
   * - cells after synthesis, placed
     - 77,603, 102,677
     - 81,059, 108,328
   * - ``core_clk`` skew, own check at SS / sign-off's figure
     - 22.8 ps / 23.9 ps
     - 18.0 ps (tree target 25 ps, bound 30 ps) / 21.8 ps
   * - SLVT, hold buffers
     - 0%, 2.65%
     - 0%, 3.63%
   * - DRC, LVS
     - 0 (default sample of 98 windows), pass
     - 0 (default sample), pass

The project's checks passed on both: scan shift, four-state, targets, and
for the grade the same floorplan as the base's. The grade's target check
now holds its tree to the 25 ps target.
