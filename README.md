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

The routed base layout of run 10 (`make doc-picture`, drawn by
`flow/final_picture.tcl`): placement density of the standard cells in 5 um
bins, with the wiring and the supply mesh hidden. The macros are labelled by
group: the sample ring in the south-west corner, the snapshot row along the north
edge and the covariance banks in the middle of the centre band. Inputs enter on
the west edge and the homographies leave on the east edge.

## Targets and results

Figures are from run 10, `make signoff` from a clean checkout of commit
816e6d1, which built and judged both revisions (`runs/10_release_signoff.rst`),
unless the Run column names another run. The run records are in `runs/`.

| Target | Specification | Base revision | ECO revision | Run |
| --- | --- | --- | --- | --- |
| core_clk | 960 MHz (1,041.6 ps), setup at SS with 5% OCV and 30 ps uncertainty | setup slack +23.3 ps (func, SS) | +23.3 ps (func, SS) | 10 |
| Worst setup path | | `u_mac_engine.g_lane[3].u_lane.coefficient_q[19]` to `high_q[34]`, +23.3 ps | the same path, +23.3 ps | 10 |
| Hold | base 5 ps, ECO 10 ps uncertainty, at SS and FF | +6.6 ps (func and shift, FF), `u_reg_file.reg_rdata[13]` to `reg_rdata[11]` (scan input) | +3.2 ps (func and shift, FF), `u_imu_in.ready_port` to a scan input in `u_mac_engine` | 10 |
| cfg_clk and the shift mode | 100 MHz | setup +546 ps (shift, SS), hold +6.6 ps (FF) | setup +546 ps (shift, SS), hold +3.2 ps (FF) | 10 |
| Port budgets | inertial 550 ps, pose 450 ps, strobe 420 ps, homography 420 ps, register port 4.0 ns | constraints and sdc checks pass, port-register skew 11.2 ps | constraints and sdc checks pass, port-register skew 11.2 ps | 10 |
| Signal transition | base 200 ps, ECO 150 ps | electrical check passes, 0 pins over 150 ps in the flow | electrical check passes at 150 ps | 10 |
| ECO changes | at most 3% of instances added, 2% moved | | 1 cell added (0.001%), 0 moved, 0 resized, 2 nets rerouted; the own check passes | 10 |
| ECO setup | no endpoint that met setup in the base fails; WNS >= 0 in every mode | | all 123,516 endpoints that met setup in the base still meet it; WNS +15.5 ps func, +537 ps shift (flow figures, own check) | 10 |
| Outline | 1.5:1 at 52% starting utilization | core 262.3 x 174.7 um, die 266.7 x 179.0 um (47,733 um2, the frozen outline); 52.5% at the start | same outline (frozen check) | 10 |
| Routing layers | signals on M1 to M7 | routing check passes | routing check passes | 10 |
| SLVT share | at most 32% of cells | 0% | 0% (no SLVT cell allowed in the ECO) | 10 |
| Hold buffers | under 10% of cell area | 3.9% | 3.9% (one more buffer) | 10 |
| Static IR drop | 2% per rail | 1.24% (8.7 mV) VDD, 1.16% VSS | 1.24% (8.7 mV) VDD, 1.16% VSS | 10 |
| Throughput | lane-cycles per propagation at most 1,200 | 212 cycles x 4 lanes = 848 | same RTL | 10 |
| Late latch | homographies loaded for edge 96 | last step at edge 83, 12 edges of margin (warp unit test) | same RTL | unit test |
| Measurement window | 128 ms | 1,024 samples (128.0 ms): ages 1,023 and 1,024 served, 1,025 dropped | same RTL | testbench |
| Cells | about 52,000 planned, at most 104,000 | 77,677 after synthesis, 14,449 registers | 1 cell added | 10 |
| DRC, LVS, router | no marker beyond stock blocks' | 0 (the deck ran on 98 of 486 windows), pass, 0 | 0 (same sample), pass, 0 | 10 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.8% of branches | same | 10 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 20 of 20 (open, see Status) | same | 10, 09 |
| Clock skew (the plan's tree bound) | 30 ps at SS | 37.1 ps, missed (see Status) | the base tree, frozen | 10 |
| Scan | 8 core_clk chains within 2%, one cfg_clk chain | 7 x 1,795 and 1,796, 88; every bit shifted through | the base chains (frozen logic) | 10 |
| Power | | 97.0 mW at TT on the workload (estimate: the SRAMs' figures are the specification's) | 97.0 mW (estimate) | 10 |

## Status

Neither revision is signed off. Run 10, `make signoff` from a clean checkout
of commit 816e6d1, gave:

- Base revision: SIGNOFF OPEN, with 26 checks passed and the mutant check open
  at 25 of 30 against a bar of 26. Its pending row (`tb/pending`) starts with
  `tool:` because the check's own proof leaves the five survivors undecided at
  this size. The project's own proofs (`make survivor-proofs`, run 09) prove
  survivors 7, 12, 22 and 30 equivalent under the interface's legal inputs.
  Survivor 14 rests on a proof of `warp_mul4` that assumes its readers' timing,
  and the readers' own proof is not written. The scan-shift and four-state
  checks pass. The target check fails on one item: the core_clk skew is
  37.1 ps at SS against the tree's bound of 30 ps, listed in `tb/pending`.
- ECO revision: SIGNOFF OPEN, with 27 checks passed (the frozen check
  among them) and the same mutant row, for the base's RTL and testbench. The
  ECO's own checks pass: 1 cell added and none moved against 100,497 base
  cells, every endpoint that met setup in the base still meets it, setup WNS
  is positive in both modes, and the grid and macros are unchanged. The ECO
  revision therefore stands with only the allowed `tool:` mutant row open, at
  10 ps hold uncertainty and a 150 ps transition limit.

The lock check found no lock folder beside the clean checkout's folder and was
not applicable there. It passes when run from the working checkout on the
same files (`signoff run ... --only lock`, both configurations).

Closed: the specification and interface, the protocol models, the reference
model, the RTL (frozen at commit eb8e5ba and changed since only for the
measurement window, fault F6 of the design review), the testbench, the base
layout and its ECO, the hand-off views of both revisions (`make handoff`, run
08, every timing model within 3 ps of the flat block) and the project's own
ECO checks.

Open: the mutant bar (survivor 14's readers' proof), the clock skew target,
and the items under Known limits.

Commits after 816e6d1 change documents, run records, the pending list's rows
and the survivor proofs, not the RTL, the testbench, the constraints or the
flow (one comment in a hand-off script aside), so run 10's figures hold for
them.

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the testbench, coverage and mutants, the flow through detailed placement, the equivalence proof of that netlist, the early sign-off on the placed DEF and the floorplan and scan check |
| `make gds` | synthesis, floorplan, placement, clock trees, routing and the GDS of the base revision under `build/olney_pwg/` |
| `make eco` | the ECO revision on the routed base under `build/olney_pwg/eco/`, with the patched constraints of `eco/` |
| `make signoff` | rebuilds both revisions to GDS, runs the sign-off command on each, and the project's scan-shift, four-state and target checks and the ECO's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make handoff` | the hand-off views of the base and ECO revisions under `build/olney_pwg/handoff/base` and `handoff/eco`: GDS, DEF, netlist, SPEF, abstract LEF, Liberty models at the slow, typical and fast corners, the SDC of each mode at each corner, and the check of each model against the flat block (`make handoff-base` or `make handoff-eco` builds one revision) |
| `make unit` | every unit testbench in `tests/unit/` and the numeric check of the reference model |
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
- The testbench serves targets 1,023 and 1,024 samples old with a full state
  check at three snapshot phases and four phases of a steady 128 ms lateness,
  not all 32 phases, because each is a whole-ring replay and 64 of them do not
  fit the bench's 40 s. Age 1,025 is dropped at all 32 phases.
- The SRAM macros have typical-only timing views and no power model beyond the
  specification's estimates, so paths through them and the power and IR-drop
  figures are estimates. They have no layout, so DRC and LVS take them as black
  boxes at their LEF pins.
- The timing models were checked against the flat block at 5 fF loads and
  ideal input edges only, and no display-processor top has read the views.
