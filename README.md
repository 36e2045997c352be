# Olney-PWG

Olney-PWG is the head-pose predictor and warp-parameter generator of a headset
display processor. A fixed-point, 15-state error-state Kalman filter tracks
attitude, velocity, position and the two sensor biases from 8 kHz inertial
samples, rewinds and replays the stored samples when a camera pose arrives up to
128 ms late, and a late-latched generator turns the newest attitude into one 3x3
homography per eye for every 32-line display slice, 96 cycles after the slice
strobe. It is one flat block, `olney_pwg`, in ASAP7 at 960 MHz with a 100 MHz
register port, four MAC lanes, about 76,000 cells and 20 SRAM macros.

![Routed layout](doc/layout.png)

The routed layout of run 04 (`make doc-picture`, drawn by
`flow/final_picture.tcl` with the supply mesh hidden): the sample ring in the
south-west corner, the snapshot row along the north edge, the covariance banks in
the middle of the centre band, inputs on the west edge and homographies on the
east edge.

## Targets and results

Figures are from run 04, the whole sign-off of commit 4c8376e, except the
static drop, which run 05 measured after the grid change of commit 2461043.
The run records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core_clk | 960 MHz (1,041.6 ps), setup at SS with 5% OCV and 30 ps uncertainty | setup slack +25.5 ps (func, SS) | 04 |
| Hold | at SS and FF, 5 ps uncertainty | +9.9 ps worst (func and shift, FF) | 04 |
| cfg_clk and the shift mode | 100 MHz | setup +599 ps (shift, SS), hold +9.9 ps | 04 |
| Port budgets | inertial 550 ps, pose 450 ps, strobe 420 ps, homography 420 ps, register port 4.0 ns | constraints check passes, port-register skew 14.6 ps | 04 |
| Signal transition | 200 ps (flow repairs to 150 ps) | electrical check passes, 0 pins over 150 ps in the flow | 04 |
| Outline | 1.5:1 at 52% starting utilization | 52.0% at the start, core 262.3 x 174.7 um, die 266.7 x 179.0 um (47,733 um2) | 04 |
| Routing layers | signals on M1 to M7 | routing check passes | 04 |
| SLVT share | at most 32% of cells | 0% | 04 |
| Hold buffers | under 10% of cell area | 2.9% | 04 |
| Static IR drop | 2% per rail | 2.70% VDD in run 04; 1.83% VDD, 1.57% VSS after the grid change | 04, 05 |
| Throughput | lane-cycles per propagation at most 1,200 | 212 cycles x 4 lanes = 848 | 04 |
| Late latch | homographies loaded for edge 96 | last step at edge 83, 12 edges of margin (warp unit test) | unit test |
| Measurement window | 128 ms | 1,023 samples (127.875 ms), see known limits | testbench |
| Cells | about 52,000 planned, at most 104,000 | 76,027 after synthesis | 04 |
| DRC, LVS, router | no marker beyond stock blocks' | 0, pass, 0 | 04, 05 |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.7% of branches | 04 |
| Mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 20 of 20 | 04 |
| Scan | 8 core_clk chains within 2%, one cfg_clk chain | 1,774 and 7 x 1,775, 88; every bit shifted through | 04 |

## Status

The block is not signed off. Run 04, the latest whole sign-off, ends in
SIGNOFF FAIL on the static drop alone; the grid change after it passed the drop
and the layout checks that it can move (run 05), but no whole sign-off has run on
it yet. The mutant check stays open at 25 of 30 (`tb/pending`): the five
survivors change no output under any input that the interface allows, and the
check's own proof did not decide them.

Closed: the specification and interface (`doc/`), the protocol models, the
reference model, the whole RTL (frozen from commit eb8e5ba), the testbench
(twelve runs, all passing on the RTL, and on the synthesized and final
netlists of run 04), equivalence of the netlists (run 04 and the CI proof), the floorplan, grid, scan chains, clock trees,
routing, GDS and the project's own scan-shift, four-state and target checks.

Open: a whole sign-off on the final grid; the mutant bar; the hand-off views,
which `make handoff` builds but no recorded run has built; the ECO revision.

## Using the repository

| Command | What it does |
| --- | --- |
| `make test` | what CI runs: the testbench, coverage and mutants, the flow through detailed placement, the equivalence proof of that netlist, the early sign-off on the placed DEF and the floorplan and scan check |
| `make gds` | synthesis, floorplan, placement, clock trees, routing and the GDS under `build/olney_pwg/` |
| `make signoff` | rebuilds to GDS, runs the sign-off command and the project's own scan-shift, four-state and target checks |
| `make handoff` | the hand-off views: GDS, DEF, netlist, SPEF and Liberty per corner, abstract LEF and SDC |
| `make unit` | every unit testbench in `tests/unit/` and the numeric check of the reference model |
| `make model` | the Murphi protocol models (outside CI; needs Debian's `rumur`) |

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also needs the synthesis tool, the router, the
simulator and the equivalence checker named in `tools/README.rst`, with OpenROAD,
KLayout, Verilator and Yosys, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` is the only output folder.

## Documents

| Document | Contents |
| --- | --- |
| `doc/plan.rst` | the specification: units, memories, number formats, filter schedule, rewind and replay, late latch, clocks and resets, scan, floorplan, sizes and margins |
| `doc/interface.rst` | ports, handshakes, register map, resets and every case where two requests meet |
| `doc/design_review.rst` | the review findings with their fixes and the tests that cover them |
| `doc/protocol_models.rst` | the Murphi models of the replay rules and their results |
| `doc/integration.rst` | what the display-processor top needs |
| `runs/runs.rst` | the table of runs, with a record of each |
| `tools/README.rst` | tool versions and which tool runs each step |

## Known limits

- The measurement window is 1,023 samples (127.875 ms) at the start of a rewind,
  not the 128 ms of the requirements: the ring holds 1,024 samples, so a target
  1,024 samples old has already been overwritten. Older poses are dropped and
  counted (`MEAS_DROPPED`).
- Synthesis gives about 78,600 cells against the plan's 52,000, even at the
  smallest LANES (4): the register file's shadow and active sets, the four shared
  multipliers of the generator and the two nominal-state sets are larger than
  planned (`runs/01_first_synthesis.rst`). The specification's cell limit
  (104,000) holds.
- The SRAM macros have typical-only timing views and no power model beyond the
  specification's estimates, so paths through them and the power and IR-drop
  figures are estimates. They have no layout, so DRC and LVS take them as black
  boxes at their LEF pins.
- The ECO revision (10 ps hold uncertainty, 150 ps transition) is not built yet.
