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

The routed base layout of run 32, built from commit 0b5a8b4 (the RTL with
the mend of fault F40, synthesized at high effort), with spare cells and
BUFx4 scan-input port buffers (`make doc-picture`, drawn by
`flow/final_picture.tcl` from run 32's final DEF): placement density of the
standard cells in 5 um bins, with the wiring and the supply mesh hidden. The macros are labelled by group: the sample ring
in the south-west corner, the snapshot row along the north edge and the
covariance banks in the middle of the centre band. Inputs enter on the west
edge and the homographies leave on the east edge. The band free of cells
under the snapshot row keeps its cut gcells free (fault F17).

## Targets and results

Figures are from run 32 (`runs/32_gravity_mend_layouts.rst`): one clean
clone of commit 0b5a8b4, the RTL with the mend of fault F40, synthesized at
high effort, with `build` a link to an empty folder. It built the base, the
timing ECO, the metal ECO and the grade, ran the sign-off command on the
base, the grade and the metal ECO to their verdicts, and the timing ECO's until its rtl check had decided its verdict (see Status);
the timing ECO's figures below come from a run of the command's `--only`
checks on the same layout. The Run column names the runs, and the run
records are in `runs/`. Release 1.3's figures (run 26) are in
`doc/release_notes.rst`. ECO stands for the timing ECO revision and Metal
for the metal ECO revision.

| Target | Specification | Base revision | ECO | Metal | 1,056 MHz grade | Run |
| --- | --- | --- | --- | --- | --- | --- |
| core_clk | 960 MHz (1,041.6 ps); the grade 1,056 MHz (947 ps); setup at SS with 5% OCV and 30 ps uncertainty | setup slack +21.5 ps (func, SS) | +21.5 ps (func, SS) | +21.5 ps (func, SS) | +11.8 ps (func, SS) | 32 |
| Worst setup path | | `u_warp_mul4.g_lane[1].u_lane.a_q[9]` to `u_warp_mul4.g_lane[1].u_lane.high_q[35]` | the base's | the base's; worst path through the patch +62.3 ps (flow's extraction) | `u_mac_engine.g_lane[1].u_lane.coefficient_q[2]` to `low_q[23]` | 32 |
| Hold | base 5 ps, ECO, metal ECO and grade 10 ps uncertainty, at SS and FF | +12.3 ps (FF), `imu_data[74]` to `u_imu_in.data_port[74]` | +7.3 ps (FF), the base's path | +7.3 ps (FF), the base's path | +9.95 ps (FF), `u_snapshot_store.ss_rdata[132]` to a scan input | 32 |
| cfg_clk and the shift mode | 100 MHz | setup +586.2 ps (shift, SS) | +586.2 ps | +586.2 ps | setup +526.2 ps | 32 |
| Signal transition | base 200 ps, ECO, metal ECO and grade 150 ps | worst 122.7 ps at SS (a flip-flop's scan enable) | worst 122.7 ps at SS (the same pin) | worst 135.7 ps at SS (a patch repeater, spare BUFx2) | worst 129.6 ps at SS (a flip-flop's scan enable) | 32 |
| ECO changes | timing ECO: at most 3% of instances added, 2% moved; metal ECO: no cell added, moved or resized, at most 100 nets rerouted | | none: the flow's ECO stage found no hold end under its margin and no pin over 140 ps | no cell added, moved or resized; 56 spares (28 of them repeaters) take the patch, 10 existing pins moved, 99 nets rerouted | | 32 |
| Spare cells | about 1% of cells, derived in the specification | 776 (27 clusters, 32 read-data trios), 78.3 um2, 0.82% of 94,968 instances at the spare stage | the base's | 56 of the base's 776 used | 776 (27 clusters, 32 trios), 0.75% of 104,154 instances | 32 |
| Outline, pins, macros, grid | 1.5:1 at 52% starting utilization; the grade the base's | core 262.3 x 174.7 um, die 266.7 x 179.0 um (47,733 um2), frozen; starting utilization 52.4% (own check PASS) | the base's (own frozen check passes) | the base's (own check: no cell changed; only metal and via masks differ, in 81 of 486 windows) | same die, pins, macros and supply shapes as the base's (own check PASS; 53.0% at the start) | 32 |
| SLVT share | at most 32% of cells | 0% | the base's cells | the base's cells | 0% | 32 |
| Hold buffers | under 10% of cell area | 2.45% | the base's | the base's | 4.42% | 32 |
| Static IR drop | 2% per rail; the grade's SRAM figures x 1.1 | 1.25% (8.75 mV) VDD | 1.25% (8.75 mV) VDD | 1.25% (8.75 mV) VDD | 1.37% (9.56 mV) VDD | 32 |
| Clock skew (the tree's bound) | 30 ps at SS; the grade's tree built to 25 ps | 26.6 ps at SS, 22.6 ps at FF (own check PASS) | the base tree, frozen | the base tree, frozen | 31.1 ps at SS, 29.4 ps at FF: own check FAIL against the tree's bound of 25 ps, and over 30 ps at SS (fault F42) | 32 |
| Throughput | lane-cycles per propagation at most 1,200 | 212 cycles x 4 lanes = 848 | same RTL | same, patched RTL | 848, bench at 947 ps | 32 |
| Late latch | homographies loaded for edge 96 | last step at edge 83, 12 edges of margin (warp unit test) | same RTL | same; with `HOLD_OUTPUT` the load leaves the outputs unchanged (patched bench) | same edges, 90.9 ns | unit test, 25 |
| Measurement window | 128 ms | 1,024 samples (128.0 ms), ages 1,023 and 1,024 served at all 32 snapshot phases (`make window-phases`); a target on the checkpoint's own sample served with a sample offered around its search, and a target before the checkpoint counted as an order drop with two samples offered around its search (`make window-search`, `+test=window`) | same RTL | same | same RTL (`+test=window` in its bench) | CI, 32 |
| Cells | about 52,000 planned, at most 104,000 | 76,824 after synthesis (sign-off's count; 76,844 by synthesis's own), 14,468 registers; 100,693 placed | 100,693 placed, none added | 100,693 placed, none added; the patched RTL synthesizes to 79,759 cells (the reference of the equivalence checks) | 79,968 after synthesis; 108,199 placed | 32 |
| DRC, LVS | no marker beyond stock blocks' | 0 (98 windows), pass | LVS pass; DRC had not ended when the run was stopped (the layout is the base's: 0 on 98 windows) | 0 (98 windows), pass | 0 (98 windows), pass | 32 |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.8% of branches | passed (3 of 3 items) before the run was stopped; the base's RTL and bench | 98.7% of lines, 97.8% of branches (patched bench) | same | 32 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 20 of 20 (open, see Status) | not run in run 32 (same RTL and bench as the base) | 25 of 30, 20 of 20 | 25 of 30, 20 of 20 | 32 |
| Power | | 96.7 mW at TT on the workload (estimate) | 96.7 mW (estimate) | 96.7 mW (estimate) | 106.8 mW (estimate) | 32 |

## Status

Nothing is signed off, because only SIGNOFF PASS is.

The RTL changed after release 1.3 for five functional faults (Olney-PWG
design review, F33 to F35, F38 and F40): `live_att` integrates each sample with
one filter set (commit 7c9f416), the 1,056 MHz grade's time base and
extrapolation count 1,056 core cycles a microsecond (commit 2d781e4), a
measurement on the checkpoint's own sample is served when a new sample
takes that sample's slot during the search (commit ae7819f), the search
reads the three oldest samples first, so that a measurement before the last
applied target is counted as an order drop however samples fall during its
search (commit a365dba), and gravity in `nominal_prop` and the reference
model is the specification's 9.80665 m/s^2 (5,141,509 in Q8.19, commit
27fb39e). Each fault has a testbench case that failed on the RTL before its
mend and passes now: `+test=commit` and `make bench-lanes` (F33, and F40's
case at rest, which failed with velocity z -144 against -96 at four and
eight lanes and at the grade's clock), `+test=held` in the grade's bench
and `make fast-bench` (F34), `+test=window` and `make window-search` (F35
and F38; F38's case failed at edges +4 to +32 at four and eight lanes
before the mend).

Run 32 (`runs/32_gravity_mend_layouts.rst`) rebuilt every layout from
this RTL, from commit 0b5a8b4. Verdicts:

- Base revision: SIGNOFF OPEN, 26 checks passed, open: rtl and mutants,
  both on the list of open items. The project's synthesis equivalence,
  scan-shift, four-state, target (the starting utilization among them,
  52.4%) and fault checks pass.
- 1,056 MHz grade: SIGNOFF FAIL, 26 checks passed, failed: rtl, open:
  mutants. Its rtl check took the second read of the RTL and failed as the
  base's does (fault F24, below); the list of open items had no row for it,
  since the grade's check had read the RTL once and passed in the first
  attempt of run 32. The row was added again after the run, which the
  locked list allows; no sign-off of the grade has run with it. The grade's
  synthesis equivalence, scan-shift, four-state and same-floorplan checks
  pass; its target check fails on the clock tree's skew (fault F42: 31.1 ps
  at SS against the tree's bound of 25 ps), which no limit of the sign-off
  judges.
- Timing ECO revision: no verdict line. Its rtl check read the RTL once
  and passed its own items (7 of 8), and failed only because the open items
  held a row for it ("nothing fails under the pending row"), so its verdict
  could only be SIGNOFF FAIL; 22 of its checks had passed (lvs, equiv,
  bench, coverage, slack, electrical and power among them). The run was
  stopped there, after about 1 h 50 min, to free memory for the metal
  ECO's sign-off, which the machine's out-of-memory killer had ended twice
  with four sign-offs side by side. The row was removed after the run
  (commit 3cb8433); no whole sign-off of the timing ECO has run without it.
  Its layout is the base's with no cell changed, and its own checks pass.
- Metal ECO revision: SIGNOFF OPEN, 27 checks passed, open: rtl and
  mutants, both on the list of open items. Its rtl check took the second
  read (2,778 registers of each side without a partner, 1,663 next states
  reported different). The sign-off's frozen check passed with 99 nets
  rerouted and no change of base layers, pins, outline, clock tree or the
  grid's layers. Its own checks pass: no cell added, moved or resized; no
  endpoint that met setup in the timing ECO fails (largest loss 285.7 ps);
  only M1 to M7 and V1 to V6 differ, in 81 windows; both equivalence steps
  prove the netlist equal to the patched RTL; the patched bench passes 2 of
  2 runs; `make metal-faults` fails on each damaged input.

Each rtl failure is the one of fault F24: after a second read of the RTL
with a flattening optimisation, 2,777 registers of each side have no
partner and 1,224 next states are reported different through them, while
all 474 outputs are proved equal and the equivalence of the final netlist
with the synthesized one passes. The check's points list shows why those
registers have no partner (in the second read a two-dimensional register
keeps one flat index, and registers that drive a wire between units are
named after that wire); why the check takes the second read is not shown.
In runs 31 and 32 the timing ECO's check, on a final netlist with the
base's cells, read the RTL once and passed, while the base's failed, and
the grade's read it once in the first attempt of run 32 and took the
second read in the run recorded, so the verdict varies on the same cells. Standing in: `make
synth-equivalence` proves the synthesized netlist equal to the RTL (run 32:
the base's, and the grade's by `make fast-synth-equivalence`), which with
the sign-off's equiv check covers the final netlist, and it fails against
the metal ECO's patched RTL (`make synth-equivalence-fault`, run 32: not
equivalent, exit 1).

Open:

- `make signoff` with exit 0: not shown (the rtl check above, the mutant
  bar, and the grade's skew target).
- A sign-off of the grade with its rtl row, and a whole sign-off of the
  timing ECO without its row.
- The grade's clock tree misses the project's skew target (fault F42):
  31.1 ps at SS, 29.4 ps at FF and 28.5 ps at TT, against the grade's
  bound of 25 ps and the base's 30 ps. The SRAM clock pins, on copies of
  their nearest leaf buffers, arrive up to 21.4 ps after the flops' mean.
  Setup and hold in sign-off include it. Mending it means a new grade
  layout and sign-off.
- The mutant bar of the sign-off command (a `tool:` row for each of the
  four levels: 25 of 30 caught against 26, the five survivors undecided by
  the command at this size; the project's own proofs cover all five; run
  32 gave the same draw and survivors on the base, the grade and the
  metal ECO).
- DRC coverage: each sign-off run checks 98 of the die's 486 windows of
  about 10 um. The 81 windows that the metal ECO changes were not checked
  beyond that sample.
- The metal ECO reroutes 99 nets against the goal's 100, so one more net
  would break the goal.
- The items under Known limits.

The metal ECO's patches of release 1.3 apply unchanged to the changed
sources (with line offsets). The patch script of commit b765395 (load
decode gated once, select gates copied) builds the metal ECO on release
1.3's layouts (run 27); the script of commit 1b951e6 (select gates gated at
their outputs) on run 28's layouts (run 29); the script of commit ac99844
(each select tree gated where it starts) on run 31's; and from commit
aec60f0 (select pins tied to one net counted once, a read decode of its own
for read-data bit 1 where it stands far from bit 0, fault F41) it builds
it on run 32's. The later scripts were not run on the earlier layouts, and
the earlier ones failed on run 32's in its first attempt (fault F41).

CI (`.ci/run`, which calls `make test`) applies the metal ECO's patches and
runs its bench case on the patched and on the frozen RTL (`make ci-metal`).
CI passed on commit 0b5a8b4, the commit of run 32's layouts, in 3,523 s,
and a dry run of `.ci/run` from a clean clone of commit 3e04144 with an
empty HOME passed in 1,843 s on an otherwise idle machine. The commits
after 0b5a8b4 change documents, the list of open items, the run records
and the integration tables' script, which CI does not run.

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
- Synthesis gives 76,844 cells (run 32; 76,824 by the sign-off's count) against the plan's 52,000, even at the smallest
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
- Sign-off's RTL check, where it reads the RTL once, settles 728 of its
  45,330 compare points (the timing ECO's check in run 32) by random runs of
  20,000 cycles rather than by proof. Its equivalence check of the netlists
  passes.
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
  62.9 ps (`core_clk`) and 20.9 ps (`cfg_clk`) edges at SS from the
  specification's driver in run 32's views, against 23.9 and 30.9 ps in
  release 1.2 (fault F30). The smallest port hold margin of the 960 MHz
  revisions' views is 4.3 ps in the timing ECO revision, at the inertial
  inputs at the fast corner (F31). Both are within every limit and in the
  integration notes.
- The grade's netlist has 79,968 cells (the sign-off's count), 4.1% more
  than the base's. Its setup slack at SS is +11.8 ps in sign-off (run 32).
  Its ports leave the top almost nothing beyond their budgets: 0.8 ps of
  setup at `imu_ready` at SS and 1.5 ps of hold at the pose inputs at FF
  (run 32's views), though every budget is met.
