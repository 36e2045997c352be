# Olney-PWG

Olney-PWG is the head-pose predictor and warp-parameter generator of a headset
display processor. A fixed-point, 15-state error-state Kalman filter tracks
attitude, velocity, position and the two sensor biases from 8 kHz inertial
samples, rewinds and replays the stored samples when a camera pose arrives up to
128 ms late, and a late-latched generator turns the newest attitude into one 3x3
homography per eye for every 32-line display slice, 96 cycles after the slice
strobe. It is one flat block, `olney_pwg`, in ASAP7 at 960 MHz with a 100 MHz
register port, four MAC lanes, about 80,500 cells and 20 SRAM macros. It comes in
three revisions and one speed grade: the base, judged at 5 ps hold uncertainty
and a 200 ps transition limit, a timing ECO of the routed base at 10 ps and
150 ps, a metal ECO of the timing ECO that adds the register `CONTROL` from
spare cells (the revision for silicon), and a 1,056 MHz grade of the same RTL
(built with 1,056 cycles per microsecond for its time base), outline, pins,
macros and power grid, held to 10 ps and 150 ps from the start.

![Floorplan of the routed base layout](doc/layout.png)

The routed base layout of run 28, built from the changed RTL, with spare
cells and BUFx4 scan-input port buffers (`make doc-picture`, drawn by
`flow/final_picture.tcl` from run 28's final DEF): placement density of the
standard cells in 5 um bins, with the wiring and the supply mesh hidden. The macros are labelled by group: the sample ring
in the south-west corner, the snapshot row along the north edge and the
covariance banks in the middle of the centre band. Inputs enter on the west
edge and the homographies leave on the east edge. The band free of cells
under the snapshot row keeps its cut gcells free (fault F17).

## Targets and results

Figures of the base and the grade are from run 28: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 789d903, the RTL with
the mends of faults F33 to F35 (`runs/28_signoff_changed_rtl.rst`). Figures
of the timing ECO and the metal ECO are from run 29 (`make signoff-eco` on
run 28's layouts, and the metal ECO built by the patch script of commit
1b951e6 on run 28's timing ECO, `make metal`, `make metal-checks` and `make
signoff-metal`; `runs/29_metal_eco_select_gates.rst`). The Run column names
the runs, and the run records are in `runs/`. Release 1.3's figures (run 26,
the RTL before those mends) are in `doc/release_notes.rst`. ECO stands for
the timing ECO revision and Metal for the metal ECO revision.

| Target | Specification | Base revision | ECO | Metal | 1,056 MHz grade | Run |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 960 MHz (1,041.6 ps); the grade 1,056 MHz (947 ps); setup at SS with 5% OCV and 30 ps uncertainty | setup slack +18.1 ps (func, SS) | +18.1 ps (func, SS) | +18.1 ps (func, SS) | +13.6 ps (func, SS) | 28, 29 |
| Worst setup path | | `u_mac_engine.g_lane[1].u_lane.coefficient_q[3]` to `low_q[21]` | the base's | the base's | `u_warp_mul4.g_lane[3].u_lane.b_q[5]` to `low_q[28]` | 28, 29 |
| Hold | base 5 ps, ECO, metal ECO and grade 10 ps uncertainty, at SS and FF | +11.9 ps (FF), `u_nominal_prop.u_state.checkpoint_words[1]` to a scan input | +6.9 ps (FF), `u_nominal_prop.u_state.checkpoint_words[1]` to a scan input | +6.9 ps (FF), the same path | +12.1 ps (FF) | 28, 29 |
| cfg_clk and the shift mode | 100 MHz | setup +547.4 ps (shift, SS) | setup +547.4 ps | setup +547.4 ps | setup +508.0 ps | 28, 29 |
| Signal transition | base 200 ps, ECO, metal ECO and grade 150 ps | worst 130.6 ps at SS (a scan enable) | worst 130.6 ps at SS (a scan enable) | worst 130.6 ps at SS (the same pin) | worst 126.1 ps at SS (a scan enable) | 28, 29 |
| ECO changes | timing ECO: at most 3% of instances added, 2% moved; metal ECO: no cell added, moved or resized, at most 100 nets rerouted | | none: the flow's ECO stage found no hold end under its margin and no pin over 140 ps, so it changed no cell | no cell added, moved or resized; 27 spares (6 of them repeaters) take the patch, 11 existing pins moved, 55 nets rerouted | | 28, 29 |
| Spare cells | about 1% of cells, derived in the specification | 800 (28 clusters, 32 read-data trios), 80.8 um2, 0.81% of 99,007 instances at the spare stage | the base's | 27 of the base's 800 used | 800 (28 clusters, 32 trios), 80.8 um2, 0.76% of 105,731 instances | 28, 29 |
| Outline, pins, macros, grid | 1.5:1 at 52% starting utilization; the grade the base's | core 262.3 x 174.7 um, die 266.7 x 179.0 um (47,733 um2), frozen; starting utilization 52.9%, outside the 52% +/- 0.5 of the project's target check (missed, see Status) | the base's (frozen check passes) | the base's (frozen check passes, M8, M9, V7 and V8 too) | same die, pins, macros and supply shapes as the base's (own check PASS; 53.2% at the start) | 28, 29 |
| SLVT share | at most 32% of cells | 0% | the base's cells | the base's cells | 0% | 28, 29 |
| Hold buffers | under 10% of cell area | 2.4% | the base's | the base's | 4.2% (flow) | 28 |
| Static IR drop | 2% per rail; the grade's SRAM figures x 1.1 | 1.25% (8.72 mV) VDD | 1.25% (8.72 mV) VDD | 1.25% (8.72 mV) VDD | 1.37% (9.57 mV) VDD | 28, 29 |
| Clock skew (the tree's bound) | 30 ps at SS; the grade's tree built to 25 ps | 19.2 ps at SS (own check); sign-off's figure 21.8 ps | the base tree, frozen | the base tree, frozen | 15.0 ps at SS, 20.9 ps at FF (own check, held to 25 ps); sign-off's figure 21.9 ps | 28 |
| Throughput | lane-cycles per propagation at most 1,200 | 212 cycles x 4 lanes = 848 | same RTL | same, patched RTL | 848, bench at 947 ps | 28 |
| Late latch | homographies loaded for edge 96 | last step at edge 83, 12 edges of margin (warp unit test) | same RTL | same; with `HOLD_OUTPUT` the load leaves the outputs unchanged (patched bench) | same edges, 90.9 ns | unit test, 25 |
| Measurement window | 128 ms | 1,024 samples (128.0 ms), ages 1,023 and 1,024 served at all 32 snapshot phases (`make window-phases`), and a target on the checkpoint's own sample served with a sample offered around its search (`make window-search`) | same RTL | same | same RTL | CI |
| Cells | about 52,000 planned, at most 104,000 | 80,465 after synthesis, 14,467 registers; 105,470 placed | 105,470 placed, none added | 105,470 placed, none added; the patched RTL synthesizes to 77,005 cells (the reference of the equivalence checks) | 81,226 after synthesis; 109,561 placed | 28, 29 |
| DRC, LVS | no marker beyond stock blocks' | 0 (98 windows), pass | 0 (98 windows), pass | 0 (98 windows), pass | 0 (98 windows), pass | 28, 29 |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.8% of branches | same | 98.7% of lines, 97.8% of branches (patched bench) | same | 28, 29 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 20 of 20 (open, see Status) | 25 of 30, 20 of 20 | 25 of 30, 20 of 20 | 25 of 30, 20 of 20 | 28, 29 |
| Power | | 97.1 mW at TT on the workload (estimate) | 97.1 mW (estimate) | 97.1 mW (estimate) | 107.1 mW (estimate) | 28, 29 |

## Status

Nothing is signed off, because only SIGNOFF PASS is.

The RTL changed after release 1.3 for three functional faults (Olney-PWG
design review, F33 to F35): `live_att` integrates each sample with one
filter set (commit 7c9f416), the 1,056 MHz grade's time base and
extrapolation count 1,056 core cycles a microsecond (commit 2d781e4), and a
measurement on the checkpoint's own sample is served when a new sample takes
that sample's slot during the search (commit ae7819f). Each fault has a
testbench case that failed on the old RTL and passes now: `+test=commit` and
`make bench-lanes` (F33), `+test=held` in the grade's bench and `make
fast-bench` (F34), and `+test=window` and `make window-search` (F35).

Run 28 (`runs/28_signoff_changed_rtl.rst`) is `make signoff` from a clean
checkout of commit 789d903, which rebuilt every layout from the changed RTL;
run 29 (`runs/29_metal_eco_select_gates.rst`) signed off its timing ECO and
built and signed off the metal ECO on it. Verdicts:

- 1,056 MHz grade (run 28): SIGNOFF OPEN, 27 checks passed, only the mutant
  row open. The project's scan-shift, four-state, target and
  same-floorplan checks pass.
- Base revision (run 28): SIGNOFF FAIL, 26 checks passed, failed: rtl, open:
  mutants. The project's scan-shift and four-state checks pass; its target
  check fails on the starting utilization (52.9% against 52% +/- 0.5, fault
  F36). The RTL changes took synthesis from 77,603 to 80,465 cells, and the
  outline stays frozen because the ECOs and the grade keep the base's
  floorplan. The locked list of open items allows no row for it, so it
  stands here.
- Timing ECO revision (run 29): SIGNOFF FAIL, 27 checks passed, failed:
  rtl, open: mutants. The ECO stage changed no cell, and the ECO's own
  checks pass.
- Metal ECO revision (run 29): SIGNOFF FAIL, 27 checks passed, failed: rtl,
  open: mutants. The patch script now gates the two select gates of the
  output registers' load at their outputs (commit 1b951e6, fault F37). Its
  own checks pass: no cell added, moved or resized; no endpoint that met
  setup in the timing ECO fails (largest loss 133.5 ps, +119.7 ps left);
  only M1 to M7 and V1 to V6 differ, in 41 windows; both equivalence steps
  prove the netlist equal to the patched RTL; the patched bench passes 2 of
  2 runs.

Each rtl failure is the one of fault F24: 2,777 registers of each side
without a partner (2,778 in the metal ECO, its new flip-flop among them)
after a second read of the RTL, while the outputs and the equivalence of
the final netlist with the synthesized one pass. In run 28's base and run
29's timing ECO the check took that second read about 100 minutes into its
proof, beside a second sign-off, which fits a time-out at the
configurations' patience of 3 (inferred from the folders' times); the
grade's passing proof took 67 minutes. The configurations now
multiply every time-out by 6 (commit 6e336ae); no sign-off with them has
given a verdict at this commit.

Open:

- `make signoff` with exit 0: not shown (the rtl check, above).
- The base's starting utilization, 52.9% against 52% (above, fault F36).
- The mutant bar of the sign-off command (a `tool:` row for each of the
  four levels: 25 of 30 caught against 26, the five survivors undecided by
  the command at this size; the project's own proofs cover all five; runs
  28 and 29 gave the same draw and survivors on every level).
- DRC coverage: each sign-off run checks 98 of the die's 486 windows of
  about 10 um. The 41 windows that the metal ECO changes on the new layout
  were not checked beyond that sample.
- The integration notes' tables and the hand-off views are of release 1.3's
  layouts (run 25's views); `make handoff` has not been run on runs 28 and
  29's layouts.
- The items under Known limits.

The metal ECO's patches of release 1.3 apply unchanged to the changed
sources. The patch script of commit b765395 (load decode gated once, select
gates copied) builds the metal ECO on release 1.3's layouts (run 27); from
commit 1b951e6 it gates the select gates at their outputs.

CI (`.ci/run`, which calls `make test`) applies the metal ECO's patches and
runs its bench case on the patched and on the frozen RTL (`make ci-metal`).
A dry run of `.ci/run` from a clean clone of commit edb05c5 with an empty
HOME passed in 2,294 s, beside run 28's timing ECO sign-off. The later
commits change documents, the metal patch script and the sign-off
configurations, none of which CI runs; no dry run of them has been made at
this commit.

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the testbench, coverage and mutants, the window-phase and window-search cases, the flow through detailed placement, the equivalence proof of that netlist, the early sign-off on the placed DEF and the floorplan and scan check, and the same placement, early sign-off and floorplan check of the 1,056 MHz grade |
| `make gds` | synthesis, floorplan, placement, clock trees, routing and the GDS of the base revision under `build/olney_pwg/` |
| `make eco` | the timing ECO revision on the routed base under `build/olney_pwg/eco/`, with the patched constraints of `eco/` |
| `make metal` | the metal ECO revision on the routed timing ECO under `build/olney_pwg/metal/`: the patched RTL and bench of `eco/` in a copy, the patch from spare cells, routing of the touched nets alone, the GDS; the stage fails on any pin over the slew limit (`make metal-checks` compares it with the timing ECO and proves its netlist equal to the patched RTL in two steps, `make metal-faults` shows the mask check, the netlist equivalence and the slew limit failing on damaged inputs) |
| `make ci-metal` | the metal ECO's bench case on the patched RTL, and on the frozen RTL where it must fail |
| `make signoff` | rebuilds the base, its timing ECO, the metal ECO and the grade to GDS, runs the sign-off command on each (six jobs each, in two chains side by side: the base and then its timing ECO, the grade and then the metal ECO), and the project's scan-shift, four-state, target, same-floorplan, ECO and metal ECO checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make fast-gds`, `make fast-checks` | the 1,056 MHz grade's layout under `build/olney_pwg_fast/` with the grade's constraints, and the project's checks on it (any stage of the flow runs for the grade as `fast-STAGE`) |
| `make fast-bench` | the sign-off's testbench runs at the grade's clock and time base (1,056 cycles a microsecond); CI runs it |
| `make handoff` | the hand-off views of the base, the timing ECO, the metal ECO and the grade under `build/olney_pwg/handoff/base`, `handoff/eco`, `handoff/metal` and `handoff/fast`: GDS, DEF, netlist, SPEF, abstract LEF, Liberty models at the slow, typical and fast corners, the SDC of each mode at each corner, and the check of each model against the flat block (`make handoff-base` or `make handoff-eco` builds one revision) |
| `make unit` | every unit testbench in `tests/unit/` and the numeric check of the reference model |
| `make window-phases` | the bench case that serves ages 1,023 and 1,024 at all 32 snapshot phases (too long for the sign-off's bench list) |
| `make bench-lanes` | the testbench's commit run with the design's LANES set to 8, which the sign-off's bench never sets (`BENCH_LANES` and `BENCH_LANES_TESTS` choose others); CI runs it |
| `make window-search` | the bench case that offers a sample at eight offsets around the search of a target on the checkpoint, at four and at eight lanes |
| `make survivor-proofs` | the project's own equivalence proofs of the mutant check's survivors |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |
| `make doc-picture` | the floorplan picture above, from the routed base layout |

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis tool, the router, the
simulator and the equivalence checker named in `tools/README.rst`, with OpenROAD,
KLayout, Verilator and Yosys, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` is the only output folder. Hand-off views are generated
by `make handoff` and are not committed.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | the specification: units, memories, number formats, filter schedule, rewind and replay, late latch, clocks and resets, scan, floorplan, spare cells, sizes and margins, the ECO's repair margins, the 1,056 MHz grade and the metal ECO revision |
| `doc/interface.rst` | ports, handshakes, register map, resets and every case where two requests meet |
| `doc/design_review.rst` | the review findings and later faults, with their fixes and the tests that cover them |
| `doc/protocol_models.rst` | the Murphi models of the replay rules and their results |
| `doc/integration.rst` | what the display-processor top needs, for each revision |
| `doc/release_notes.rst` | release 1.3 (and 1.2): contents, verdicts, open items and known limits |
| `runs/runs.rst` | the table of runs, with a record of each |
| `tools/README.rst` | tool versions and which tool runs each step |

## Known limits

- The metal ECO revision's `HOLD_OUTPUT` is a spare flip-flop outside the
  scan chains, so scan can neither set nor observe it (Olney-PWG
  specification, section Scan).
- Synthesis gives 80,465 cells (run 28) against the plan's 52,000, even at the smallest
  LANES (4): the register file's shadow and active sets, the four shared
  multipliers of the generator and the two nominal-state sets are larger than
  planned (`runs/01_first_synthesis.rst`). The specification's cell limit
  (104,000) holds.
- The outline was frozen with the RTL at 52.0% utilization. The RTL changes
  after the freeze (faults F6 and F33 to F35) added about 4,500 cells, so
  this netlist starts at 52.9% in the same outline, outside the 0.5 points
  that the project's target check allows (see Status).
- The sender of inertial samples must raise `imu_valid` without waiting for
  `imu_ready`. Once the ring is full the block makes room for a sample only
  when one is offered (Olney-PWG interface, section Inertial samples).
- The sign-off's bench list serves ages 1,023 and 1,024 at three snapshot
  phases and at four phases of a steady 128 ms lateness. All 32 phases are
  served by `make window-phases` (run 12), which CI runs with one seed,
  outside the sign-off's verdict.
- Survivor 14's proof has two parts, the `warp_mul4` miter and its readers'
  proof (run 13). That the two together cover the unit is argued cycle by
  cycle in run 13, not proved by a tool, and the miter rests on run 09's
  rewrite of the shared products, which is also argued.
- Sign-off's RTL check settles 727 of its 45,273 compare points (the bits of
  `u_live_att.factor_q` among them) by 64 random runs of 20,000 cycles rather
  than by proof. Its equivalence check of the netlists passes.
- The SRAM macros have typical-only timing views and no power model beyond the
  specification's estimates (scaled by 1.1 in the grade), so paths through
  them and the power and IR-drop figures are estimates. They have no layout,
  so DRC and LVS take them as black boxes at their LEF pins.
- The sign-off command's DRC deck checks a sample of the die's 486 windows in
  each run (98 windows); the windows checked are recorded in runs 18, 24 and
  25.
- The timing models hold within the range that the integration notes give
  (loads up to 90 fF, data edges up to 150 ps, the clock edges that the
  hand-off constraints set), checked at 5 and 20 fF and at the drivers'
  edges in every `make handoff` (run 19). No display-processor top has read
  the views.
- The clock pins load your clock driver with the wire to the trees' root
  buffers, which stand near the die's centre: the hand-off constraints give
  73.5 ps (`core_clk`) and 55.2 ps (`cfg_clk`) edges at SS from the
  specification's driver, against 23.9 and 30.9 ps in release 1.2 (fault
  F30). The smallest port hold margin of the views is 2.4 ps in the metal ECO
  revision, at the inertial inputs at the fast corner (F31). Both are within
  every limit and in the integration notes. Both figures are of release 1.3's
  layouts; the views of run 28's layouts were not built.
- The grade's netlist has 81,226 cells, 0.9% more than the base's. Its setup
  slack at SS is +13.6 ps in sign-off (run 28).
