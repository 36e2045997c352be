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
spare cells (the revision for silicon), and a 1,056 MHz grade of the same RTL,
outline, pins, macros and power grid, held to 10 ps and 150 ps from the start.

![Floorplan of the routed base layout](doc/layout.png)

The routed base layout with spare cells of run 22, which run 23 built again
byte for byte (`make doc-picture`, drawn by `flow/final_picture.tcl`):
placement density of the standard cells in 5 um bins, with the wiring and the
supply mesh hidden. The macros are labelled by group: the sample ring in the
south-west corner, the snapshot row along the north edge and the covariance
banks in the middle of the centre band. Inputs enter on the west edge and the
homographies leave on the east edge. The band free of cells under the
snapshot row keeps its cut gcells free (fault F17).

## Targets and results

Figures are from run 23, `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 0c0ecfd with the metal patch script of commit 6120aed
(`runs/23_signoff_spares.rst`), unless the Run column names another run.
These layouts carry spare cells; the scan-input port buffers are still BUFx2
in them (see Status). The metal ECO revision's own figures are in the
integration notes and run 22. The run records are in `runs/`.

| Target | Specification | Base revision | Timing ECO revision | 1,056 MHz grade | Run |
| --- | --- | --- | --- | --- | --- |
| core_clk | 960 MHz (1,041.6 ps); the grade 1,056 MHz (947 ps); setup at SS with 5% OCV and 30 ps uncertainty | setup slack +15.3 ps (func, SS) | +15.3 ps (func, SS) | +15.7 ps (func, SS) | 23 |
| Worst setup path | | `u_mac_engine.g_lane[0].u_lane.coefficient_q[16]` to `high_q[41]` | the same path | `u_mac_engine.g_lane[1].u_lane.coefficient_q[9]` to `low_q[37]` | 23 |
| Hold | base 5 ps, ECO and grade 10 ps uncertainty, at SS and FF | +10.7 ps (FF), `pose_data[241]` to `u_pose_in.data_port[241]` | +5.7 ps (FF, 10 ps uncertainty) | +11.6 ps (FF) | 23 |
| cfg_clk and the shift mode | 100 MHz | setup +573.6 ps (shift, SS) | setup +573.6 ps | setup +493.7 ps | 23 |
| Signal transition | base 200 ps, ECO and grade 150 ps | worst 134.7 ps at SS (a scan input's delay buffer) | worst 153.0 ps at SS, the same pin: over 150 ps (fault F23) | worst 143.8 ps at SS | 23 |
| ECO changes | at most 3% of instances added, 2% moved | | 1 buffer added (the slew repair of F23), none moved or resized | | 23 |
| Spare cells | about 1% of cells, derived in the specification | 776 (27 clusters, 32 read-data trios), 78.3 um2, 0.76% of 102,677 placed cells, 0.23% of standard-cell leakage at TT | the base's | 800 (28 clusters, 32 trios), 80.8 um2, 0.74% of 108,328 cells, 0.23% of leakage | 22, 23 |
| Outline, pins, macros, grid | 1.5:1 at 52% starting utilization; the grade the base's | core 262.3 x 174.7 um, die 266.7 x 179.0 um (47,733 um2) | same (frozen check) | same die, pins, macros and supply shapes as the base's (own check) | 23 |
| SLVT share | at most 32% of cells | 0% | 0% | 0% | 23 |
| Hold buffers | under 10% of cell area | 2.65% | 2.65% (the base's, plus one slew buffer) | 3.63% | 23 |
| Static IR drop | 2% per rail; the grade's SRAM figures x 1.1 | 1.25% (8.75 mV) VDD | 1.25% VDD | 1.36% (9.55 mV) VDD | 23 |
| Clock skew (the tree's bound) | 30 ps at SS; the grade's tree built to 25 ps | 22.8 ps at SS (own check); sign-off's figure 23.9 ps | the base tree, frozen | 18.0 ps at SS, 21.5 ps at FF (own check, held to 25 ps); sign-off's figure 21.8 ps | 23 |
| Throughput | lane-cycles per propagation at most 1,200 | 212 cycles x 4 lanes = 848 | same RTL | 848, bench at 947 ps | 23 |
| Late latch | homographies loaded for edge 96 | last step at edge 83, 12 edges of margin (warp unit test) | same RTL | same edges, 90.9 ns | unit test |
| Measurement window | 128 ms | 1,024 samples (128.0 ms), ages 1,023 and 1,024 served at all 32 snapshot phases | same RTL | same RTL | 12 |
| Cells | about 52,000 planned, at most 104,000 | 77,603 after synthesis, 14,449 registers; 102,677 placed | one cell added, 102,678 placed | 81,059 after synthesis; 108,328 placed | 23 |
| DRC, LVS | no marker beyond stock blocks' | 0 (98 windows), pass | 0 (98 windows), pass | 0 (98 windows), pass | 23 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.8% of branches | same | same | 23 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 20 of 20 (open, see Status) | same | same | 23, 09, 13 |
| Power | | 96.7 mW at TT on the workload (estimate) | 96.7 mW (estimate) | 106.7 mW (estimate) | 23 |

## Status

Nothing is signed off, because only SIGNOFF PASS is. Release 1.2 (commit
79254c9, run 21) gave SIGNOFF OPEN for the base, the timing ECO and the grade,
with only the mutant check's `tool:` row open, on layouts without spare
cells. Since then every layout carries spare cells, and the metal ECO
revision has been added (Olney-PWG specification, sections Spare cells and
Metal ECO revision): the timing ECO revision with the register `CONTROL` at
0x0009 and `ID` 0x4F504732, built in metal only from spare cells (`make
metal`). Release 1.3 is not made yet: the table above is run 23's, on the
layouts before the two fixes below, and the release run on the fixed
layouts follows.

Run 23 (`make signoff`, recording the new figures) gave the base SIGNOFF FAIL
(its rtl check failed while the machine ran other jobs beside it and passed
alone, fault F24), the timing ECO SIGNOFF FAIL (one pin at 153.0 ps against
150 ps, fault F23), the grade SIGNOFF OPEN (only the mutant row), and the
metal ECO an electrical failure at 35 pins (fault F25).

Fixed since run 23:

- Fault F23: the scan inputs' port buffers are BUFx4. The timing ECO then
  adds no cell, and sign-off's electrical check passes on it (121.3 ps at SS,
  run 24; run 25 built the same DEF byte for byte).
- Fault F25: the metal patch keeps every wire within its driver's reach and
  serves far sinks by chains of spare repeaters; the stage fails on any pin
  over the limit (run 25). The patch takes 30 spares (8 of them repeaters)
  and reroutes 60 nets; in the stage's extraction no pin is over 150 ps
  (worst patch pin 121.9 ps) and the worst path through the patch has
  +39.6 ps at SS. Sign-off's electrical check passed on this metal ECO (worst
  pin 121.3 ps at SS, a scan enable, in a recording run of the metal ECO's
  sign-off, run 25).
- The project's own equivalence of the metal ECO's netlist with the patched
  RTL now goes in two steps (the patched synthesis against the patched RTL,
  the metal netlist against the patched synthesis) and both pass (run 25);
  in one step eqcheck had stayed undecided.

Open:

- The release run: one `make signoff` from a clean checkout of the four
  levels on the fixed layouts, without `--record` so that the record check
  compares. `runs/signoff.csv` holds run 23's base and grade rows, the timing
  ECO's rows renewed by a run of its design, frozen, placement, bench and
  goals checks on the fixed layout (run 25: 0 cells added), and the metal
  ECO's rows from its recording run.
- The mutant bar of the sign-off command (a `tool:` row for each of the
  four levels; the metal ECO revision's patched RTL gives the same draw and
  the same five survivors, which the project's own proofs cover).
- DRC coverage: each sign-off run checks 98 of the die's 486 windows of
  about 10 um. The metal ECO of run 25 changes shapes in 58 windows; the
  default sample and seeds 2 to 9 are known to reach 52 of them, and seeds
  2 and 8 have run on its GDS so far (both clean). Base, timing ECO and
  grade: the default sample only.
- Hand-off views of the layouts with spares are being built (run 25).
- The items under Known limits.

CI (`.ci/run`, which calls `make test`) applies the metal ECO's patches and
runs its bench case on the patched and on the frozen RTL (`make ci-metal`).
A dry run of `.ci/run` from a clean clone of commit c4c4942 with an empty
HOME passed in 1,242 s (run 25).

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the testbench, coverage and mutants, the window-phase case, the flow through detailed placement, the equivalence proof of that netlist, the early sign-off on the placed DEF and the floorplan and scan check, and the same placement, early sign-off and floorplan check of the 1,056 MHz grade |
| `make gds` | synthesis, floorplan, placement, clock trees, routing and the GDS of the base revision under `build/olney_pwg/` |
| `make eco` | the timing ECO revision on the routed base under `build/olney_pwg/eco/`, with the patched constraints of `eco/` |
| `make metal` | the metal ECO revision on the routed timing ECO under `build/olney_pwg/metal/`: the patched RTL and bench of `eco/` in a copy, the patch from spare cells, routing of the touched nets alone, the GDS; the stage fails on any pin over the slew limit (`make metal-checks` compares it with the timing ECO and proves its netlist equal to the patched RTL in two steps, `make metal-faults` shows the mask check, the netlist equivalence and the slew limit failing on damaged inputs) |
| `make ci-metal` | the metal ECO's bench case on the patched RTL, and on the frozen RTL where it must fail |
| `make signoff` | rebuilds the base, its timing ECO, the metal ECO and the grade to GDS, runs the sign-off command on each (six jobs each, in two chains side by side: the base and then its timing ECO, the grade and then the metal ECO), and the project's scan-shift, four-state, target, same-floorplan, ECO and metal ECO checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make fast-gds`, `make fast-checks` | the 1,056 MHz grade's layout under `build/olney_pwg_fast/` with the grade's constraints, and the project's checks on it (any stage of the flow runs for the grade as `fast-STAGE`) |
| `make handoff` | the hand-off views of the base, the timing ECO, the metal ECO and the grade under `build/olney_pwg/handoff/base`, `handoff/eco`, `handoff/metal` and `handoff/fast`: GDS, DEF, netlist, SPEF, abstract LEF, Liberty models at the slow, typical and fast corners, the SDC of each mode at each corner, and the check of each model against the flat block (`make handoff-base` or `make handoff-eco` builds one revision) |
| `make unit` | every unit testbench in `tests/unit/` and the numeric check of the reference model |
| `make window-phases` | the bench case that serves ages 1,023 and 1,024 at all 32 snapshot phases (too long for the sign-off's bench list) |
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
| `doc/release_notes.rst` | release 1.2: contents, verdicts, open items and known limits |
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
- The grade's netlist has 81,059 cells, 4.5% more than the base's. Its setup
  slack at SS is +15.7 ps in sign-off (run 23).
