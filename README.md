# Olney-PWG

Olney-PWG is the head-pose predictor and warp-parameter generator of a headset
display processor. A fixed-point, 15-state error-state Kalman filter tracks
attitude, velocity, position and the two sensor biases from 8 kHz inertial
samples, rewinds and replays the stored samples when a camera pose arrives up to
128 ms late, and a late-latched generator turns the newest attitude into one 3x3
homography per eye for every 32-line display slice, 96 cycles after the slice
strobe. It is one flat block, `olney_pwg`, in ASAP7 at 960 MHz with a 100 MHz
register port, four MAC lanes, about 77,700 cells and 20 SRAM macros. It comes in
two revisions and one speed grade: the base, judged at 5 ps hold uncertainty
and a 200 ps transition limit, a timing ECO of the routed base at 10 ps and
150 ps, and a 1,056 MHz grade of the same RTL, outline, pins, macros and power
grid, held to 10 ps and 150 ps from the start.

![Floorplan of the routed base layout](doc/layout.png)

The routed base layout of run 14 (`make doc-picture`, drawn by
`flow/final_picture.tcl`): placement density of the standard cells in 5 um
bins, with the wiring and the supply mesh hidden. The macros are labelled by
group: the sample ring in the south-west corner, the snapshot row along the north
edge and the covariance banks in the middle of the centre band. Inputs enter on
the west edge and the homographies leave on the east edge. Run 21 built the
same base layout byte for byte.

## Targets and results

Figures are from run 21, `make signoff` from a clean checkout of commit
79254c9, which built and judged all three (`runs/21_release_signoff.rst`),
unless the Run column names another run. The run records are in `runs/`.
The grade's targets are the base's except where its column says otherwise.

| Target | Specification | Base revision | ECO revision | 1,056 MHz grade | Run |
| --- | --- | --- | --- | --- | --- |
| core_clk | 960 MHz (1,041.6 ps); the grade 1,056 MHz (947 ps); setup at SS with 5% OCV and 30 ps uncertainty | setup slack +30.2 ps (func, SS) | +30.2 ps (func, SS) | +12.7 ps (func, SS) | 21 |
| Worst setup path | | `u_sample_ring.read_register[96]` to `u_pose_in.not_later` | the same path | `u_warp_mul4.g_lane[1].u_lane.a_q[1]` to `high_q[16]` of the same lane | 21 |
| Hold | base 5 ps, ECO and grade 10 ps uncertainty, at SS and FF | +13.0 ps (FF), `u_reg_file.photon_offset_shadow[7]` to `u_nominal_prop.u_state.working_words[332]` (scan input) | +8.0 ps (FF), the same path | +11.5 ps (FF), `u_nominal_prop.u_state.checkpoint_words[387]` to `u_snapshot_store.ss_rdata[443]` | 21 |
| cfg_clk and the shift mode | 100 MHz | setup +571.7 ps (shift, SS), hold +13.0 ps (FF) | setup +571.7 ps, hold +8.0 ps | setup +497.7 ps, hold +11.5 ps | 21 |
| Port budgets | inertial 550 ps, pose 450 ps, strobe 420 ps, homography 420 ps, register port 4.0 ns, in absolute time in every grade | constraints and sdc checks pass, port-register skew 8.6 ps | the same | constraints and sdc checks pass, port-register skew 15.2 ps | 21 |
| Signal transition | base 200 ps, ECO and grade 150 ps | worst 144.7 ps at SS (a scan input's delay buffer) | worst 144.7 ps at SS, under 150 | worst 118.0 ps at SS | 21 |
| ECO changes | at most 3% of instances added, 2% moved | | none needed: 0 cells added, moved, resized or removed | | 14 |
| Outline, pins, macros, grid | 1.5:1 at 52% starting utilization; the grade the base's | core 262.3 x 174.7 um, die 266.7 x 179.0 um (47,733 um2); 52.5% at the start | same (frozen check) | same die, 944 pins, 20 macros and 110,326 supply shapes as the base's (own check); 53.0% at the start | 21 |
| Routing layers | signals on M1 to M7 | routing check passes | routing check passes | routing check passes | 21 |
| SLVT share | at most 32% of cells | 0% | 0% | 0% (26,538 LVT, 81,343 RVT) | 21 |
| Hold buffers | under 10% of cell area | 2.85% | 2.85% (the base's) | 4.10% | 21 |
| Static IR drop | 2% per rail; the grade's SRAM figures x 1.1 | 1.24% (8.7 mV) VDD, 1.16% VSS | 1.24% VDD, 1.16% VSS | 1.36% (9.55 mV) VDD, 1.27% VSS | 21 |
| Clock skew (the plan's tree bound) | 30 ps at SS | 22.9 ps at SS (own check); sign-off's figure 23.2 ps | the base tree, frozen | 29.2 ps at SS (own check); sign-off's figure 31.1 ps | 21 |
| Throughput | lane-cycles per propagation at most 1,200 | 212 cycles x 4 lanes = 848 | same RTL | 848, bench at 947 ps | 21 |
| Late latch | homographies loaded for edge 96 | last step at edge 83, 12 edges of margin (warp unit test) | same RTL | same edges, 90.9 ns | unit test |
| Measurement window | 128 ms | 1,024 samples (128.0 ms), ages 1,023 and 1,024 served at all 32 snapshot phases | same RTL | same RTL | 12 |
| Cells | about 52,000 planned, at most 104,000 | 77,677 after synthesis, 14,449 registers; 98,739 placed | no cell added | 80,486 after synthesis; 107,881 placed | 21 |
| DRC, LVS, router | no marker beyond stock blocks' | 0, pass, 0; DRC windows checked: see Status | 0, pass, 0 | 0, pass, 0 | 21, 18 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.8% of branches | same | same | 21 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 20 of 20 (open, see Status) | same | same | 21, 09, 13 |
| Scan | 8 core_clk chains within 2%, one cfg_clk chain | 7 x 1,795 and 1,796, 88; every bit shifted through | the base chains | the same lengths; every bit shifted through | 21 |
| Power | | 96.8 mW at TT on the workload (estimate) | 96.8 mW (estimate) | 105.9 mW (estimate) | 21 |

## Status

Work since release 1.2 (commits after 79254c9): every layout now carries
spare cells (`flow/spares.tcl`), and the metal ECO revision, a metal-only
functional change of the timing ECO revision that adds the register
`CONTROL` and changes `ID`, is built by `make metal` from those spares
(Olney-PWG specification, sections Spare cells and Metal ECO revision; run
22). The table above still gives release 1.2's figures, from layouts without
spares. The whole sign-off of the four levels is run 23; until its figures
are entered here, the new layouts are judged only by run 22's flow figures
and checks.

Release 1.2:

Nothing is signed off, because only SIGNOFF PASS is. Run 21, `make signoff`
from a clean checkout of commit 79254c9, exited 0 after 3 h 3 min and gave:

- Base revision: SIGNOFF OPEN, 27 checks passed, only the mutant check open
  (25 of 30 against a bar of 26). Its pending row (`tb/pending`) starts with
  `tool:` because the check's own proof leaves the five survivors undecided
  at this size, on the command's version 1.6d, again in this run. The
  project's own proofs (`make survivor-proofs`, runs 09 and 13) prove all five
  survivors equivalent under the interface's legal inputs. Every figure
  repeats run 14's, and the layout is byte for byte run 14's.
- ECO revision: SIGNOFF OPEN, 28 checks passed (the frozen check and the
  ECO's goals among them) and the same mutant row. The ECO stage again found
  nothing to repair, so it added, moved, resized and removed no cell. Its own
  checks pass, and hold at FF is +8.0 ps at the ECO's 10 ps uncertainty.
- 1,056 MHz grade: SIGNOFF OPEN, 27 checks passed, only the mutant check open
  under the same `tool:` row (same RTL and testbench). The project's
  scan-shift, four-state, target and same-floorplan checks pass. The grade met
  947 ps with LVT and RVT cells alone (run 20).

Closed: the specification and interface, the protocol models, the reference
model, the RTL (frozen at commit eb8e5ba and changed since only for the
measurement window, fault F6 of the design review), the testbench, the base
layout and its ECO, the 1,056 MHz grade, the hand-off views of all three
(`make handoff`, runs 19 to 21, every timing model within 0.7 ps of the flat
block at the hand-off condition, at the drivers' edges and at 20 fF), and the
project's own checks.

A dry run of CI (`.ci/run`, which calls `make test`) from a clean clone of
commit 9dea2c1 with an empty HOME passed in 1,127 s, with the grade's
placement, early sign-off and floorplan check among its parts. Later commits
add the grade's pending row and documents.

Open:

- The mutant bar of the sign-off command (a `tool:` row for each of the
  three).
- DRC coverage: each sign-off run checks 98 of the die's 486 windows of
  10 um. With further seeds (run 18), 321 windows of the base and of the ECO
  (seeds default and 2 to 10) and 331 of the grade (default, 2 to 8, 11 and
  12) have been checked, every one without a marker beyond stock blocks'. 165
  and 155 windows have never been checked. The command draws windows mostly over the
  SRAM macros or on the die's edge seldom, so more seeds reach them slowly.
- The grade's `core_clk` tree leaves 0.8 ps of the 30 ps bound in the
  project's check, and sign-off's own skew figure reads 31.1 ps, which no
  limit judges (run 21).
- The items under Known limits.

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the testbench, coverage and mutants, the window-phase case, the flow through detailed placement, the equivalence proof of that netlist, the early sign-off on the placed DEF and the floorplan and scan check, and the same placement, early sign-off and floorplan check of the 1,056 MHz grade |
| `make gds` | synthesis, floorplan, placement, clock trees, routing and the GDS of the base revision under `build/olney_pwg/` |
| `make eco` | the ECO revision on the routed base under `build/olney_pwg/eco/`, with the patched constraints of `eco/` |
| `make signoff` | rebuilds the base, its ECO and the grade to GDS, runs the sign-off command on each (six jobs each, the grade's chain beside the base's), and the project's scan-shift, four-state, target, same-floorplan and ECO checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make fast-gds`, `make fast-checks` | the 1,056 MHz grade's layout under `build/olney_pwg_fast/` with the grade's constraints, and the project's checks on it (any stage of the flow runs for the grade as `fast-STAGE`) |
| `make handoff` | the hand-off views of the base, the ECO and the grade under `build/olney_pwg/handoff/base`, `handoff/eco` and `handoff/fast`: GDS, DEF, netlist, SPEF, abstract LEF, Liberty models at the slow, typical and fast corners, the SDC of each mode at each corner, and the check of each model against the flat block (`make handoff-base` or `make handoff-eco` builds one revision) |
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
| `doc/plan.rst` | the specification: units, memories, number formats, filter schedule, rewind and replay, late latch, clocks and resets, scan, floorplan, sizes and margins, and the ECO's repair margins |
| `doc/interface.rst` | ports, handshakes, register map, resets and every case where two requests meet |
| `doc/design_review.rst` | the review findings and later faults, with their fixes and the tests that cover them |
| `doc/protocol_models.rst` | the Murphi models of the replay rules and their results |
| `doc/integration.rst` | what the display-processor top needs, for each revision |
| `doc/release_notes.rst` | release 1.2: contents, verdicts, open items and known limits |
| `runs/runs.rst` | the table of runs, with a record of each |
| `tools/README.rst` | tool versions and which tool runs each step |

## Known limits

- Synthesis gives 77,677 cells against the plan's 52,000, even at the smallest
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
  each run (98 windows); the windows checked so far are listed in run 18.
- The timing models hold within the range that the integration notes give
  (loads up to 90 fF, data edges up to 150 ps, the clock edges that the
  hand-off constraints set), checked at 5 and 20 fF and at the drivers'
  edges in every `make handoff` (run 19). No display-processor top has read
  the views.
- The grade's netlist has 80,486 cells, 3.6% more than the base's, and starts
  at 53.0% in the base's outline. Its setup slack at SS is +12.7 ps in
  sign-off and +6.4 ps on the flow's own extraction.
