# Olney-PWG

Olney-PWG is the head-pose predictor and warp-parameter generator of a headset
display processor. A fixed-point, 15-state error-state Kalman filter tracks
attitude, velocity, position and the two sensor biases from 8 kHz inertial
samples, rewinds and replays the stored samples when a camera pose arrives up to
128 ms late, and a late-latched generator turns the newest attitude into one 3x3
homography per eye for every 32-line display slice, 96 cycles after the slice
strobe. It is one flat block, `olney_pwg`, in ASAP7 at 960 MHz with a 100 MHz
register port, four MAC lanes, about 77,600 cells and 20 SRAM macros. It comes in
three revisions and one speed grade: the base, judged at 5 ps hold uncertainty
and a 200 ps transition limit, a timing ECO of the routed base at 10 ps and
150 ps, a metal ECO of the timing ECO that adds the register `CONTROL` from
spare cells (the revision for silicon), and a 1,056 MHz grade of the same RTL
(built with 1,056 cycles per microsecond for its time base), outline, pins,
macros and power grid, held to 10 ps and 150 ps from the start.

![Floorplan of the routed base layout](doc/layout.png)

The routed base layout of release 1.3, with spare cells and BUFx4 scan-input
port buffers (`make doc-picture`, drawn by `flow/final_picture.tcl` from the
working build, whose final DEFs of all four levels are byte for byte those of
run 26): placement density of the standard cells in 5 um bins, with the wiring
and the supply mesh hidden. The macros are labelled by group: the sample ring
in the south-west corner, the snapshot row along the north edge and the
covariance banks in the middle of the centre band. Inputs enter on the west
edge and the homographies leave on the east edge. The band free of cells
under the snapshot row keeps its cut gcells free (fault F17).

## Targets and results

Figures are from run 26, the release sign-off of release 1.3's RTL (the RTL has changed since, see Status): `make signoff` from a clean
checkout of commit 7883c50, whose base and grade chains ran as committed; the
timing ECO's and the metal ECO's sign-offs then ran by their own make targets
in the same checkout, brought to commit 2f7c3b4 (`runs/26_release_signoff.rst`
says why and what differs). The Run column names any other run. The run
records are in `runs/`. Run 27, one whole `make signoff` from a clean
checkout of commit b765395 (release 1.3's code), gave every figure of the
table again, on final layouts byte for byte those of run 26.

| Target | Specification | Base revision | Timing ECO revision | Metal ECO revision | 1,056 MHz grade | Run |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 960 MHz (1,041.6 ps); the grade 1,056 MHz (947 ps); setup at SS with 5% OCV and 30 ps uncertainty | setup slack +22.2 ps (func, SS) | +22.2 ps (func, SS) | +22.2 ps (func, SS); worst path through the patch +39.6 ps (flow, run 25) | +14.9 ps (func, SS) | 26 |
| Worst setup path | | `u_warp_mul4.g_lane[0].u_lane.a_q[10]` to `low_q[33]` | the same path | the same path | `u_imu_in.limit_stage[10]` to `smp_core_time[31]` | 26 |
| Hold | base 5 ps, ECO, metal ECO and grade 10 ps uncertainty, at SS and FF | +11.7 ps (FF), `u_warp_mul4.g_lane[1].u_lane.b_q[3]` to a scan input | +6.7 ps (FF, 10 ps uncertainty), the same path | +6.7 ps (FF, 10 ps uncertainty) | +12.9 ps (FF) | 26 |
| cfg_clk and the shift mode | 100 MHz | setup +602.5 ps (shift, SS) | setup +602.5 ps | setup +602.5 ps | setup +491.0 ps | 26 |
| Signal transition | base 200 ps, ECO, metal ECO and grade 150 ps | worst 121.3 ps at SS (a scan enable) | worst 121.3 ps at SS, the same pin | worst 121.3 ps at SS, the same pin; worst patch pin 121.9 ps in the flow (run 25) | worst 125.7 ps at SS | 26 |
| ECO changes | timing ECO: at most 3% of instances added, 2% moved; metal ECO: no cell added, moved or resized, at most 100 nets rerouted | | none: the base needed no repair (0 cells added, moved, resized or removed) | no cell added, moved, resized or removed; 30 spares used (8 as repeaters); 60 nets rerouted against 100; only M1 to M7 and V1 to V6 differ from the timing ECO's GDS | | 26, 25 |
| Spare cells | about 1% of cells, derived in the specification | 776 (27 clusters, 32 read-data trios), 78.3 um2, 0.76% of 102,589 placed cells, 0.23% of standard-cell leakage at TT (run 23) | the base's | the base's, 30 of them used | 800 (28 clusters, 32 trios), 80.8 um2, 0.73% of 109,492 cells | 26, 23 |
| Outline, pins, macros, grid | 1.5:1 at 52% starting utilization; the grade the base's | core 262.3 x 174.7 um, die 266.7 x 179.0 um (47,733 um2), starting utilization 52.4% | same (frozen check) | same (frozen check: base layers, pins, pin order, outline, clock tree, M8, M9, V7, V8) | same die, pins, macros and supply shapes as the base's (own check); 53.1% at the start | 26 |
| SLVT share | at most 32% of cells | 0% | 0% | 0% | 0% | 26 |
| Hold buffers | under 10% of cell area | 2.4% | the base's | the base's | 4.4% | 26 |
| Static IR drop | 2% per rail; the grade's SRAM figures x 1.1 | 1.25% (8.76 mV) VDD | 1.25% (8.76 mV) VDD | 1.25% (8.76 mV) VDD | 1.36% (9.54 mV) VDD | 26 |
| Clock skew (the tree's bound) | 30 ps at SS; the grade's tree built to 25 ps | 22.8 ps at SS (own check); sign-off's figure 22.8 ps | the base tree, frozen | the base tree, frozen | 19.2 ps at SS, 24.3 ps at FF (own check, held to 25 ps); sign-off's figure 25.0 ps | 26 |
| Throughput | lane-cycles per propagation at most 1,200 | 212 cycles x 4 lanes = 848 | same RTL | same, patched RTL | 848, bench at 947 ps | 26 |
| Late latch | homographies loaded for edge 96 | last step at edge 83, 12 edges of margin (warp unit test) | same RTL | same; with `HOLD_OUTPUT` the load leaves the outputs unchanged (patched bench) | same edges, 90.9 ns | unit test, 25 |
| Measurement window | 128 ms | 1,024 samples (128.0 ms), ages 1,023 and 1,024 served at all 32 snapshot phases | same RTL | same | same RTL | 12 |
| Cells | about 52,000 planned, at most 104,000 | 77,603 after synthesis, 14,449 registers; 102,589 placed | 102,589 placed, none added | 102,589 placed; the patched RTL synthesizes to 76,803 | 81,059 after synthesis; 109,492 placed | 26 |
| DRC, LVS | no marker beyond stock blocks' | 0 (98 windows), pass | 0 (98 windows), pass | 0 (98 windows), pass; 52 of the 57 windows with a changed shape checked (run 25), 5 never | 0 (98 windows), pass | 26, 25 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.8% of branches | same | 98.7% of lines, 97.8% of branches (patched RTL and bench) | same | 26 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 20 of 20 (open, see Status) | same | same | same | 26, 09, 13 |
| Power | | 96.7 mW at TT on the workload (estimate) | 96.7 mW (estimate) | 96.7 mW (estimate) | 106.7 mW (estimate) | 26 |

## Status

The RTL has changed since release 1.3 for three functional faults (Olney-PWG
design review, F33 to F35): `live_att` integrates each sample with one
filter set (commit 7c9f416), the 1,056 MHz grade's time base and
extrapolation count 1,056 core cycles a microsecond (commit 2d781e4), and a
measurement on the checkpoint's own sample is served when a new sample takes
that sample's slot during the search (commit ae7819f). Each fault has a
testbench case that failed on the old RTL and passes now: `+test=commit` and
`make bench-lanes` (F33), `+test=held` in the grade's bench, `make
fast-bench` (F34), and `+test=window` and `make window-search` (F35). No
layout of the changed RTL has been built or signed off yet. The table above,
and the verdicts below, are of release 1.3's RTL and layouts.

Nothing is signed off, because only SIGNOFF PASS is. Release 1.3 is run 26
(`doc/release_notes.rst`): every layout carries spare cells, and the metal
ECO revision (Olney-PWG specification, sections Spare cells and Metal ECO
revision: the timing ECO revision with the register `CONTROL` at 0x0009 and
`ID` 0x4F504732, built in metal only from 30 spares) is judged with the
others. Run 26 gave:

- Base revision: SIGNOFF OPEN, 28 checks passed (the record check among
  them), only the mutant check open with its `tool:` row. The project's
  scan-shift, four-state and target checks pass.
- Timing ECO revision: SIGNOFF OPEN, 29 checks passed (frozen, goals and record among them), only the mutant row open. The ECO stage found nothing to repair on this base (no cell added, moved, resized or removed); hold at FF is +6.7 ps at the 10 ps uncertainty and the worst slew 121.3 ps against 150 ps.
- Metal ECO revision: SIGNOFF OPEN, 29 checks passed (frozen, goals, equiv and rtl against the patched RTL, record among them), only the mutant row open. Frozen: base layers, pins, pin order, outline, clock tree and M8, M9, V7, V8 unchanged. Its own checks pass: no cell changed, no endpoint that met setup in the timing ECO fails, only metal and via masks differ, the netlist equal to the patched RTL in two steps, the patched bench on the patched RTL.
- 1,056 MHz grade: SIGNOFF OPEN, 28 checks passed (record among them), only
  the mutant row open; the project's scan-shift, four-state, target and
  same-floorplan checks pass.

Fixed in this release's last steps (runs 24 to 26): the scan inputs' BUFx4
port buffers (fault F23), the metal patch's wires within their drivers'
reach and the metal stage failing on any pin over the slew limit (F25), the
metal ECO's own equivalence in two steps (F26), the order in which make reads
the metal ECO's files (a clean checkout's metal sign-off lacked its design
description), and make signoff's chains (run 26).

Run 27 (`runs/27_whole_signoff.rst`) was the first whole `make signoff`
from a clean checkout with the two chains. It ended with exit 2 after
4 h 12 min: the base SIGNOFF OPEN (only the mutant row), the grade and the
timing ECO SIGNOFF FAIL on the command's rtl check alone (fault F24, on
inputs byte for byte those that passed in run 26), and the metal chain
stopped on a missing make rule for the timing ECO's netlist (fault F32,
fixed in commit 75d4f14). The metal ECO's sign-off then ran by its own
target in the same checkout: SIGNOFF OPEN, 29 checks passed, only the
mutant row open, and its own checks passed. Every figure equals run 26's.

Open:

- `make signoff` as one command with exit 0: not shown. Run 26 ran the
  four sign-offs partly by their own targets, and run 27 ran it whole but
  met F32 (now fixed) and F24. The sign-off command's rtl check gives a
  different verdict on identical inputs (fault F24): it passed for the base
  and failed for the timing ECO on the same netlist in run 27, and failed
  for the grade on the netlist that passed in run 26. A pending row cannot
  hold a check that passes in some runs, since the command fails a row under
  which nothing fails. Until the command's check is steady, a whole run
  passes only where no rtl check takes the failing path. The failing runs
  (run 23's base, run 25's metal ECO, run 27's grade and timing ECO) leave
  2,777 or 2,778 registers of each side without a partner after a second
  read of the RTL that the passing ones do not make. What triggers it was
  not found.
- The mutant bar of the sign-off command (a `tool:` row for each of the
  four levels: 25 of 30 caught against 26, the five survivors undecided by
  the command at this size; the project's own proofs cover all five).
- DRC coverage: each sign-off run checks 98 of the die's 486 windows of
  about 10 um. The metal ECO changes shapes in 57 windows; 52 of them have
  been checked (the default sample and seeds 2, 3, 4, 5, 8 and 9 on its GDS,
  run 25), all clean, and 5 never (windows 21,14 21,16 22,9 22,15 22,16).
  Base, timing ECO and grade: the default sample of run 26 only (98 windows
  each); run 18's coverage was of the layouts without spares.
- The items under Known limits.

CI (`.ci/run`, which calls `make test`) applies the metal ECO's patches and
runs its bench case on the patched and on the frozen RTL (`make ci-metal`).
A dry run of `.ci/run` from a clean clone of commit 373e5ac with an empty
HOME passed in 1,234 s, after run 27's sign-offs had ended; the commits
after it change documents only.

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
- Synthesis gives 77,603 cells against the plan's 52,000, even at the smallest
  LANES (4): the register file's shadow and active sets, the four shared
  multipliers of the generator and the two nominal-state sets are larger than
  planned (`runs/01_first_synthesis.rst`). The specification's cell limit
  (104,000) holds.
- The outline was frozen with the RTL at 52.0% utilization. The window change
  after the freeze added about 1,670 cells, so this netlist starts at 52.5% in
  the same outline.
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
  every limit and in the integration notes.
- The grade's netlist has 81,059 cells, 4.5% more than the base's. Its setup
  slack at SS is +15.7 ps in sign-off (run 23).
