==========================
Olney-PWG release 1.2
==========================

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
==================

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

Contents
========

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

Sign-off
========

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

Open items
==========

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

Known limits
============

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
