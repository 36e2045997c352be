# Olney-PWG

Olney-PWG is the head-pose predictor and warp-parameter generator of a headset
display processor. A fixed-point, 15-state error-state Kalman filter tracks
attitude, velocity, position and the two sensor biases from 8 kHz inertial
samples, rewinds and replays the stored samples when a camera pose arrives up to
128 ms late, and a late-latched generator turns the newest attitude into one 3x3
homography per eye for every 32-line display slice, 96 cycles after the slice
strobe. It is one flat block, `olney_pwg`, in ASAP7 at 960 MHz with a 100 MHz
register port, four MAC lanes, about 77,000 cells and 20 SRAM macros. It comes in
three revisions and one speed grade: the base, judged at 5 ps hold uncertainty
and a 200 ps transition limit, a timing ECO of the routed base at 10 ps and
150 ps, a metal ECO of the timing ECO that adds the register `CONTROL` from
spare cells (the revision for silicon), and a 1,056 MHz grade of the same RTL
(built with 1,056 cycles per microsecond for its time base), outline, pins,
macros and power grid, held to 10 ps and 150 ps from the start.

![Floorplan of the routed base layout](doc/layout.png)

The routed base layout of run 31, built from the RTL with the mend of fault
F38, with spare cells and BUFx4 scan-input port buffers (`make doc-picture`,
drawn by `flow/final_picture.tcl` from run 31's final DEF): placement density of the
standard cells in 5 um bins, with the wiring and the supply mesh hidden. The macros are labelled by group: the sample ring
in the south-west corner, the snapshot row along the north edge and the
covariance banks in the middle of the centre band. Inputs enter on the west
edge and the homographies leave on the east edge. The band free of cells
under the snapshot row keeps its cut gcells free (fault F17).

## Targets and results

Figures of the base and the grade are from run 31: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 64639e5, moved to
commits 0b3f5b2 and ac99844 before the stages that they change had run,
the RTL with the mend of fault F38 (`runs/31_signoff_search_prefix.rst`).
Figures of the timing ECO and the metal ECO are from the same run: the
timing ECO's sign-off in the same chain, and the metal ECO's layout, own
checks (`make metal`, `make metal-checks`) and sign-off in a second clone of
commit ac99844 whose base layout is the first clone's byte for byte. The Run column names the runs, and the run records
are in `runs/`. Release 1.3's figures (run 26) are in
`doc/release_notes.rst`. ECO stands for the timing ECO revision and Metal
for the metal ECO revision.

| Target | Specification | Base revision | ECO | Metal | 1,056 MHz grade | Run |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 960 MHz (1,041.6 ps); the grade 1,056 MHz (947 ps); setup at SS with 5% OCV and 30 ps uncertainty | setup slack +18.7 ps (func, SS) | +18.7 ps (func, SS) | +18.7 ps (func, SS) | +14.1 ps (func, SS) | 31 |
| Worst setup path | | `u_nominal_prop.b_operand[3]` to `u_nominal_prop.u_multiplier.low_product[42]` | the base's | the base's; worst path through the patch +44.6 ps (flow's extraction) | `u_meas_update.low_q[2]` to `sum_q[47]` | 31 |
| Hold | base 5 ps, ECO, metal ECO and grade 10 ps uncertainty, at SS and FF | +12.6 ps (FF), `u_mac_engine.g_lane[3].u_lane.coefficient_q[25]` to a scan input | +7.6 ps (FF), the base's path | +7.6 ps (FF), the same path | +12.6 ps (FF) | 31 |
| cfg_clk and the shift mode | 100 MHz | setup +601.5 ps (shift, SS) | +601.5 ps | +601.5 ps | setup +430.6 ps | 31 |
| Signal transition | base 200 ps, ECO, metal ECO and grade 150 ps | worst 118.6 ps at SS (a clock gate's scan enable) | worst 118.6 ps at SS (the same pin) | worst 118.6 ps at SS (the same pin) | worst 125.8 ps at SS (a scan enable) | 31 |
| ECO changes | timing ECO: at most 3% of instances added, 2% moved; metal ECO: no cell added, moved or resized, at most 100 nets rerouted | | none: the flow's ECO stage found no hold end under its margin and no pin over 140 ps | no cell added, moved or resized; 32 spares (9 of them repeaters) take the patch, 6 existing pins moved, 62 nets rerouted | | 31 |
| Spare cells | about 1% of cells, derived in the specification | 776 (27 clusters, 32 read-data trios), 78.3 um2, 0.81% of 95,324 instances at the spare stage | the base's | 32 of the base's 776 used | 776 (27 clusters, 32 trios), 0.74% of 105,131 instances | 31 |
| Outline, pins, macros, grid | 1.5:1 at 52% starting utilization; the grade the base's | core 262.3 x 174.7 um, die 266.7 x 179.0 um (47,733 um2), frozen; starting utilization 52.4% (own check PASS) | the base's (frozen check passes) | the base's (frozen check passes, M8, M9, V7 and V8 too); only metal and via masks differ, in 51 of 486 windows (own check) | same die, pins, macros and supply shapes as the base's (own check PASS; 53.2% at the start) | 31 |
| SLVT share | at most 32% of cells | 0% | the base's cells | the base's cells | 0% | 31 |
| Hold buffers | under 10% of cell area | 2.7% | the base's | the base's | 3.8% | 31 |
| Static IR drop | 2% per rail; the grade's SRAM figures x 1.1 | 1.25% (8.74 mV) VDD | 1.25% (8.74 mV) VDD | 1.25% (8.74 mV) VDD | 1.36% (9.55 mV) VDD | 31 |
| Clock skew (the tree's bound) | 30 ps at SS; the grade's tree built to 25 ps | 25.0 ps at SS, 22.2 ps at FF (own check) | the base tree, frozen | the base tree, frozen | 20.5 ps at SS, 21.8 ps at FF (own check, held to 25 ps) | 31 |
| Throughput | lane-cycles per propagation at most 1,200 | 212 cycles x 4 lanes = 848 | same RTL | same, patched RTL | 848, bench at 947 ps | 31 |
| Late latch | homographies loaded for edge 96 | last step at edge 83, 12 edges of margin (warp unit test) | same RTL | same; with `HOLD_OUTPUT` the load leaves the outputs unchanged (patched bench) | same edges, 90.9 ns | unit test, 25 |
| Measurement window | 128 ms | 1,024 samples (128.0 ms), ages 1,023 and 1,024 served at all 32 snapshot phases (`make window-phases`); a target on the checkpoint's own sample served with a sample offered around its search, and a target before the checkpoint counted as an order drop with two samples offered around its search (`make window-search`, `+test=window`) | same RTL | same | same RTL (`+test=window` in its bench) | CI, 31 |
| Cells | about 52,000 planned, at most 104,000 | 77,039 after synthesis, 14,468 registers; 101,670 placed | 101,670 placed, none added | 101,670 placed, none added; the patched RTL synthesizes to 76,710 cells (the reference of the equivalence checks) | 81,600 after synthesis; 107,943 placed | 31 |
| DRC, LVS | no marker beyond stock blocks' | 0 (98 windows), pass | 0 (98 windows), pass | 0 (98 windows), pass | 0 (98 windows), pass | 31 |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.8% of branches | same | 98.7% of lines, 97.8% of branches (patched bench) | same | 31 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 20 of 20 (open, see Status) | 25 of 30, 20 of 20 | 25 of 30, 20 of 20 | 25 of 30, 20 of 20 | 31 |
| Power | | 96.9 mW at TT on the workload (estimate) | 96.9 mW (estimate) | 96.9 mW (estimate) | 106.5 mW (estimate) | 31 |

## Status

Nothing is signed off, because only SIGNOFF PASS is.

The RTL changed after release 1.3 for four functional faults (Olney-PWG
design review, F33 to F35 and F38): `live_att` integrates each sample with
one filter set (commit 7c9f416), the 1,056 MHz grade's time base and
extrapolation count 1,056 core cycles a microsecond (commit 2d781e4), a
measurement on the checkpoint's own sample is served when a new sample
takes that sample's slot during the search (commit ae7819f), and the search
reads the three oldest samples first, so that a measurement before the last
applied target is counted as an order drop however samples fall during its
search (commit a365dba). Each fault has a testbench case that failed on the
RTL before its mend and passes now: `+test=commit` and `make bench-lanes`
(F33), `+test=held` in the grade's bench and `make fast-bench` (F34),
`+test=window` and `make window-search` (F35 and F38; F38's case failed at
edges +4 to +32 at four and eight lanes before the mend).

Run 31 (`runs/31_signoff_search_prefix.rst`) rebuilt every layout from
this RTL. Verdicts:

- Base revision: SIGNOFF OPEN, 26 checks passed, open: rtl and mutants,
  both on the list of open items. The project's scan-shift, four-state,
  target (the starting utilization among them, 52.4%) and fault checks
  pass.
- 1,056 MHz grade: SIGNOFF FAIL, 26 checks passed, failed: rtl, open:
  mutants. Its rtl check failed as the base's does (fault F24, below), for
  the first time on the grade on this RTL; the list of open items had no
  row for the grade's rtl check then. A row was added after the run, which
  the locked list allows; no sign-off of the grade has run with it. The grade's own target
  and same-floorplan checks pass.
- Timing ECO revision: SIGNOFF FAIL, 27 checks passed, open: mutants;
  its rtl check read the RTL once and passed all of its own items, and
  failed only because the open items held a row for it, under which
  nothing failed. The row was removed after the run; no sign-off of the
  timing ECO has run without it. Its layout is the base's with no cell
  changed, and its own checks pass.
- Metal ECO revision: SIGNOFF OPEN, 27 checks passed, open: rtl and
  mutants, both on the list of open items. The patch script failed on this layout until commit ac99844
  (fault F39: one select gate is a NAND2x1 rebuffered at once, and the
  patch now gates the tree past that buffer). Its own checks pass: no cell
  added, moved or resized; no endpoint that met setup in the timing ECO
  fails (largest loss 280.4 ps, +154.3 ps left); only M1 to M7 and V1 to
  V6 differ, in 51 windows; both equivalence steps prove the netlist equal
  to the patched RTL; the patched bench passes 2 of 2 runs; `make
  metal-faults` fails on each damaged input.

Each rtl failure is the one of fault F24: after a second read of the RTL
with a flattening optimisation, 2,777 registers of each side have no
partner and 1,224 next states are reported different through them, while
all 474 outputs are proved equal and the equivalence of the final netlist
with the synthesized one passes. The check's points list shows why those
registers have no partner (in the second read a two-dimensional register
keeps one flat index, and registers that drive a wire between units are
named after that wire); why the check takes the second read is not shown.
In run 31 the timing ECO's check, on a final netlist with the base's cells,
read the RTL once and passed, so the verdict varies on the same cells.
Standing in: `make synth-equivalence` proves the synthesized netlist equal
to the RTL (run 31: the base's, and the grade's by `make
fast-synth-equivalence`), which with the sign-off's equiv check covers
the final netlist, and it fails against the metal ECO's patched RTL (`make
synth-equivalence-fault`, run 31: not equivalent, exit 1).

Open:

- `make signoff` with exit 0: not shown (the rtl check above, and the
  mutant bar).
- A sign-off of the grade with its new rtl row (its rtl check failed in
  run 31 with no row to hold it), and of the timing ECO without its row
  (its rtl check passed in run 31, and the row under which nothing failed
  failed the verdict).
- The mutant bar of the sign-off command (a `tool:` row for each of the
  four levels: 25 of 30 caught against 26, the five survivors undecided by
  the command at this size; the project's own proofs cover all five; run
  31 gave the same draw and survivors on the base and the grade).
- DRC coverage: each sign-off run checks 98 of the die's 486 windows of
  about 10 um. The 51 windows that the metal ECO changes on the new layout
  were not checked beyond that sample.
- The integration notes' tables and their hand-off views are of release
  1.3's layouts (run 25's views); the views of run 28's layouts were built
  and checked in run 30, and `make handoff` has not been run to its end on
  run 31's layouts.
- The items under Known limits.

The metal ECO's patches of release 1.3 apply unchanged to the changed
sources. The patch script of commit b765395 (load decode gated once, select
gates copied) builds the metal ECO on release 1.3's layouts (run 27); the
script of commit 1b951e6 (select gates gated at their outputs) builds it on
run 28's layouts (run 29); from commit ac99844 it gates each select tree
where it starts, which run 31's layout needs.

CI (`.ci/run`, which calls `make test`) applies the metal ECO's patches and
runs its bench case on the patched and on the frozen RTL (`make ci-metal`).
A dry run of `.ci/run` from a clean clone of commit ac99844 with an empty
HOME passed in 3,045 s, beside run 31's sign-offs. The later commits change
documents, the list of open items, the grade's make targets and the run
records; no dry run of them has been made.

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
| `make window-search` | the bench cases that offer a sample at eight offsets around the search of a target on the checkpoint, and two samples at six offsets around the search of a target before the checkpoint, at four and at eight lanes |
| `make synth-equivalence` | the proof that the synthesized netlist equals the RTL (scan held off), which stands in for the sign-off's rtl check where that check fails as in fault F24 (`make fast-synth-equivalence` for the grade); `make synth-equivalence-fault` runs it against the metal ECO's patched RTL, where it must fail |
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
- Synthesis gives 77,059 cells (run 31) against the plan's 52,000, even at the smallest
  LANES (4): the register file's shadow and active sets, the four shared
  multipliers of the generator and the two nominal-state sets are larger than
  planned (`runs/01_first_synthesis.rst`). The specification's cell limit
  (104,000) holds.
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
