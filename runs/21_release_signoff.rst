Run 21: release sign-off of the base, the ECO and the grade
===========================================================

Commit 79254c9 was cloned into an empty folder beside the lock and built and
judged by ``make signoff SIGNOFF_FLAGS=--record``, as the README gives it,
with a fresh build folder. The Makefile ran the base's chain (layout,
sign-off, scan shift, four-state, targets, ECO stage, ECO sign-off, ECO
checks) and the grade's chain (layout, sign-off, scan shift, four-state,
targets, same floorplan) side by side, each layout on four threads and each
sign-off on six jobs. The run started at 09:53 and ended at 12:56, 10,974 s (3 h 3 min) in all,
with exit status 0. A dry run of CI from another clean
clone ran beside it for its first 19 minutes, and DRC runs of run 18 at four
jobs throughout. The machine's memory in use peaked at 39.7 GB, while both sign-offs and a
DRC run were running.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN olney_pwg (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN olney_pwg_fast (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN olney_pwg_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The mutant check gave 25 of 30 (the bar is 26) and 20 of 20 in control logic
on each, with the same five survivors as runs 09 to 14 and no survivor
decided by the check's own proof. Every other check passed. The record check
is not applicable under ``--record``; the run rewrote the base's and the ECO's
rows of ``runs/signoff.csv`` with values equal to run 14's, and added the
grade's.

Layouts
-------

The base's final DEF (sha256 ``94c6a5b0e35e...``) is byte for byte run 14's,
and the ECO stage again found nothing to repair. The grade's final DEF
(``80b0f777b477...``) is byte for byte layout G2e of run 20.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - 1,056 MHz grade
   * - setup, func SS (ps)
     - +30.2
     - +30.2
     - +12.7
   * - hold, func FF (ps)
     - +13.0
     - +8.0 (10 ps uncertainty)
     - +11.5
   * - setup, shift SS (ps)
     - +571.7
     - +571.7
     - +497.7
   * - worst slew at SS (ps)
     - 144.7
     - 144.7 (limit 150)
     - 118.0
   * - static drop VDD, VSS
     - 8.71 mV (1.24%), 1.16%
     - 8.71 mV (1.24%), 8.12 mV (1.16%)
     - 9.55 mV (1.36%), 8.9 mV (1.27%)
   * - power at TT on the workload (estimate)
     - 96.8 mW
     - 96.8 mW
     - 105.9 mW
   * - cells after synthesis, placed
     - 77,677, 98,739
     - the base's
     - 80,486, 107,881
   * - skew, sign-off's figure, and port-register skew (ps)
     - 23.2, 8.6
     - the base's tree
     - 31.1, 15.2
   * - DRC, LVS, router
     - 0 (98 windows), pass, 0
     - 0 (98 windows), pass, 0
     - 0 (98 windows), pass, 0
   * - coverage, lines and branches
     - 98.6%, 97.8%
     - the base's
     - 98.6%, 97.8%

The project's own checks passed on all three: scan shift through every chain
of the base's and the grade's final netlists, the four-state reset test of
both netlists of each, the targets (base: skew 22.9 ps, hold buffers 2.85%,
start utilization 52.5%; grade: skew 29.2 ps, hold buffers 4.10%, SLVT 0%,
start utilization 53.0% reported in the base's outline), the grade's
same-floorplan check against the base's final DEF of this run, and the ECO's
own checks (no cell added, moved, resized or removed; all 123,516
endpoints that met setup in the base still meet it; setup WNS +25.2 ps func
and +549.0 ps shift on the flow's extraction; 20 macros and 110,326 supply
shapes unchanged).

Timing of the run
-----------------

The two layouts took about 5 minutes side by side. The last check of the
base's sign-off ended 5,148 s after that run started and the grade's 5,106 s,
side by side with six jobs each, and the ECO's 5,291 s after its own start,
so the base's chain bounded the run. Every
gate-level window run ended well inside the tripled time-out of 3,600 s: the
longest took 1,053 s (the base's final netlist, ``test=window``, seed 2).

After the sign-off, ``make handoff`` in the same clone built the views of all
three in 445 s, exit 0. Every model passed the check in all three conditions
at every corner (432 comparisons). The grade's models, constraints and
abstract are byte for byte those of run 20's views.

Not run here: the DRC of the windows outside each run's sample (run 18).
