Run 31: make signoff on the RTL with the mend of fault F38
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
64639e5 (moved to 0b3f5b2 and then ac99844 before the stages that those
commits change had run), beside the lock, with ``build`` a link to an
empty folder. The RTL differs from run 28's by the mend of fault F38
(``pose_in`` reads the three oldest samples first, and the checkpoint's
comparison no longer goes to it), so every layout was built again.
Commit 0b3f5b2 only removes the open item of the starting utilization,
before the base's sign-off began; commit ac99844 changes the metal patch
script (fault F39) before the chain reached the metal ECO's stage.

A second clone of commit ac99844 (``release15b``, its own build folder)
built the same base, timing ECO and metal ECO layouts ahead of the chain,
for the project's own checks and the metal ECO's first patch. Its base
DEF has the same SHA-256 as the chain's (d3e723c2...), so the layouts of
both clones are the same.

How it ran
----------

- 15:59: ``make signoff SIGNOFF_FLAGS=--record`` in the first clone. The
  base and the grade reached GDS in about 20 minutes in all, and their
  sign-offs ran side by side (six jobs each) from about 16:20.
- 16:10: ``make metal`` in the second clone at commit 0b3f5b2 built the
  timing ECO (no cell changed) and stopped in the metal patch script: "no
  repeater chain reaches a sink of _016687_ at (254.286, 107.73)" (fault
  F39). With the script of commit ac99844 the metal stage passed.
- 16:41: a CI dry run (``.ci/run`` in a clean clone of commit ac99844,
  with an empty HOME) beside the sign-offs.
- Then, in the second clone: ``make metal-checks``, ``make
  metal-faults``, ``make gds``, ``make check-faults``, ``make
  check-targets`` and ``make doc-picture``.

Layouts
-------

Synthesis counted 77,059 cells for the base (80,485 in run 28) and 81,620
for the grade (81,246), each with 14,468 registers. The flow's own timing
after the last stage:

.. code-block:: text

   base   timing: 13_finish slow setup WNS 10.5 TNS 0.0 hold WNS 26.6 TNS 0.0 ps
   base   timing: 13_finish fast setup WNS 287.7 TNS 0.0 hold WNS 12.7 TNS 0.0 ps
   grade  timing: 13_finish slow setup WNS 4.8 TNS 0.0 hold WNS 35.2 TNS 0.0 ps
   grade  timing: 13_finish fast setup WNS 195.4 TNS 0.0 hold WNS 13.1 TNS 0.0 ps
   route: 0 violations left by the router, 0 in all by its checker (both)
   finish: 4634 hold buffers, 383 um2, 2.7% of 14257 um2 of standard cells (base)
   finish: 6661 hold buffers, 553 um2, 3.8% of 14713 um2 of standard cells (grade)

The timing ECO's stage found no hold end under its 3 ps margin and no pin
over its 140 ps slew target, so it changed no cell (``eco: 0 cells added,
0 resized, 0 moved, 0 removed``; hold WNS +7.7 ps at FF at its 10 ps
uncertainty).

Metal ECO
---------

With the script of commit ac99844 the patch gated the two select trees at
``_016681_`` (the OR2x2 select's output) and ``net17619`` (the output of
the BUFx6f that is the NAND2x1 select's only load):

.. code-block:: text

   metal patch: 2 select gates gated where their trees start (_016681_, net17619), 4 branches moved to the gated selects, 0 branches below them given back to the ungated trees
   metal patch: 9 repeaters, longest hop 46.5 um; 1 sinks needed a reach beyond the plan's
   metal patch: sink of _016681_ at [255.96, 107.73] reached at 1.32 times the reach
   metal patch: 32 spares (AND2x2 2, AO22x1 2, BUFx2 4, DFFHQNx1 1, INVx1 8, NAND2x1 3, NOR2x1 4, OAI21x1 1, OR2x2 7), 6 existing pins moved
   metal: 0 violations in the routed layout
   metal: slow setup WNS 10.5 ps, hold WNS 21.6 ps
   metal: fast setup WNS 287.7 ps, hold WNS 7.7 ps
   metal: slow 0 pins over the slew limit (and in the other three scenes)

The worst setup path through the patch has +44.6 ps at SS (from the
``HOLD_OUTPUT`` flip-flop to ``warp_homography[90]``), the worst hold path
+43.3 ps at FF. ``make metal-checks``:

.. code-block:: text

   eco changes: PASS 0 added (at most 0), 0 moved (at most 0), 0 resized, 0 removed, of 101690 base cells
   eco setup: PASS all 123668 endpoints that met setup in the base still meet it, largest loss 280.4 ps at func slow u_warp_gen.warp_homography[260]$_SDFFE_PP0P_/D
   mask layers: 51 of 486 windows hold a changed shape
   mask layers: PASS, only metal and via layers differ
   metal bench: 0 of 2 runs failed

Both equivalence steps passed (the patched synthesis against the patched
RTL, and the metal netlist against the patched synthesis).

The endpoint with the largest loss keeps +154.3 ps. ``make metal-faults``
failed on each damaged input, as it must: a changed base layer (GATE), a
changed gate (the equivalence ended with exit 2, no answer) and a patch
built with five times the reaches (14 pins over the slew limit).

Project checks
--------------

- Base (second clone): ``make check-targets`` passes, the starting
  utilization among its targets:

  .. code-block:: text

     olney_pwg_start_utilization PASS 52.4% (cells 12076 um2, macros 11938 um2, core 45827 um2), target 52%
     olney_pwg_slvt_share PASS 0.0% of 101670 cells (LVT 26613, RVT 75057, SLVT 0), at most 32%
     olney_pwg_hold_buffer_area PASS 2.69% of cell area (4634 buffers named hold*, 383 um2 of 14261 um2), under 10%

- ``make check-faults``: 0 of 8 faults passed their check; the new case,
  a listed target that does not miss, fails as it must:

  .. code-block:: text

     olney_pwg_open_items FAIL olney_pwg_slvt_share is listed in the open items but did not miss
     check faults: check-targets failed on listed_pass, as it must

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN olney_pwg (not signed off): 26 passed; open: mutants, rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL olney_pwg_fast (not signed off): 26 passed; failed: rtl; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's sign-off ended after 13,034 s and the grade's after 13,396 s by
their last checks, slower than run 28's (9,936 and 10,318 s), since the
metal ECO's sign-off ran beside them from 17:55 and a CI dry run from
16:41 to 17:32. Both rtl checks took the second read of the RTL (the
grade's at about 18:32, the base's at about 18:57) and reported the same
counts, as in fault F24:

.. code-block:: text

   rtl   registers: 1224 of 11691 registers' next states differ from the RTL: u_mac_engine.addend_q[0], ...
         note: 2777 registers of the RTL have no partner: u_reg_file.gyro_scale_shadow[52], ...
         note: 2777 registers of the final netlist have no partner: u_live_att.gyro_bias_q[0][0], ...
         outputs: 474 of 474 outputs proved equal to the RTL

The base's row in the list of open items holds its rtl check, so the base
is OPEN; the grade had no such row (its check passed in run 28), so the
grade is FAIL. A row for the grade, which the locked list allows, was added
after the run. Both mutant checks gave 25 of 30 (20 of 20 in control logic)
with survivors 7, 12, 14, 22 and 30, as the ``tool:`` rows say.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 28
     - Base, run 31
     - Grade, run 28
     - Grade, run 31
   * - setup slack, func SS
     - +18.1 ps
     - +18.7 ps
     - +13.6 ps
     - +14.1 ps
   * - hold slack, FF
     - +11.9 ps
     - +12.6 ps
     - +12.1 ps
     - +12.6 ps
   * - shift setup, SS
     - +547.4 ps
     - +601.5 ps
     - +508.0 ps
     - +430.6 ps
   * - worst slew, SS
     - 130.6 ps
     - 118.6 ps
     - 126.1 ps
     - 125.8 ps
   * - IR drop, VDD
     - 1.25% (8.72 mV)
     - 1.25% (8.74 mV)
     - 1.37% (9.57 mV)
     - 1.36% (9.55 mV)
   * - cells after synthesis (sign-off's count)
     - 80,465
     - 77,039
     - 81,226
     - 81,600
   * - placed cells
     - 105,470
     - 101,670
     - 109,561
     - 107,943
   * - power at TT (estimate)
     - 97.1 mW
     - 96.9 mW
     - 107.1 mW
     - 106.5 mW

DRC was 0 on the default sample of 98 windows and LVS passed on both;
coverage 98.7% of lines and 97.8% of branches; gate-level runs 24 of 24 on
each. The run's ``--record`` renewed the base's and the grade's rows of
``runs/signoff.csv``. The chain's scan-shift (nine chains), four-state, target and
same-floorplan checks passed on the base and the grade.

Own equivalence stand-in
------------------------

``make synth-equivalence`` proved the base's synthesized netlist of this
run equal to the RTL, and the same target with the grade's settings (``make
fast-synth-equivalence``, a target that the grade's make file gains with this
record; run here with the grade's make variables given by hand) proved the
grade's (both exit 0, EQUIVALENT, at 19:57). ``make synth-equivalence-fault`` on
this run's synthesis ended with not equivalent (exit 1) against the metal
ECO's patched RTL, as it must.

Timing ECO and metal ECO sign-offs
----------------------------------

The chain started the timing ECO's sign-off at about 19:50. The metal
ECO's sign-off ran in the second clone from 17:55 (``make signoff-metal
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``, four jobs rather than six so that
three sign-offs fit beside each other); the chain's own run of it was
stopped as it started, since it would judge the same layout. Both ended
after midnight:

.. code-block:: text

   SIGNOFF FAIL olney_pwg_eco (not signed off): 27 passed; failed: rtl; open: mutants; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN olney_pwg_metal_eco (not signed off): 27 passed; open: mutants, rtl; not applicable: antenna, rebuilt, levels, faults, record

The timing ECO's rtl check read the RTL once and passed every item of its
own (474 of 474 outputs; 13,734 of 14,468 next states proved and 734 points
resting on 64 random runs with no difference), and failed only because the
open items held a row for it: "nothing fails under the pending row
olney_pwg_eco:rtl: remove the row". Its final netlist has the base's cells,
whose check took the second read and failed (fault F24). The row was
removed after the run; no sign-off of the timing ECO has run without it.
The metal ECO's rtl check took the second read and failed as in F24 (2,778
registers of each side without a partner, ``spare_1_dffhqnx1_21`` among
them; 1,663 next states reported different), under its row.

Both frozen checks passed (the timing ECO: no change of ports, logic, clock
tree, pins, outline or the grid's layers; the metal ECO: no change of base
layers, pins, outline, clock tree or the grid's layers), the metal ECO with
62 nets rerouted. Setup +18.7 ps at SS and hold +7.6 ps at FF (10 ps
uncertainty) on both, worst slew 118.6 ps against 150 ps, IR drop 1.25%,
DRC 0 on 98 windows, LVS pass, mutants 25 of 30 with the same survivors.
The metal ECO's patched bench gave 98.7% of lines and 97.8% of branches.
``runs/signoff.csv`` holds both revisions' rows from these runs.

A sign-off of the grade with its new row (``signoff run
signoff/olney_pwg_fast.toml -j 4`` into a folder of its own) started at
about 20:00 beside the two ECO sign-offs and was stopped at 20:52, without a
verdict: with three sign-offs the machine's free memory had fallen to
7 GB (at 20:25) and about five of its cores were busy, and the metal ECO's had passed only 8 checks in
three hours.

Hand-off views
--------------

``make handoff`` in the second clone was stopped at 18:03, when three
sign-offs and the views' builds left 9 GB of memory free; it had not ended.
The integration notes keep release 1.3's tables.
