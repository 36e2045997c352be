# Olney-PWG

Olney-PWG is the head-pose predictor and warp-parameter generator of a headset
display processor. A fixed-point, 15-state error-state Kalman filter tracks
attitude, velocity, position and the two sensor biases from 8 kHz inertial
samples, rewinds and replays the stored samples when a camera pose arrives up to
128 ms late, and a late-latched generator turns the newest attitude into one 3x3
homography per eye for every 32-line display slice, 96 cycles after the slice
strobe. It is one flat block, `olney_pwg`, in ASAP7 at 960 MHz with a 100 MHz
register port, four MAC lanes, about 77,700 cells and 20 SRAM macros. It comes in
two revisions: the base, judged at 5 ps hold uncertainty and a 200 ps
transition limit, and a timing ECO of the routed base at 10 ps and 150 ps.

![Floorplan of the routed base layout](doc/layout.png)

The routed base layout of run 14 (`make doc-picture`, drawn by
`flow/final_picture.tcl`): placement density of the standard cells in 5 um
bins, with the wiring and the supply mesh hidden. The macros are labelled by
group: the sample ring in the south-west corner, the snapshot row along the north
edge and the covariance banks in the middle of the centre band. Inputs enter on
the west edge and the homographies leave on the east edge.

## Targets and results

Figures are from run 14, `make signoff` from a clean checkout of commit
b16a5a2, which built and judged both revisions (`runs/14_release_signoff.rst`),
unless the Run column names another run. The run records are in `runs/`.

| Target | Specification | Base revision | ECO revision | Run |
| --- | --- | --- | --- | --- |
| core_clk | 960 MHz (1,041.6 ps), setup at SS with 5% OCV and 30 ps uncertainty | setup slack +30.2 ps (func, SS) | +30.2 ps (func, SS) | 14 |
| Worst setup path | | `u_sample_ring.read_register[96]` to `u_pose_in.not_later`, +30.2 ps | the same path, +30.2 ps | 14 |
| Hold | base 5 ps, ECO 10 ps uncertainty, at SS and FF | +13.0 ps (func and shift, FF), `u_reg_file.photon_offset_shadow[7]` to `u_nominal_prop.u_state.working_words[332]` (scan input) | +8.0 ps (func and shift, FF), the same path | 14 |
| cfg_clk and the shift mode | 100 MHz | setup +571.7 ps (shift, SS), hold +13.0 ps (FF) | setup +571.7 ps (shift, SS), hold +8.0 ps (FF) | 14 |
| Port budgets | inertial 550 ps, pose 450 ps, strobe 420 ps, homography 420 ps, register port 4.0 ns | constraints and sdc checks pass, port-register skew 8.6 ps | constraints and sdc checks pass, port-register skew 8.6 ps | 14 |
| Signal transition | base 200 ps, ECO 150 ps | electrical check passes, worst 144.7 ps at SS (a scan input's delay buffer) | electrical check passes at 150 ps, worst 144.7 ps at SS | 14 |
| ECO changes | at most 3% of instances added, 2% moved | | none needed: 0 cells added, moved, resized or removed; the own check passes | 14 |
| ECO setup | no endpoint that met setup in the base fails; WNS >= 0 in every mode | | all 123,516 endpoints that met setup in the base still meet it; WNS +25.2 ps func, +549.0 ps shift (flow figures, own check) | 14 |
| Outline | 1.5:1 at 52% starting utilization | core 262.3 x 174.7 um, die 266.7 x 179.0 um (47,733 um2, the frozen outline); 52.5% at the start | same outline (frozen check) | 14 |
| Routing layers | signals on M1 to M7 | routing check passes | routing check passes | 14 |
| SLVT share | at most 32% of cells | 0% | 0% (no SLVT cell allowed in the ECO) | 14 |
| Hold buffers | under 10% of cell area | 2.85% (4,754 buffers) | 2.85% (the base's) | 14 |
| Static IR drop | 2% per rail | 1.24% (8.7 mV) VDD, 1.16% VSS | 1.24% (8.7 mV) VDD, 1.16% VSS | 14 |
| Clock skew (the plan's tree bound) | 30 ps at SS | 22.9 ps at SS, 22.7 ps at TT, 23.0 ps at FF (target check); sign-off's figure 23.2 ps | the base tree, frozen | 14 |
| Throughput | lane-cycles per propagation at most 1,200 | 212 cycles x 4 lanes = 848 | same RTL | 14 |
| Late latch | homographies loaded for edge 96 | last step at edge 83, 12 edges of margin (warp unit test) | same RTL | unit test |
| Measurement window | 128 ms | 1,024 samples (128.0 ms): ages 1,023 and 1,024 served at all 32 snapshot phases, 1,025 dropped | same RTL | 12, testbench |
| Cells | about 52,000 planned, at most 104,000 | 77,677 after synthesis, 14,449 registers; 98,739 placed | no cell added | 14 |
| DRC, LVS, router | no marker beyond stock blocks' | 0 (the deck ran on 98 of 486 windows), pass, 0 | 0 (same sample), pass, 0 | 14 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.8% of branches | same | 14 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 20 of 20 (open, see Status); all five survivors proved equivalent by the project's own proofs | same | 14, 09, 13 |
| Scan | 8 core_clk chains within 2%, one cfg_clk chain | 7 x 1,795 and 1,796, 88; every bit shifted through | the base chains (frozen logic) | 14 |
| Power | | 96.8 mW at TT on the workload (estimate: the SRAMs' figures are the specification's) | 96.8 mW (estimate) | 14 |

## Status

Neither revision is signed off, because only SIGNOFF PASS is. Run 14, `make
signoff` from a clean checkout of commit b16a5a2, gave:

- Base revision: SIGNOFF OPEN, with 27 checks passed and only the mutant
  check open, at 25 of 30 against a bar of 26. Its pending row (`tb/pending`)
  starts with `tool:` because the check's own proof leaves the five survivors
  undecided at this size, also on the command's version 1.6d (run 11). The
  project's own proofs (`make survivor-proofs`, runs 09 and 13) prove all five
  survivors equivalent under the interface's legal inputs. The project's
  scan-shift, four-state and target checks pass, the core_clk skew among them
  (22.9 ps at SS against the tree's bound of 30 ps).
- ECO revision: SIGNOFF OPEN, with 28 checks passed (the frozen check and
  the ECO's goals among them) and the same mutant row, for the base's RTL and
  testbench. On this base the ECO stage found nothing to repair under the
  ECO's constraints (no hold end under its margin, no pin over 150 ps), so it
  added, moved, resized and removed no cell. The ECO's own checks pass: no
  endpoint that met setup in the base fails, setup WNS is positive in both
  modes, and the grid and macros are unchanged. Hold at FF is +8.0 ps at the
  ECO's 10 ps uncertainty.

Closed: the specification and interface, the protocol models, the reference
model, the RTL (frozen at commit eb8e5ba and changed since only for the
measurement window, fault F6 of the design review), the testbench, the base
layout and its ECO, the hand-off views of both revisions (`make handoff`, run
15, every timing model within 0.6 ps of the flat block), the project's own
ECO checks, and the clock skew target (fault F9: the layout stages estimate
wires from the extraction rules, run 11).

Open: the mutant bar of the sign-off command (a `tool:` row), and the items
under Known limits.

Commits after b16a5a2 change documents, run records, the pending list's rows,
the survivor proofs, the tools' step table and the way CI runs its parts (the
mutant check in a sign-off run of its own), not the RTL, the testbench, the
constraints or the flow, so run 14's figures hold for them. The hand-off
views of run 15 come from the same layouts, byte for byte.

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the testbench, coverage and mutants, the window-phase case, the flow through detailed placement, the equivalence proof of that netlist, the early sign-off on the placed DEF and the floorplan and scan check |
| `make gds` | synthesis, floorplan, placement, clock trees, routing and the GDS of the base revision under `build/olney_pwg/` |
| `make eco` | the ECO revision on the routed base under `build/olney_pwg/eco/`, with the patched constraints of `eco/` |
| `make signoff` | rebuilds both revisions to GDS, runs the sign-off command on each, and the project's scan-shift, four-state and target checks and the ECO's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views of the base and ECO revisions under `build/olney_pwg/handoff/base` and `handoff/eco`: GDS, DEF, netlist, SPEF, abstract LEF, Liberty models at the slow, typical and fast corners, the SDC of each mode at each corner, and the check of each model against the flat block (`make handoff-base` or `make handoff-eco` builds one revision) |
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
| `doc/release_notes.rst` | release 1.0: contents, verdicts, open items and known limits |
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
  specification's estimates, so paths through them and the power and IR-drop
  figures are estimates. They have no layout, so DRC and LVS take them as black
  boxes at their LEF pins. The DRC deck ran on 98 of the die's 486 windows.
- The timing models were checked against the flat block at 5 fF loads and
  ideal input edges only, and no display-processor top has read the views.
