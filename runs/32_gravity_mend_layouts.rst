Run 32: every layout and sign-off of the RTL with the gravity mend
==================================================================

The RTL of commit 27fb39e mends fault F40 (gravity 9.80665 m/s\ :sup:`2` in
``nominal_prop`` and in the reference model). Commit 8c5095b runs synthesis
at high effort (fault F36), and commit aec60f0 changes the metal patch
script (fault F41). This run builds the base, the timing ECO, the metal
ECO and the 1,056 MHz grade from one commit, 0b5a8b4, signs each off, runs
the project's own checks and builds the hand-off views.

First attempt
-------------

The run was first made on an earlier machine, from a clone of commit
8c5095b moved to aec60f0 before the metal stage had run, with a second
clone of aec60f0 that built the same layouts. That machine was replaced
before its sign-offs had all ended and before any record of it was
committed, and its build folders and logs were lost with it. Of that
attempt, this record keeps only what the later commits took from it and
what was not repeated here:

- The metal patch script of commit ac99844 stopped on that attempt's timing
  ECO layout on the OA33x2 select gate with three tied pins, and with tied
  pins counted once the metal stage failed on setup (-57.0 ps at SS) and on
  six pins over the 150 ps slew limit (fault F41). The script of commit
  aec60f0 mends both; the failing scripts were not run again here.
- The grade's sign-off there failed on its rtl row alone: its rtl check
  read the RTL once and passed, so the row was removed (commit 0b5a8b4).
  The base's ended at SIGNOFF OPEN (rtl and mutants open). The timing ECO's
  and the metal ECO's sign-offs had not ended.

Its synthesis (76,844 and 79,988 cells), its trial at medium effort (see
below), its metal patch (56 spares, 10
pins moved, 99 nets rerouted) and its layout picture are the same as this
run's: ``make doc-picture`` here wrote a PNG with the same SHA-256 as the
one drawn there.

How it ran
----------

All times are of 2026-12-29 and 30 (UTC). One clone of commit 0b5a8b4,
with ``build`` a link to an empty folder, beside the lock.

- 23:34: ``make -j2 metal fast-gds NUM_CORES=4``: synthesis, the base to
  routing, the timing ECO and the metal ECO, and the grade to GDS, in 25
  minutes.
- 00:00: ``make signoff-run SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record`` (the
  base) and ``make fast-signoff-run`` with the same settings (the grade).
- 00:05: ``make signoff-eco SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``.
- 00:06: the project's own checks, under ``nice``. A first call given
  ``NUM_CORES=2`` ran the base's floorplan, macro and pin stages again
  (the thread count is among a stage's inputs) and was stopped; the pin
  stage's DEF and database came out with the SHA-256s that the later
  stages had recorded, so no later stage changed. The checks then ran
  again at ``NUM_CORES=4``.
- 00:10: ``make signoff-metal SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``, so
  that all four sign-offs ran side by side (four jobs for the fourth, 19
  jobs in all on 15 cores).
- 00:34: ``make -k handoff check-models-fault NUM_CORES=4`` under ``nice``.

Synthesis at medium effort
--------------------------

At 00:40, in a scratch clone of the same commit with the synthesis
script's effort set back from high to the default (medium), synthesis and
the flow to the scan swap stage, and the project's target script run on
that stage's database. Synthesis counted 78,247 cells (14,468 registers,
area 22,705.3 um2), and its estimate of the layout missed the clock by
120 ps, against 111 ps at high effort with 76,844 cells. The target
script read:

.. code-block:: text

   olney_pwg_start_utilization FAIL 52.6% (cells 12151 um2, macros 11938 um2, core 45827 um2), target 52%

This is fault F36's figure at medium effort, the reason for commit
8c5095b; at high effort the base starts at 52.4% (below). The scratch
clone is not kept.

Layouts
-------

Synthesis counted 76,844 cells for the base and 79,988 for the grade, each
with 14,468 registers. The flow's own timing after the last stage:

.. code-block:: text

   base   timing: 13_finish slow setup WNS 14.3 TNS 0.0 hold WNS 32.1 TNS 0.0 ps
   base   timing: 13_finish fast setup WNS 320.9 TNS 0.0 hold WNS 12.8 TNS 0.0 ps
   grade  timing: 13_finish slow setup WNS 5.1 TNS 0.0 hold WNS 31.6 TNS 0.0 ps
   grade  timing: 13_finish fast setup WNS 177.9 TNS 0.0 hold WNS 10.9 TNS 0.0 ps
   route: global route overflow 0 (fullest bin 85% base, 89% grade)
   route: 0 violations left by the router, 0 in all by its checker (both)
   finish: 4367 hold buffers, 347 um2, 2.5% of 14126 um2 of standard cells (base)
   finish: 7995 hold buffers, 655 um2, 4.4% of 14818 um2 of standard cells (grade)

The timing ECO's stage found no hold end under its 3 ps margin and no pin
over its 140 ps slew target, so it changed no cell (``eco: 0 cells added,
0 resized, 0 moved, 0 removed``; hold WNS +7.8 ps at FF at its 10 ps
uncertainty, setup +14.3 ps at SS).

Metal ECO
---------

The patch script of commit aec60f0 gave read-data bit 1, which stands
113.0 um from bit 0, a read decode of its own, and gated the two select
trees where they start:

.. code-block:: text

   metal patch: 28 repeaters, longest hop 55.2 um; 5 sinks needed a reach beyond the plan's
   metal patch: 56 spares (AND2x2 4, AO22x1 2, AOI21x1 1, BUFx2 13, DFFHQNx1 1, INVx1 10, NAND2x1 4, NOR2x1 4, OAI21x1 1, OR2x2 16), 10 existing pins moved
   metal splice: 99 nets rerouted, 0 vias added
   metal: 0 violations in the routed layout
   metal: slow setup WNS 14.3 ps, hold WNS 27.1 ps
   metal: fast setup WNS 320.9 ps, hold WNS 7.8 ps
   metal: slow 0 pins over the slew limit (and in the other three scenes)

Five sinks were reached at 1.15 to 1.75 times the plan's reach (the last
on the select tree at ``_016399_``). The worst setup path through the patch
has +62.3 ps at SS and the worst hold path +49.7 ps at FF
(``metal.patch_paths.rpt``). ``make metal-checks``:

.. code-block:: text

   eco changes: PASS 0 added (at most 0), 0 moved (at most 0), 0 resized, 0 removed, of 100713 base cells
   eco setup: PASS all 123668 endpoints that met setup in the base still meet it, largest loss 285.7 ps at func slow u_warp_gen.warp_homography[414]$_SDFFE_PP0P_/D
   mask layers: 81 of 486 windows hold a changed shape
   mask layers: PASS, only metal and via layers differ
   metal bench: 0 of 2 runs failed

Both equivalence steps passed (the patched synthesis against the patched
RTL, and the metal netlist against the patched synthesis). ``make
metal-faults`` failed on each damaged input, as it must: a changed base
layer (GATE), a changed gate (the equivalence ended with exit 2, no answer)
and a patch built with five times the reaches (46 pins over the slew limit
over all scenes). The patches of ``eco/`` applied to the changed sources
(with line offsets, no fuzz).

Project checks
--------------

- Base: ``make synth-equivalence`` passed (EQUIVALENT, exit 0), and ``make
  synth-equivalence-fault`` ended with not equivalent (exit 1) against the
  metal ECO's patched RTL, as it must. ``make scan-shift`` (nine chains),
  ``make four-state`` (synthesized and final netlists, 244 checks each, no
  miss) and ``make check-targets`` passed:

  .. code-block:: text

     olney_pwg_start_utilization PASS 52.4% (cells 12061 um2, macros 11938 um2, core 45827 um2), target 52%
     olney_pwg_slvt_share PASS 0.0% of 100693 cells (LVT 20365, RVT 80328, SLVT 0), at most 32%
     olney_pwg_hold_buffer_area PASS 2.45% of cell area (4367 buffers named hold*, 347 um2 of 14129 um2), under 10%
     olney_pwg_clock_skew_func_slow_core_clk PASS 26.6 ps, bound 30 ps
     olney_pwg_clock_skew_func_fast_core_clk PASS 22.6 ps, bound 30 ps

- Grade: ``make fast-synth-equivalence`` passed (exit 0). ``make
  fast-checks``: scan shift, four-state and same-floorplan passed, and the
  target check FAILED on the ``core_clk`` tree's skew in every mode and
  corner (fault F42):

  .. code-block:: text

     olney_pwg_slvt_share PASS 0.0% of 108199 cells (LVT 29345, RVT 78854, SLVT 0), at most 32%
     olney_pwg_hold_buffer_area PASS 4.42% of cell area (7995 buffers named hold*, 655 um2 of 14822 um2), under 10%
     olney_pwg_clock_insertion_func_slow_core_clk REPORT 268.1 ps mean, 258.4 to 289.5 ps over 14454 pins, extracted; the specification sets no limit
     olney_pwg_clock_skew_func_slow_core_clk FAIL 31.1 ps over the tree's bound of 25 ps
     olney_pwg_clock_skew_func_fast_core_clk FAIL 29.4 ps over the tree's bound of 25 ps
     olney_pwg_clock_skew_func_typical_core_clk FAIL 28.5 ps over the tree's bound of 25 ps
     olney_pwg_same_outline PASS die 266.652 x 179.01 um, 2564 rows, as in the base
     olney_pwg_same_power_grid PASS 110326 supply shapes of 2 nets, digest 32bab16848f10564, as in the base

  The shift mode's figures are the functional mode's. The flow measured
  the grade's tree at 22.5 ps at SS after its repair, on estimated wires,
  and 25.6 ps at its last stage; the check, on the routed layout's
  extraction, reads 31.1 ps. Run 31's grade tree read 20.5 ps at SS.

- Timing ECO: ``make eco-checks`` passed (no cell added, moved, resized or
  removed of 100,713; all 123,668 endpoints that met setup in the base still
  meet it; 20 macros and 110,326 supply shapes unchanged).
- ``make check-faults``: 0 of 8 faults passed their check, as they must.

Memory and the order of the sign-offs
-------------------------------------

The metal ECO's sign-off, started as a fourth beside the other three, was
ended by the kernel's out-of-memory killer at 00:29 (its main process held
8.9 GB), and again at 01:36 when it was started a second time with three
jobs: each sign-off's main process holds 6 to 9 GB, and four of them with
their tools do not fit in the machine's 48 GB. At 01:54 the timing ECO's
sign-off was stopped, since its rtl check had already decided its verdict
(below), and the metal ECO's was started a third time in its place
(``make signoff-metal SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``). At 02:59,
after the base's and the grade's had ended, the timing ECO's figures were
taken by ``signoff run signoff/olney_pwg_eco.toml -D build=build/olney_pwg
--only size,placement,routing,power,slack,ir,electrical,frozen,exceptions,sdc,constrained,bench
-j 4 --record`` into a folder of its own.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN olney_pwg (not signed off): 26 passed; open: mutants, rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL olney_pwg_fast (not signed off): 26 passed; failed: rtl; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base's sign-off ended at 02:27 and the grade's at 02:30.
Both rtl checks took the second read of the RTL (8,700 s and 8,845 s) and
reported the same counts as in fault F24:

.. code-block:: text

   rtl   registers: 1224 of 11691 registers' next states differ from the RTL: u_mac_engine.addend_q[0], ...
         note: 2777 registers of the RTL have no partner: u_reg_file.gyro_scale_shadow[52], ...
         note: 2777 registers of the final netlist have no partner: u_live_att.gyro_bias_q[0][0], ...

The base's row in the open items holds its rtl check, so the base is OPEN.
The grade's row had been removed after the first attempt, where the
grade's check read the RTL once and passed, so the grade is FAIL; the row
was added again after this run. Both mutant checks gave 25 of 30 (20 of 20
in control logic) with survivors 7, 12, 14, 22 and 30, as the ``tool:``
rows say.

The timing ECO's rtl check read the RTL once and ended after 6,097 s:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 6097 s
           fail pending/*: nothing fails under the pending row olney_pwg_eco:rtl: remove the row
           note: not a full proof: 728 of 45330 compare points rest on 20000 random cycles

Its verdict could then only be SIGNOFF FAIL. 22 checks had passed (lvs,
equiv, bench, coverage, slack, electrical and power among them) when the
run was stopped at 01:54; mutants, drc, gatesim and ir had not ended. The
row was removed after the run (commit 3cb8433).

Figures
-------

From the reports of the base's and the grade's sign-offs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 31
     - Base, run 32
     - Grade, run 31
     - Grade, run 32
   * - setup slack, func SS
     - +18.7 ps
     - +21.5 ps
     - +14.1 ps
     - +11.8 ps
   * - hold slack, FF
     - +12.6 ps
     - +12.3 ps
     - +12.6 ps
     - +9.95 ps
   * - shift setup, SS
     - +601.5 ps
     - +586.2 ps
     - +430.6 ps
     - +526.2 ps
   * - worst slew, SS
     - 118.6 ps
     - 122.7 ps
     - 125.8 ps
     - 129.6 ps
   * - IR drop, VDD
     - 1.25% (8.74 mV)
     - 1.25% (8.75 mV)
     - 1.36% (9.55 mV)
     - 1.37% (9.56 mV)
   * - cells after synthesis (sign-off's count)
     - 77,039
     - 76,824
     - 81,600
     - 79,968
   * - placed cells
     - 101,670
     - 100,693
     - 107,943
     - 108,199
   * - power at TT (estimate)
     - 96.9 mW
     - 96.7 mW
     - 106.5 mW
     - 106.8 mW

The worst setup paths run from ``u_warp_mul4.g_lane[1].u_lane.a_q[9]`` to
``high_q[35]`` (base) and from ``u_mac_engine.g_lane[1].u_lane.coefficient_q[2]``
to ``low_q[23]`` (grade); the worst hold paths at FF from ``imu_data[74]``
(base) and from ``u_snapshot_store.ss_rdata[132]`` to a scan input (grade).
DRC was 0 on the default sample of 98 windows and LVS passed on both;
coverage 98.7% of lines and 97.8% of branches. The command's clock skew
figure reads 27.0 ps (base) and 25.8 ps (grade). The runs' ``--record``
renewed the base's and the grade's rows of ``runs/signoff.csv``.

Hand-off views
--------------

``make -k handoff check-models-fault`` ended at 00:50 with every step log
clean. Each of the twelve model checks (four revisions, three corners)
passed, every port within 3 ps of the flat block in the hand-off, driven
and loaded conditions; ``make check-models-fault`` failed on each of its
three damaged models, as it must (the arc fault in the hand-off condition,
the edge fault in the driven condition, the load fault in the loaded
condition).

The integration notes' tables of the views were generated from these
views with ``scripts/integration_tables.py --views-build BUILD --views-run
32 --layouts "layouts of commit 0b5a8b4" --release-build BUILD
--release-run 32``, given ``--unsigned`` for each revision without a
sign-off report (``--unsigned`` is new in commit 9b0c841; it failed, as it
must, on a release build whose final DEF differs from the views' and on a
table that needs a missing report). Among the views' figures: the smallest
port hold margin of the 960 MHz revisions is 4.3 ps (timing ECO, inertial
inputs, FF); the grade leaves 0.8 ps of setup at ``imu_ready`` at SS and
1.5 ps of hold at the pose inputs at FF beyond their budgets.

Metal ECO sign-off
------------------

The third start (01:55) ended at about 04:20:

.. code-block:: text

   SIGNOFF OPEN olney_pwg_metal_eco (not signed off): 27 passed; open: mutants, rtl; not applicable: antenna, rebuilt, levels, faults, record

Its rtl check took the second read (8,605 s) and failed as in F24, with
2,778 registers of each side without a partner and 1,663 next states
reported different, under its row. The frozen check passed (no change of
base layers, pins, pin order, outline, clock tree or the grid's layers;
99 nets rerouted). Setup +21.5 ps at SS, hold +7.3 ps at FF (10 ps
uncertainty), shift setup +586.2 ps, worst slew 135.7 ps at SS against
150 ps (the input of a spare BUFx2 that the patch uses as a repeater), IR
drop 1.25% (8.75 mV), power 96.7 mW, DRC 0 on 98 windows, LVS pass,
coverage 98.7% of lines and 97.8% of branches on the patched bench,
mutants 25 of 30 (20 of 20) with the same survivors. The patched RTL
synthesizes to 79,739 cells by the sign-off's count.

Timing ECO figures
------------------

The ``--only`` run of the timing ECO (02:59 to about 03:50) ended with
SIGNOFF PARTIAL, every check it ran passing: setup +21.5 ps at SS, hold
+7.3 ps at FF with the ECO's 10 ps uncertainty, shift setup +586.2 ps,
worst slew 122.7 ps at SS against 150 ps, IR drop 1.25% (8.75 mV), power
96.7 mW, no change under the frozen check. Its ``--record`` renewed the
timing ECO's rows of ``runs/signoff.csv``, and the metal ECO's sign-off
renewed the metal ECO's, so every row of the file is from run 32.

The integration notes' sign-off tables (timing and drop, drop budget) and
the grade's tables were generated from the reports of the base, the grade
and the metal ECO and from this ``--only`` run of the timing ECO.

Open after this run
-------------------

- No level gave SIGNOFF PASS. The base and the metal ECO are OPEN on the
  rtl check (F24) and the mutant bar (``tool:`` rows). The grade FAILED on
  its rtl check, whose row was removed before this run and added again
  after it; no sign-off of the grade has run with the row. The timing ECO's
  whole sign-off was stopped after its rtl check passed under a stale row;
  the row was removed (commit 3cb8433), and no whole sign-off of the timing
  ECO has run without it.
- The grade's clock tree misses its skew target (F42).
- DRC covers 98 of 486 windows a run; the metal ECO's 81 changed windows
  were not checked beyond that sample.
