Run 26: release sign-off of release 1.3
=======================================

The release run of the four levels on the fixed layouts (BUFx4 scan-input
port buffers, run 24; the metal patch within its drivers' reach, run 25),
without ``--record``, so that the record check compares each level's main
figures with ``runs/signoff.csv`` (run 23's base and grade rows, the timing
ECO's rows renewed in run 25, the metal ECO's rows from run 25's recording
run).

How it ran
----------

- 00:28: ``make signoff`` from a clean clone of commit 7883c50, placed beside
  the lock so that the lock check compares, with ``build`` a link to an
  empty folder and nothing else running on the machine. It built the base
  and the grade to GDS and started their sign-offs side by side (six jobs
  each).
- The chains of that commit's ``make signoff`` judge the base, the timing
  ECO and the metal ECO one after another, beside the grade (a
  ``.NOTPARALLEL`` line meant to keep two whole sign-offs at a time). With
  each sign-off taking about two hours, the whole would have taken about six,
  more than this session had left. When the grade's chain had ended and the
  base's sign-off was in its last check, the top make was stopped (its
  child, the base's sign-off, ran on to its end), and the rest ran by the
  same make targets in the same clone: ``make -k metal-synth signoff-metal
  metal-checks`` at once, ``make -k scan-shift four-state check-targets``,
  and ``make -k signoff-eco eco-checks`` when the base's sign-off ended.
- The first metal sign-off stopped at once with an error in every check: no
  file ``build/olney_pwg/metal/design.json``. The Makefile read the metal
  stage's rules before the file that names the patched copy's design
  description, so ``signoff-metal`` named no such prerequisite and a clean
  checkout never built it (the working folder had it from earlier runs).
  Commit 2f7c3b4 reads the two files the other way round. The clone was
  brought to that commit (``git pull``; from 7883c50 it changes the
  Makefile's include order and sign-off chains, ``flow/eco.mk``'s
  ``.NOTPARALLEL`` line and documents, none of them an input of the base's
  or the grade's sign-off), the file was deleted, and ``make -k
  signoff-metal metal-checks`` built it and ran the sign-off again.
- The Makefile now runs two chains side by side: the base and then its
  timing ECO, the grade and then the metal ECO (commit d4ce23b). No whole
  ``make signoff`` has run with them.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN olney_pwg_fast (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN olney_pwg (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN olney_pwg_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN olney_pwg_metal_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults

The record check passed for the base and the grade (every recorded figure
within 2%, a slack within 2% of the period). The rtl check passed on all
four levels with nothing but the sign-offs on the machine (fault F24
did not show).

The record check passed for the timing ECO (20 items, ``added_percent``
0 as recorded) and the metal ECO (18 items). The metal ECO's frozen check
held the base layers, pins, pin order, outline, clock tree and M8, M9, V7,
V8; its goals passed (60 nets rerouted against 100, setup slack +22.2 ps);
its equiv and rtl checks passed against the patched RTL's synthesis and the
patched RTL. Every level's mutant check caught 25 of 30 (20 of 20 in control
logic), open under its ``tool:`` row, with the same five survivors.

All four final DEFs are byte for byte those of the working build of run 25
(md5 of each compared), so run 25's DRC seeds, hand-off views and own checks
on the working build were made on these layouts; its GDS files were streamed
separately.

Project checks
--------------

- Base: scan shift through nine chains, four-state reset test (synthesis and
  final netlists), targets (SLVT 0% of 102,589 cells, core_clk skew 22.8 ps
  at SS, 21.0 ps at FF against 30 ps, starting utilization 52.4%): pass.
- Grade: scan shift, four-state, targets (SLVT 0% of 109,492 cells, skew
  19.2 ps at SS and 24.3 ps at FF against the tree's 25 ps target, 53.1% at
  the start in the base's outline) and the same-floorplan check: pass.
- Timing ECO: the ECO's own checks pass: no cell added, moved, resized or removed of 102,609, all 123,516 endpoints that met setup in the base still meet it, setup WNS positive in both modes (flow: +13.0 ps func SS), 20 macros and 110,326 supply shapes unchanged
- Metal ECO: no cell added, moved, resized or removed of 102,609; all 123,516 endpoints that met setup in the timing ECO still meet it (largest loss 328.6 ps in shift mode at SS, on a path with over 9 ns); only M1 to M7 and V1 to V6 differ from the timing ECO's GDS, in 57 windows;
  the netlist equals the patched RTL in two steps (both equivalence jobs passed,
  in the first metal chain, before the include fix; their inputs did not
  change with it); the patched bench passes 2 of 2 runs

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Timing ECO
     - Metal ECO
     - Grade
   * - Setup, func, SS
     - +22.2 ps
     - +22.2 ps (func, SS)
     - +22.2 ps (func, SS); worst path through the patch +39.6 ps (flow, run 25)
     - +14.9 ps
   * - Hold, FF
     - +11.7 ps
     - +6.7 ps (FF, 10 ps uncertainty), the same path
     - +6.7 ps (FF, 10 ps uncertainty)
     - +12.9 ps
   * - Setup, shift, SS
     - +602.5 ps
     - setup +602.5 ps
     - setup +602.5 ps
     - +491.0 ps
   * - Worst slew at SS
     - 121.3 ps
     - worst 121.3 ps at SS, the same pin
     - worst 121.3 ps at SS, the same pin; worst patch pin 121.9 ps in the flow (run 25)
     - 125.7 ps
   * - IR drop, VDD
     - 1.25% (8.76 mV)
     - 1.25% (8.76 mV) VDD
     - 1.25% (8.76 mV) VDD
     - 1.36% (9.54 mV)
   * - Power (estimate)
     - 96.7 mW
     - 96.7 mW (estimate)
     - 96.7 mW (estimate)
     - 106.7 mW
   * - Cells after synthesis
     - 77,603
     - 77,603
     - 76,803 (patched RTL)
     - 81,059
   * - Placed cells
     - 102,589
     - 102,589
     - 102,589
     - 109,492
   * - Coverage, lines and branches
     - 98.6%, 97.8%
     - 98.6%, 97.8%
     - 98.7% of lines, 97.8% of branches (patched RTL and bench)
     - 98.6%, 97.8%
   * - Mutants
     - 25 of 30, 20 of 20 control
     - same
     - same
     - same

Wall time: the base's and the grade's sign-offs 2 h 10 min (7,825 s) and 1 h 54 min (6,846 s)
side by side from 00:34; the timing ECO's and the metal ECO's side by side from 02:47 and 02:49, 1 h 56 min (6,952 s) and 2 h 11 min (7,851 s). The project's own checks took minutes each.

CI
--

A dry run of ``.ci/run`` from a clean clone of commit d82080b (the release
documents, the shared equivalence steps and the Makefile fixes) with an empty
HOME passed in 1,138 s (18 min 58 s wall), after the four sign-offs had
ended.
