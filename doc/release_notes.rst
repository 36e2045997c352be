==========================
Olney-PWG release 1.1
==========================

Release 1.1 of Olney-PWG is commit b16a5a2. It holds one design, the block
``olney_pwg`` in ASAP7, in two revisions that share the RTL frozen at commit
eb8e5ba and changed once since for the measurement window (Olney-PWG design
review, fault F6):

* the base revision, judged at 5 ps hold uncertainty and a 200 ps
  transition limit, and
* the ECO revision, a timing ECO of the routed base database at 10 ps hold
  uncertainty and a 150 ps transition limit.

You build both with ``make signoff`` and the hand-off views of both with
``make handoff``. The Olney-PWG integration notes describe the views, port
budgets, clocks, supplies, scan chains and resets of each revision.

Changes since release 1.0
=========================

* Every layout stage estimates wires from the platform's extraction rules
  (fault F9). The core_clk tree now meets its 30 ps bound once extracted
  (22.9 ps at SS, was 37.1 ps), setup slack rose from +23.3 ps to +30.2 ps,
  base hold at FF from +6.6 ps to +13.0 ps, and hold buffers fell from 3.9%
  to 2.85% of cell area. The RTL, the constraints, the outline and the grid
  did not change, but every layout and hand-off view did.
* On the new base the ECO stage finds nothing to repair, so the ECO revision
  is the base layout judged under the ECO's limits (no cell added, moved or
  resized).
* The bench case ``window_phases`` (``make window-phases``, in CI) serves
  targets 1,023 and 1,024 samples old at all 32 snapshot phases.
* Survivor 14 of the mutant check is proved equivalent with a proof of its
  readers, so the project's own proofs cover all five survivors.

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
   * - constraints by mode
     - ``constraints/``
   * - synthesis, floorplan, grid, scan, placement, clock tree, routing and
       hand-off scripts
     - ``flow/``, ``tools/``, ``scripts/``
   * - the ECO's constraint patch, stage script and checks
     - ``eco/``, ``flow/eco.mk``, ``flow/eco.tcl``, ``scripts/eco_*``
   * - sign-off configurations and limits of both revisions
     - ``signoff/``
   * - specification, interface, review, integration notes
     - ``doc/``
   * - run records
     - ``runs/``

Sign-off
========

Both revisions were built and judged by run 14, ``make signoff`` from a clean
checkout of commit b16a5a2 (Run 14: release sign-off of both revisions).

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off command
     - Project checks
   * - base (5 ps hold uncertainty, 200 ps transition)
     - SIGNOFF OPEN: 27 checks pass, the mutant check is open with a
       ``tool:`` row
     - scan shift, four-state and target checks pass (core_clk skew 22.9 ps
       at SS)
   * - ECO (10 ps hold uncertainty, 150 ps transition)
     - SIGNOFF OPEN: 28 checks pass, frozen and goals among them; the
       mutant check is open with the base's ``tool:`` row
     - the ECO's own checks pass: no cell added, moved or resized (the
       base needed no repair), no endpoint that met setup in the base fails,
       setup WNS positive in both modes, grid and macros unchanged

Neither revision is signed off, because only SIGNOFF PASS is. Both stand
with only the allowed ``tool:`` mutant row open. Commits after b16a5a2 change
documents, run records, the pending list's rows and the survivor proofs, not
the design, the testbench, the flow or the constraints.

Open items
==========

* Mutant check, both revisions: 25 of 30 caught against a bar of 26. The
  check's own proof does not decide the five survivors at this size, also on
  the command's version 1.6d. The project's own proofs (``make
  survivor-proofs``, Run 09: proofs of the surviving mutants, and Run 13: the
  readers' proof of survivor 14) prove all five equivalent under the
  interface's legal inputs. Survivor 14's two proofs are joined by argument,
  not by a tool.
* The DRC deck of the sign-off command ran on a sample of 98 of the die's 486
  windows.

Known limits
============

* 77,677 cells after synthesis against the plan's 52,000 (limit 104,000).
* The outline is the one frozen with the RTL; this netlist starts at 52.5%.
* The sender of inertial samples must offer a sample without waiting for
  ``imu_ready``.
* The SRAM macros have typical-only timing views and the specification's power
  figures, so paths through them, power and static drop are estimates. DRC and
  LVS take them as black boxes.
* All 32 snapshot phases of the window are served by a bench case outside the
  sign-off's bench list, with one seed.
* The hand-off timing models were compared with the flat block at 5 fF loads
  and ideal input edges only.
