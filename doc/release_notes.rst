==========================
Olney-PWG release 1.0
==========================

Release 1.0 of Olney-PWG is commit 816e6d1. It holds one design, the block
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

Both revisions were built and judged by run 10, ``make signoff`` from a clean
checkout of commit 816e6d1 (Run 10: release sign-off of both revisions).

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off command
     - Project checks
   * - base (5 ps hold uncertainty, 200 ps transition)
     - SIGNOFF OPEN: 26 checks pass, the mutant check is open with a
       ``tool:`` row
     - scan shift and four-state pass; the target check misses the core_clk
       skew (37.1 ps at SS against the tree's 30 ps bound)
   * - ECO (10 ps hold uncertainty, 150 ps transition)
     - SIGNOFF OPEN: 27 checks pass, frozen among them; the mutant check is open with the base's ``tool:`` row
     - the ECO's own checks pass: 1 cell added, none moved, no endpoint that met setup in the base fails, setup WNS positive in both modes, grid and macros unchanged

Neither revision is signed off, because only SIGNOFF PASS is. The ECO
revision stands with only the allowed ``tool:`` mutant row open. The base
revision has that row and one miss of the project's target check. Commits
after 816e6d1 change documents, run records, the pending list's rows and the
survivor proofs, not the design, the flow or the constraints.

Open items
==========

* Mutant check, both revisions: 25 of 30 caught against a bar of 26. The
  check's own proof does not decide the five survivors at this size. The
  project's own proofs (``make survivor-proofs``, Run 09: proofs of the
  surviving mutants) prove survivors 7, 12, 22 and 30 equivalent under the
  interface's legal inputs. Survivor 14 is proved only for ``warp_mul4`` under
  an assumption on its readers' timing, whose own proof is not written. The
  same run notes that ``warp_gen`` steps through its rotation and homography
  products without waiting for ``gen_mul_grant``, so that readers' proof must
  also show that ``live_att`` never issues during those steps.
* Clock skew target: 37.1 ps of core_clk skew at SS against the tree's bound
  of 30 ps (the project's target check). Sign-off's clock check passes.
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
* The testbench checks served ages 1,023 and 1,024 at seven phases, not all
  32.
* The hand-off timing models were compared with the flat block at 5 fF loads
  and ideal input edges only.
