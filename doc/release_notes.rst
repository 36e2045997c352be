==========================
Olney-PWG release 1.3
==========================

Release 1.3 of Olney-PWG is commit 2f7c3b4. It holds one design, the block
``olney_pwg`` in ASAP7, built four ways from the RTL frozen at commit eb8e5ba
(changed once since for the measurement window, Olney-PWG design review,
fault F6):

* the base revision at 960 MHz, judged at 5 ps hold uncertainty and a 200 ps
  transition limit,
* the timing ECO revision, a timing ECO of the routed base at 10 ps hold
  uncertainty and a 150 ps transition limit,
* the metal ECO revision, the timing ECO revision with the register
  ``CONTROL`` and ``ID`` 0x4F504732, changed in metal only from spare cells
  at the timing ECO's limits: the revision for silicon, and
* the 1,056 MHz grade, with the base's outline, pins, macro placement and
  power grid, judged at 10 ps and 150 ps.

You build and judge all four with ``make signoff``, and their hand-off views
with ``make handoff``. The Olney-PWG integration notes describe the views of
each, and what the metal ECO revision changes for the top.

New in release 1.3
==================

* Spare cells in every layout (Olney-PWG specification, section Spare
  cells): 776 in the base and so in both ECO revisions, 800
  in the grade, placed after global placement with their inputs tied, the
  gates ``dont_touch`` and the flip-flops ``core_clk`` sinks outside the scan
  chains.
* The metal ECO revision (specification and interface, sections Metal ECO
  revision): ``CONTROL`` at 0x0009 with ``HOLD_OUTPUT``, and ``ID``
  0x4F504732. The RTL and bench changes are patches in ``eco/`` that make
  applies to a copy; ``make metal`` derives the gate-level patch, builds it
  from 30 spares (8 of them repeaters) near its loads, routes the 60 touched
  nets with every other wire held, and streams a GDS in which only M1 to M7
  and V1 to V6 differ from the timing ECO's. Its own checks: no cell changed,
  no endpoint that met setup fails, the masks that differ, the patched bench,
  and the equivalence with the patched RTL in two steps, each seen to fail
  on a damaged input (``make metal-faults``).
* Layout fixes found on the way (faults F16, F17, F19, F21, F23 and F25 of
  the Olney-PWG design review): a blockage at the ring's north-east corner, a
  cell-free band under the snapshot row, a flow margin on paths into the
  read data, a fanout bound behind the tree, BUFx4 scan-input port buffers,
  and a patch whose wires stay within their drivers' reach.
* The grade's ``core_clk`` tree is built to 25 ps, 5 ps under the plan's
  bound, and the specification says what each of the two skew figures
  counts.
* ``make signoff`` judges the four levels; CI also applies the metal ECO's
  patches and runs its bench case on the patched and the frozen RTL.

Contents
========

As in release 1.2, and:

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - the spare stage
     - ``flow/spares.tcl``
   * - the metal ECO's RTL and bench patches, stage scripts, patch script and
       checks
     - ``eco/``, ``flow/metal*.mk``, ``flow/metal_*.tcl``,
       ``scripts/metal_*.py``, ``scripts/gds_layer_diff.py``,
       ``tools/metal_bench.mk`` and the equivalence jobs in ``tools/``
   * - the metal ECO's sign-off configuration
     - ``signoff/olney_pwg_metal_eco.toml``

Sign-off
========

All four were judged by run 26 (Run 26: release sign-off of release 1.3).
It began as ``make signoff`` from a clean checkout of commit 7883c50; the base
and the grade were built and judged there. Because that commit's make signoff
ran the base, the timing ECO and the metal ECO one after another (about six
hours), the two ECO revisions' sign-offs then ran by their own make targets
in the same checkout, brought to commit 2f7c3b4, whose Makefile reads the
metal ECO's sources first (a clean checkout's metal sign-off had no design
description). The release is commit 2f7c3b4 with the documents after it.

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off command
     - Project checks
   * - base (960 MHz, 5 ps hold uncertainty, 200 ps transition)
     - SIGNOFF OPEN: 28 checks pass, record among them; the mutant check
       is open with a ``tool:`` row
     - scan shift, four-state and target checks pass (core_clk skew 22.8 ps
       at SS)
   * - timing ECO (960 MHz, 10 ps hold uncertainty, 150 ps transition)
     - SIGNOFF OPEN: 29 checks pass, frozen, goals and record among them; the mutant check is open with the base's ``tool:`` row; nothing to repair, hold +6.7 ps at FF
     - the ECO's own checks pass: no cell added, moved, resized or removed of 102,609, all 123,516 endpoints that met setup in the base still meet it, setup WNS positive in both modes (flow: +13.0 ps func SS), 20 macros and 110,326 supply shapes unchanged
   * - metal ECO (the timing ECO's limits)
     - SIGNOFF OPEN: 29 checks pass, frozen, goals, equiv and rtl (against the patched RTL and its synthesis) and record among them; the mutant check is open with its ``tool:`` row; 60 nets rerouted against 100
     - no cell added, moved, resized or removed; every endpoint that met setup in the timing ECO still meets it; only M1 to M7 and V1 to V6 differ; the netlist equals the patched RTL (two steps); the patched bench passes on the patched RTL
   * - grade (1,056 MHz, 10 ps hold uncertainty, 150 ps transition)
     - SIGNOFF OPEN: 28 checks pass, record among them; the mutant check is
       open with a ``tool:`` row; setup +14.9 ps, hold +12.9 ps
     - scan shift, four-state, target and same-floorplan checks pass
       (core_clk skew 19.2 ps at SS and 24.3 ps at FF against the tree's
       25 ps target, SLVT 0%, hold buffers 4.4%)

Nothing is signed off, because only SIGNOFF PASS is.

Open items
==========

* ``make signoff`` as one command: run 26 needed the two ECO revisions'
  sign-offs run by their own targets (above). The Makefile now runs two
  chains side by side, the base then the timing ECO and the grade then the
  metal ECO; no whole run has used them.
* Mutant check, all four: 25 of 30 caught against a bar of 26. The check's
  own proof does not decide the five survivors at this size. The project's
  own proofs (``make survivor-proofs``, runs 09 and 13) prove all five
  equivalent under the interface's legal inputs; survivor 14's two proofs
  are joined by argument, not by a tool. None of the survivors lies in the
  metal ECO's patched lines.
* The sign-off command's rtl check fails when the machine carries other
  work (fault F24), as in run 23's base and run 25's metal ECO; run 26 ran
  with nothing else and it passed.
* DRC: each run checks 98 of the die's 486 windows. The metal ECO's 57
  changed windows: 52 checked (run 25, all clean), 5 never drawn. The base,
  timing ECO and grade layouts with spares: the default sample only.
* The integration notes' port tables are from release 1.2's layouts; run
  25 built and checked the new views (576 comparisons within 2.1 ps).

Known limits
============

* 77,603 cells after synthesis in the base and 81,059 in the grade, against
  the plan's 52,000 (limit 104,000).
* The outline is the one frozen with the RTL. The base's netlist starts at
  52.4% in it and the grade's at 53.1%.
* The metal ECO revision's ``HOLD_OUTPUT`` is a spare flip-flop outside the
  scan chains, so scan can neither set nor observe it.
* The held value reaches the load gate by four repeaters round the south,
  since no spare cluster stands between the register port and the east band
  (fault F27); the worst path through the patch keeps +39.6 ps (flow).
* The sender of inertial samples must offer a sample without waiting for
  ``imu_ready``.
* The SRAM macros have typical-only timing views and the specification's power
  figures, so paths through them, power and static drop are estimates. DRC and
  LVS take them as black boxes.
* All 32 snapshot phases of the window are served by a bench case outside the
  sign-off's bench list, with one seed.
* The hand-off timing models hold within the range that the integration notes
  state, and no top has read them.

Since release 1.3
=================

The RTL has changed for three functional faults, each with a testbench case
that failed before its mend and passes after. Run 28 built every layout
again from the changed RTL (the README gives its verdicts and figures).

* ``live_att`` read ``GYRO_SCALE`` and ``HALF_DT`` three edges apart, so the
  sample at which a filter commit was taken was integrated with half of each
  set (fault F33). It now takes ``HALF_DT`` at the rate step.
* The time base and the extrapolation counted 960 core cycles a microsecond
  in the 1,056 MHz grade too (fault F34). Both follow the define
  ``OLNEY_CYCLES_PER_US`` (960 in the base and its ECOs, 1,056 in the
  grade).
* A measurement whose target was the checkpoint's own sample, the oldest
  stored one, was dropped when a new sample took that slot during the search
  (fault F35). The search now reads the oldest sample first and answers a
  rewritten slot from the checkpoint.

The specification and interface also give the half-angle's format, the
extrapolation interval's sign, the wait of a sample offered to a full ring,
when ``live_att`` is reloaded and what ``RELOADS`` counts, the sample rate,
and the order of a shadow write and a take in one cycle.

No layout has changed since release 1.3. Run 27 ran ``make signoff`` whole
from a clean checkout of commit b765395 (release 1.3's code) and built the
four final layouts byte for byte again.

* Verdicts of run 27: the base SIGNOFF OPEN (only the mutant row), the
  metal ECO SIGNOFF OPEN (29 passed, its sign-off run by its own target, see
  below), the grade and the timing ECO SIGNOFF FAIL on the sign-off
  command's rtl check alone, on inputs byte for byte those that passed in
  run 26 (fault F24). Every figure equals release 1.3's.
* The metal chain of ``make signoff`` stopped at once in run 27 for want of
  a make rule that names the timing ECO's netlist (fault F32). Commit
  75d4f14 adds it. No whole run has used it yet.
* The integration notes' tables are now generated from the release 1.3
  layouts' views (run 25) and sign-off (run 26) by
  ``scripts/integration_tables.py``. Two findings came with them: the
  clock pins' edges at SS grew to 73.5 ps and 55.2 ps (fault F30), and the
  smallest port hold margin is 2.4 ps, in the metal ECO revision (F31).

Release 1.2
===========

Release 1.2 of Olney-PWG is commit 79254c9. It holds one design, the block
``olney_pwg`` in ASAP7, built three ways from the RTL frozen at commit eb8e5ba
and changed once since for the measurement window (Olney-PWG design review,
fault F6):

* the base revision at 960 MHz, judged at 5 ps hold uncertainty and a 200 ps
  transition limit,
* the ECO revision, a timing ECO of the routed base database at 10 ps hold
  uncertainty and a 150 ps transition limit, and
* the 1,056 MHz grade, with the base's outline, pins, macro placement and
  power grid, judged at 10 ps and 150 ps.

You build and judge all three with ``make signoff``, and their hand-off views
with ``make handoff``. The Olney-PWG integration notes describe the views,
port budgets, clocks, supplies, scan chains and resets of each, and what the
grade changes for the top.

New in release 1.2
------------------

* The 1,056 MHz grade (947 ps), specified in the Olney-PWG specification,
  section 1,056 MHz grade. Synthesis builds it at its own clock with the port
  budgets counted from the registers' clock edge (fault F11), its pins are
  copied from the base's pin stage (fault F12), and it met its clock with LVT
  and RVT cells and no SLVT cell (runs 17 and 20).
* The grade's own checks: scan shift through its nine chains, the four-state
  reset test, the targets, and a check that its outline, pins, macros and
  power grid are the base's, seen to fail on damaged copies (run 20).
* The sign-off configurations triple every time-out of the command, and the
  Makefile pins its job count, because the routed netlist's gate-level window
  runs came within 15 s of the time-out (fault F10, run 16).
* The model check of the hand-off views also runs at the drivers' edges and at
  20 fF, and the hand-off constraints set the clock driver's edge. The models'
  range is stated, and run 15's fall in port margins is traced to the evened
  clock tree and re-chosen port cells (fault F15, run 19).
* The DRC coverage of each final layout is recorded by window (run 18).
* CI also places the grade and runs its early sign-off and floorplan check.

The base's and the ECO's RTL, constraints and layouts did not change: run 21
built the base's final DEF byte for byte as run 14 did, and repeated every
figure of both.

Contents of release 1.2
-----------------------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file
     - ``rtl/``
   * - reference model and protocol models
     - ``model/``, ``model/murphi/``
   * - top-level testbench, unit testbenches, scan-shift and four-state
       benches
     - ``tb/``, ``tests/``
   * - constraints by mode, for the base and the grade
     - ``constraints/``
   * - synthesis, floorplan, grid, scan, placement, clock tree, routing and
       hand-off scripts, and the grade's settings
     - ``flow/``, ``tools/``, ``scripts/``
   * - the ECO's constraint patch, stage script and checks
     - ``eco/``, ``flow/eco.mk``, ``flow/eco.tcl``, ``scripts/eco_*``
   * - sign-off configurations and limits of the base, the ECO and the grade
     - ``signoff/``
   * - specification, interface, review, integration notes
     - ``doc/``
   * - run records
     - ``runs/``

Sign-off of release 1.2
-----------------------

All three were built and judged by run 21, ``make signoff`` from a clean
checkout of commit 79254c9 (Run 21: release sign-off of the base, the ECO and
the grade).

.. list-table::
   :header-rows: 1

   * - Build
     - Sign-off command
     - Project checks
   * - base (960 MHz, 5 ps hold uncertainty, 200 ps transition)
     - SIGNOFF OPEN: 27 checks pass, the mutant check is open with a
       ``tool:`` row
     - scan shift, four-state and target checks pass (core_clk skew 22.9 ps
       at SS)
   * - ECO (960 MHz, 10 ps hold uncertainty, 150 ps transition)
     - SIGNOFF OPEN: 28 checks pass, frozen and goals among them; the
       mutant check is open with the base's ``tool:`` row
     - the ECO's own checks pass: no cell added, moved or resized (the
       base needed no repair), no endpoint that met setup in the base fails,
       setup WNS positive in both modes, grid and macros unchanged
   * - grade (1,056 MHz, 10 ps hold uncertainty, 150 ps transition)
     - SIGNOFF OPEN: 27 checks pass, the mutant check is open with a
       ``tool:`` row; setup +12.7 ps, hold +11.5 ps
     - scan shift, four-state, target and same-floorplan checks pass
       (core_clk skew 29.2 ps at SS, SLVT 0%, hold buffers 4.10%)

Nothing is signed off, because only SIGNOFF PASS is. All three stand with
only the allowed ``tool:`` mutant row open.

Open items of release 1.2
-------------------------

* Mutant check, all three: 25 of 30 caught against a bar of 26, again in
  run 21. The check's own proof does not decide the five survivors at this
  size. The project's own proofs (``make survivor-proofs``, Run 09: proofs of
  the surviving mutants, and Run 13: the readers' proof of survivor 14) prove
  all five equivalent under the interface's legal inputs. Survivor 14's two
  proofs are joined by argument, not by a tool.
* The DRC deck of the sign-off command checks 98 of the die's 486 windows in
  a run. Further seeds have checked 321 windows of the base and of the ECO and
  331 of the grade (run 18), not all.
* The grade's ``core_clk`` tree leaves 0.8 ps of its 30 ps bound in the
  project's check, and the sign-off command's own skew figure, which no limit
  judges, reads 31.1 ps.

Known limits of release 1.2
---------------------------

* 77,677 cells after synthesis in the base and 80,486 in the grade, against
  the plan's 52,000 (limit 104,000).
* The outline is the one frozen with the RTL. The base's netlist starts at
  52.5% in it and the grade's at 53.0%.
* The sender of inertial samples must offer a sample without waiting for
  ``imu_ready``.
* The SRAM macros have typical-only timing views and the specification's power
  figures, so paths through them, power and static drop are estimates. DRC and
  LVS take them as black boxes.
* All 32 snapshot phases of the window are served by a bench case outside the
  sign-off's bench list, with one seed.
* The hand-off timing models hold within the range that the integration notes
  state, and no top has read them.

Earlier releases
================

Release 1.1 was commit b16a5a2 (base and ECO, run 14), and release 1.0 was
commit 816e6d1 (run 10).
