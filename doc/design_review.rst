===========================
Olney-PWG design review
===========================

The plan was reviewed against the requirements before design work began, and
the architecture changes that followed were reviewed again in the same way.
Each row gives a case that fails under the plan as it stood, the fix that the
Olney-PWG specification now carries, and the test or run that covers it.
Testbench runs are named by their plusargs (``+test=NAME``). Every one of the
twelve runs passed in the bench check of run 03 (Run 03: first whole sign-off
on a routed GDS), so a "Covered by" entry that names a run gives only what
that run checks. Unit tests are in the unit test folder.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A measurement 1,008 samples old has no start state in half the
       snapshot phases, because 32 snapshots 32 samples apart leave the oldest
       between 992 and 1,023 samples old.
     - high
     - Superseded by the checkpoint advance of case 1 below, and then by the
       checkpoint target of fault F6. The window is 1,024 samples
       (128.0 ms) at rewind start.
     - ``+test=window``: age 1,025 dropped at all 32 snapshot phases, ages
       1,023 and 1,024 served with a full state check at phases 31, 0 and 30,
       four poses at a steady 128.0 ms lateness (phases 5, 13, 18 and 26)
       served, and a measurement that ages out while it waits behind a
       replay. Served ages are not checked at all 32 phases in this bench,
       because each is a whole-ring replay of about 217,000 cycles and 64 of
       them would take about 85 s against the bench's 40 s. The
       ``filter_ctrl`` unit test serves checkpoint targets at other phases.
   * - R2
     - The centre band under the snapshot row had to hold the banks and three
       control units, over 80% local density, and the ring read as four rows
       was taller than the core.
     - high
     - Ring as two rows of four, control units in the west band above the
       ring, the MAC engine alone below the snapshot row, density given per
       region.
     - Run 02 (Run 02: first placement on a designed floorplan). The
       utilization in 20 um bins peaked at 83% in one bin at the east edge
       of the centre band, and the global-route overflow was 40 (17 in the
       centre band, 23 at the snapshot channel mouths). In run 03 the
       overflow at global route was 0.
   * - R3
     - R and H = A R B for two eyes take about 118 products, so two
       multipliers end the late latch near edge 109, past edge 95.
     - high
     - ``live_att`` and ``warp_gen`` share four pipelined multipliers.
     - ``+test=late_latch``, one sample swept from 40 edges before the strobe
       to edge 0, against the reference model, and the warp unit test (edge -1
       and edge 0 pair, load at exactly edge 95)
   * - R4
     - With a registered ``imu_ready`` that falls only while ``live_att`` is
       busy, samples at edges -2 and -1 are both accepted and the second
       misses slice ``k``. The pose queue had the same hole.
     - high
     - ``imu_ready`` is high for at most one cycle and stays low until
       ``live_att`` has integrated the sample (see case 2). ``pose_ready``
       falls with one free entry left.
     - ``+test=late_latch`` with ``imu_valid`` held high and two samples swept
       from 40 edges before the strobe to edge 0, ``+test=pose_burst``, and
       the unit tests of ``imu_in`` and ``pose_in``
   * - R5
     - A core reset 0.3 ns after the core raises the acknowledge clears it at
       the next edge, so the host sees zero data or the access runs twice.
     - high
     - The core-side handshake is cleared only by the register-port reset and
       the falling request. An access that meets a core reset before its
       acknowledge is carried out after it, and an acknowledged access keeps
       its data.
     - unit test of ``cfg_port`` (a four-cycle core reset over every core
       cycle of a transfer at four phases) and ``+test=reset_cfg``
   * - R6
     - A reset falling 400 ps after an edge leaves the registered
       ``imu_ready`` high at the next edge, where the sender counts a
       transfer that the cleared input register loses.
     - high
     - Three-stage reset synchronizers, ready and acknowledge registers reset
       from the second stage at E+2, the domain from the third at E+3,
       minimum length four edges.
     - ``+test=reset_core``, ``+test=reset_cfg`` and ``+test=reset_random``,
       and the unit test of ``cfg_port`` (synchronizer edges)
   * - R7
     - One propagation needs about 1,050 operand reads and 255 writes through
       eight single-port banks, so seven or eight lanes cannot reach their
       rate and spend cells for nothing.
     - medium
     - A bank read is broadcast to every lane that needs it, and the schedule
       generator counts bank ports and reports cycles for LANES 4 to 8. A
       LANES whose banks set the rate is not used.
     - The schedule generator's report, in which the lanes set the rate at
       every LANES from 4 to 8, and ``+test=workload`` in run 03, which
       measured 212 cycles per propagation at LANES 4 (848 lane-cycles
       against the limit of 1,200).
   * - R8
     - Rewriting both eyes' A and B takes 36 writes, about 2,000 core cycles,
       so a strobe in between mixes old and new entries for a slice.
     - medium
     - Shadow registers with a commit, the warp set at the next strobe and
       the filter set at the next sample boundary outside a replay.
     - unit test of ``reg_file`` (commit swept around the strobe edge, burst
       across strobes) and ``+test=commit``
   * - R9
     - A base slew target of 160 ps leaves every net between 150 and 160 ps
       to the ECO, whose moved-instance budget is 2%.
     - medium
     - The base flow repairs slew to 140 ps at SS with the sign-off limit at
       200 ps, and it starts detailed routing only with 3% of the sites free
       in every 20 um bin.
     - Run 03. The flow's final report counted 0 pins over 150 ps, and
       sign-off's electrical check found the worst slew at SS to be 130.8 ps.
       The count of hold violators at 10 ps of uncertainty against the 3%
       and 2% budgets has not been run.
   * - R10
     - The ``cfg_clk`` domain has about 90 flops against more than 750 per
       core chain, so nine chains within 2% cannot balance.
     - medium
     - The 2% balance holds among the eight ``core_clk`` chains, and the
       ``cfg_clk`` chain is as long as its domain.
     - The floorplan and scan check of run 02. The eight ``core_clk``
       chains held 1,773 and 7 x 1,774 flops (a spread of 0.06%), and the
       ``cfg_clk`` chain 88.

Findings on the revised architecture
====================================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Case 1
     - Poses 124 to 128 ms late were dropped although the ring and the
       checkpoint could serve them.
     - high
     - Checkpoint advance: before a ring sample is overwritten, the filter
       propagates the checkpoint through it if the checkpoint directly
       precedes it. The last applied target is kept separately for the order
       check. The window becomes every target still stored.
     - ``+test=window``, age 1,023 served from the checkpoint
   * - Case 2
     - A fixed 31-cycle ``imu_ready`` count ignored the generator's priority
       on the shared multipliers, so ``live_att`` could lose a sample during
       a replay.
     - high
     - ``imu_ready`` is released by ``live_att``'s completion of the
       forwarded sample.
     - ``+test=replay_strobe``, back-to-back samples around strobes during a
       replay, and the warp unit test (samples and reloads during the
       generator's claim)
   * - Case 3
     - The timestamp search picked the wrong sample across the 2\ :sup:`32`
       us wrap.
     - high
     - "Not later" is a non-negative signed 32-bit difference, in the
       specification, the model and the RTL.
     - ``+test=wrap`` and the unit test of ``pose_in``
   * - Case 4
     - Extrapolation started at the sample's arrival time, which is wrong
       when ``imu_ready`` has held the sample.
     - medium
     - Extrapolation counts from the sample's timestamp converted to core
       time, with an offset that follows the smallest recent difference
       between arrival and timestamp, ``offset = min(offset + 8, arrival -
       timestamp x 960)`` modulo 2\ :sup:`32`, so a held sample does not
       change it.
     - ``+test=held`` and the unit test of ``imu_in`` (offset tracker)

Findings on the spare cells and the metal ECO revision
======================================================

The plan's sections on spare cells and on the metal ECO revision, with the
interface's ``CONTROL`` register, were reviewed against the requirements in the
same way before the spare stage and the patch were written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``ID`` changes from 0x4F504731 to 0x4F504732, which clears bit 0. An
       OR into the read-data register's D input, as the plan's gate table
       gave, cannot clear it, so ``ID`` would read 0x4F504733.
     - medium
     - Bit 0 takes an AO22 that masks the old value during a read of
       0x0000 and adds ``HOLD_OUTPUT`` during a read of 0x0009. Bit 1 takes
       an OR2 of the read of 0x0000.
     - The equivalence of the metal ECO's netlist with the patched RTL, and
       the patched bench's ``ID`` check.
   * - S2
     - A term of the address decode and the bit alone would put a 1 into
       the read data of a write to 0x0009 or 0x0000, which must read 0.
     - medium
     - Every read-back term is a product with the request and the inverted
       write strobe.
     - As S1, and the patched bench's writes to 0x0009.
   * - S3
     - A gate on the root of the load enable would also block the reset of
       the output registers and the slice counter if the root carried them.
     - medium
     - The patch gates only the load decode, at the net where it enters the
       select gates of the 439 output registers, and leaves its other loads
       (the state and the slice counter) on the old net. The script finds
       that net and checks, by evaluating the registers' D functions, at
       which value it keeps them.
     - As S1, and the patched bench's hold, release and reset cases.
   * - S4
     - The patch's new gates sit on existing paths into the read-data
       registers, and the plan budgeted only the new paths.
     - medium
     - See fault F19. The flow keeps a setup margin on every path into the
       read data.
     - Run 22 (slack before and after on the paths through the patch).
   * - S5
     - One TIELO cell ties 41 inputs in each cluster.
     - low
     - The tie net is a constant, so no slew or timing applies. Sign-off's
       electrical check judges its load like any other net's.
     - The sign-off runs of run 22.
   * - S6
     - The plan's grid of 40 x 35 um gives about 35 points over the whole
       core, many of them on macros or in macro channels, and the claim that
       every point is within about 25 um of a cluster did not hold.
     - medium
     - The stage places clusters on a 32 x 30 um grid, moves a point that
       falls on a macro, in a channel under 20 um wide or near the banks to
       the nearest free place within half a pitch, and drops points within
       half a pitch of another cluster. The plan gives the measured count.
     - The spare stage's report in every layout.
   * - S7
     - The plan's gate, depth and net counts were too low for a patch built
       only from two-input gates.
     - low
     - The patch reuses products of the address bits that the read-data
       decode already has, so it needs 20 spares. The plan gives the measured
       counts and the bound on rerouted nets.
     - Run 22 (patch report).
   * - S8
     - The ``CONTROL`` flip-flop is a spare without scan, so scan cannot set
       it, and its unknown value reaches the output registers' load and the
       read data during capture. The spare flip-flops also break the rule that
       every flip-flop but the synchronizers is on a chain.
     - low
     - Listed as a known limit of the metal ECO revision, and the spares as
       an exception of the scan section. Test generation must treat
       ``HOLD_OUTPUT`` as unknown.
     - Not covered: no test generation is run on the block.
   * - S9
     - The grade gets no metal ECO, so it keeps the old ``ID`` and has no
       ``CONTROL``, and "the ECO revision" became ambiguous.
     - low
     - The specification says that the grade keeps ``ID`` 0x4F504731 without
       ``CONTROL``, and names the timing ECO revision where it means it.
     - Document only.

Faults found later
==================

These faults were found by runs and models after the RTL and the flow had
been written. None of them changes the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Synthesis folded the reset synchronizer's scan bypass into an OA222
       whose redundant term kept ``core_rst_n`` live after the functional
       case analysis on ``scan_mode``, so the raw pin reached 4,352 core
       flops in run 03.
     - high
     - Each bypass output is one kit AND-OR cell (``AO22x1_ASAP7_75t_R``)
       instantiated in the synchronizer, which synthesis keeps whole
       (commit f3c60e0).
     - Sign-off's crossing check, whose next whole run has not been made.
   * - F2
     - A live-attitude reload taken after a newer sample's integration
       erased that sample from the live attitude. The protocol model found
       it (Protocol models, section Counterexamples).
     - high
     - The reload carries the filter's sample number, and ``live_att``
       drops a reload whose number is not that of the newest sample it has
       integrated (commit 0b3ddca).
     - The warp unit test, which drives stale and current reloads and
       fails with the check removed (147 failures).
   * - F3
     - In the mutant check's build, every covariance word but the first of
       each snapshot row was stored as zero. Synthesis writes the row's
       variable part-select as a select with a negative signed offset, and
       the simulator of that build (Verilator 5.046) truncates the offset to
       five bits. The fault is the simulator's, and the RTL was correct.
     - low
     - The write is a decoded loop with no variable offset. The RTL's
       function did not change (commit eb8e5ba).
     - The mutant check's reference runs. After this fix they still fail
       on that reading for another cause, a difference after a measurement
       update, which stands as a pending miss of the mutant check.
   * - F4
     - Hold in the shift mode failed by 59 ps at SS from ``scan_in[2]``,
       because the flow repaired hold only under the functional
       constraints. ``core_rst_n``, ``scan_in[1]`` and ``scan_in[2]`` met
       logic with no port buffer. Both were seen in run 03.
     - medium
     - Hold repair under the shift-mode constraints as well, and a check
       that every input port has a buffer of its own (run 04). Shift-mode
       hold from the scan inputs was then 3.9 ps at FF in run 05 and
       -1.1 ps in a partial sign-off of run 06, because the re-routes after
       the repair at global route took up to 9 ps from those paths, and the
       flow's estimate of the clock skew between the input delay's
       reference and a chain's first flop was about 10 ps short. Each scan
       input now has four more buffers behind its port buffer, and the
       shift-mode repair keeps 15 ps in hand.
     - Sign-off's slack check (run 06).
   * - F5
     - Static IR drop at the covariance bank cluster was 2.59% on VDD and
       2.30% on VSS in run 03, against the limit of 2%, with the worst point
       at bank 2.
     - high
     - Wider M5 straps and M6 straps twice as dense (run 05, 1.83% on VDD),
       then M8 straps twice as dense, because the banks' current climbs
       through few M7-M8 crossings. The drop was 1.25% (8.7 mV) on VDD and
       1.16% on VSS in a partial sign-off of run 06, which leaves 5 mV for
       the ECO's cells and for the top.
     - Sign-off's IR check (run 06).
   * - F6
     - A pose 128 ms late has a target 1,023 or 1,024 samples old, and a
       target 1,024 samples old was dropped because its ring slot was gone,
       so about half of the poses at a steady 128 ms lateness were lost.
       The frozen RTL also advanced the checkpoint soon after each sample, so
       between samples the checkpoint did not hold that target's state.
     - high
     - The checkpoint keeps its sample's timestamp, a target with no stored
       sample is the checkpoint's sample when the checkpoint sits just before
       the oldest stored sample and is not later than the pose, and the
       advance waits for an offered sample (commits cfd4589, 1e9556c,
       cda54ca). The sender must offer a sample without waiting for
       ``imu_ready`` (Olney-PWG interface, section Inertial samples).
     - ``+test=window`` (see R1), the ``filter_ctrl``, ``pose_in`` and
       ``imu_in`` unit tests, and both protocol models, whose new findings
       switches each end in an error trace.
   * - F7
     - The interface said that ``imu_ready`` stays low while a measurement's
       search runs. The RTL has no such term, and samples are accepted
       during a search whenever the slot is free.
     - low
     - The interface and the specification now say what the RTL does. A
       target that leaves the ring during its search is dropped by rule 2.
     - The ``filter_ctrl`` unit test, which accepts samples during searches.
   * - F8
     - Sized from 52% utilization, the netlist after the F6 change grew the
       die to 48,163 um2, against the specification's outline of 47,733 um2.
     - medium
     - The core is given as the outline frozen with the RTL (262.332 x
       174.69 um). This netlist starts at 52.5%.
     - The floorplan check in CI and sign-off's goals (die area).
   * - F9
     - The ``core_clk`` tree met its 30 ps skew bound on the flow's wire
       estimates and spread to 37.1 ps at SS once extracted (run 10). The
       tree and the repairs were judged on the platform's layer values,
       while the finish and sign-off extract with its rules file, so leaves
       near the root came earlier and the deep leaves at the covariance
       banks later than the tree had planned.
     - medium
     - Every layout stage estimates its wires from the extraction rules.
       The extracted skew is 22.9 ps at SS and 23.0 ps at FF (run 11).
     - The project's target check (skew at every corner and mode), run in
       ``make signoff`` (run 14).
   * - F10
     - The gate-level window run of the routed base took 1,159 to 1,185 s
       against the sign-off command's 1,200 s time-out, and one timed out, so
       the release sign-off passed or failed with the machine's load (run 16).
     - medium
     - Every configuration sets a patience of 3 (3,600 s), and the Makefile
       pins the command's job count.
     - The release sign-off, ``make signoff`` from a clean checkout.
   * - F11
     - Synthesis of the grade at 947 ps counted every output budget from the
       clock source and took the whole tree's depth off it, so
       ``imu_ready`` was due 63 ps after the edge, out of reach, and
       synthesis stopped aiming at the clock for every path. The lanes'
       accumulate came out 583 ps over the clock (run 17).
     - high
     - The grade's synthesis takes the clock latency as zero, so that port
       budgets count from the registers' edge as the constraints do behind
       the tree. The base's netlist is unchanged.
     - Run 17 (synthesis at 947 ps meets the clock by the estimate) and
       run 20 (the grade's layout meets it).
   * - F12
     - The pin placer's result follows the netlist, so the grade's pins left
       the base's positions (762 of 944 pins moved), and the top could not
       take either grade without a floorplan change.
     - high
     - The grade copies every pin from the base's pin stage.
     - The same-floorplan check (pins, macros, power grid) in
       ``make fast-checks``, seen to fail on a moved pin, macro and strap
       (run 20).
   * - F13
     - The shift-hold repair's guard stopped the grade's tree stage because
       functional setup at FF moved from 204.5 to 204.3 ps.
     - low
     - A worst slack may move where it stays above the repair's own margin.
       Totals may not get worse.
     - Run 20, and the base's layout, which the change leaves as it was.
   * - F14
     - With a slew target of 130 ps, slew buffers at the north mouth of a
       ring channel sent wires along the ring's north edge, and the gcell that
       the edge cuts at its north-east corner overflowed by one track. The
       macros are frozen, so the gcell cannot be aligned.
     - medium
     - The grade repairs slew to the base's 140 ps, which the ECO revision's
       sign-off read as 144.7 ps at worst under 150 ps.
     - Run 20 (global route without overflow, no pin over 150 ps).
   * - F15
     - The hand-off constraints' plain port delays counted from an insertion
       delay measured at an ideal clock edge, while the block's budgets
       follow the edge that the clock driver gives, so a model read up to
       8.9 ps away from the flat block at the drivers' edges. The model
       check's damaged copy moved only a rise arc, so it failed by 13.6 ps
       instead of 20 ps.
     - medium
     - The insertion delay is measured behind the clock driver's edge, which
       the hand-off constraints set. The check compares every port at the
       hand-off condition, at the drivers' edges and at 20 fF, and three
       damaged copies fail each in its own condition.
     - ``make handoff`` (run 19).
   * - F16
     - With the spare cells, the gcell that the sample ring's north edge cuts
       at its north-east corner overflowed by one track in the grade, as in
       fault F14.
     - medium
     - A soft blockage of 7.4 x 5.4 um keeps cells off that corner in every
       layout.
     - Run 22 (global route of every layout without overflow).
   * - F17
     - The snapshot row is meant to sit on the gcell grid, but the macro
       stage snaps it to the 2.16 um track grid afterwards (south edge at
       90.72 um, not 92.34 um), so the gcells along its south edge are cut.
       With the spare cells and the read-data margin they overflowed by one
       track at two places.
     - medium
     - A soft blockage keeps the 5.4 um under the row's south edge free of
       cells. The row stays where it was, since a place on both grids would
       move it by 8.64 um.
     - Run 22.
   * - F18
     - The register port's core-side registers and the read-data registers
       stand in several groups between the north pins and the banks, not
       under the north pins as the spare plan assumed, so the first patch's
       gates stood 25 to 50 um from their loads.
     - medium
     - Register-port clusters go to every 25 um bin that holds three such
       registers, and each read-data register gets an AO22, an OR2 and an
       inverter beside it.
     - Run 22 (patch report).
   * - F19
     - The first patch built its address decode from the address bits in
       ten levels of two-input spares and missed setup into the read data
       by 1,172 ps. With the existing products reused it still missed by
       74.5 ps, since the read-data paths had about 10 ps of slack and the
       patch's AO22 stands at the D input.
     - high
     - The patch reuses every net of the read-data decode that is already a
       product of the address bits (found by their truth tables), and the
       flow keeps 120 ps free on every path into the read-data registers.
     - Run 22 (slack before and after on the paths through the patch).
   * - F20
     - Spare cells whose pins the held wires cover cannot be reached
       (DRT-0073 on a NOR2).
     - low
     - The ECO stage leaves such a spare out and builds the patch again
       (at most eight attempts), and records each attempt.
     - Run 22 (the first attempt left one NOR2 out).
   * - F21
     - A net of the scan enable tree drove 66 pins after the read-data
       margin changed the netlist, against the flow's bound of 64.
     - low
     - The repair behind the tree bounds every net's fanout at 64.
     - The check in the repair stage behind the tree, in every layout.
   * - F22
     - The first patch that met timing gated the load decode ahead of the two
       select gates, whose buffer trees also reach the slice counter, so
       ``STROBE_IGNORED[31:16]`` stopped counting under ``HOLD_OUTPUT``
       (review finding S3 in the layout). The register-map case on the
       patched netlist failed four times, and the equivalence check left the
       patch undecided.
     - high
     - Each select gate gets a spare copy fed by the gated decode. The copy
       takes over only the tree branches that reach the output registers
       alone, and a branch that reaches both is split further down.
     - The patched register-map case on the metal ECO's netlist, and the
       equivalence of that netlist with the patched RTL (run 22, run 23).
   * - F23
     - A scan input's port buffer (BUFx2) drives the wire from the pin to the
       delay buffers beside its chain's first flop. In the base with spares
       sign-off read 134.7 ps of slew at SS there, and after the timing ECO
       had buffered that wire 153.0 ps against the ECO's 150 ps limit, while
       the flow's own estimate read 144.5 ps (run 23).
     - medium
     - The scan inputs' port buffers are BUFx4. With them the timing ECO finds
       no pin over its 140 ps target and adds no cell (run 24).
     - Sign-off's electrical check of the timing ECO (run 24); the whole
       sign-off of the fixed layouts is not yet run.
   * - F24
     - Sign-off's rtl check of the base failed in run 23 with 2,777 registers
       of each side left without a partner and 1,224 next states "differing"
       through them, while the machine also ran other checks beside the
       sign-off. The same check alone on the same layout passed (7 of 7
       items, 1,416 s), as did the grade's in the same run.
     - medium
     - The release sign-off runs with nothing else on the machine. The
       result of a check that depends on the machine's load is recorded as
       a weakness of the command's rtl check. It recurred in run 25's
       recording run of the metal ECO (2,778 registers of each side
       without a partner, beside DRC seeds, a CI dry run and the hand-off
       build); the folders of the failing runs hold a further read of the
       RTL that the passing runs lack. It recurred in run 27 on the grade,
       with only the base's and the grade's sign-offs on the machine, as in
       run 26 where it passed: 1,224 next states "differing" through 2,777
       registers of each side without a partner, on a final netlist, DEF
       and synthesis netlist byte for byte those that passed in run 26. The
       failing run's folder holds the second read of the RTL with a
       flattening optimisation and a conflict limit of 100 where passing
       runs used 3,000. So the check's verdict varies on identical inputs
       (failures so far in run 23's base, run 25's metal ECO and run 27's
       grade, every other run of it on the layouts with spares passing). What
       makes it take the second path was not found. On those layouts it
       passed in most runs, and the command fails a pending row under which
       nothing fails, so no row held it then. It
       recurred on run 28's base (the first layout of the RTL with the F33
       to F35 mends), with the same second read, while the grade's check in
       the same run passed, on run 29's timing ECO and metal ECO, each
       beside the other's sign-off, and on run 30's base at a patience of 6.
       The second read began about 100 minutes after the first read ended
       in run 28's base and run 29's timing ECO, and about 115 minutes after
       it at a patience of 6, so the command's time-out does not decide it.
       On the RTL with the F33 to F35 mends it failed on every 960 MHz
       layout and passed on the grade's. On run 31's layouts (the F38 mend)
       it took the second read on the base and on the grade, about 170 and
       140 minutes into the check, and failed on both with the same counts.
       The check's points list shows why the registers have no partner: in
       the second read a two-dimensional register keeps one flat index
       (``u_live_att.gyro_bias_q[82]`` against the netlist's
       ``[0][0]``), and registers that drive a wire between units are named
       after that wire (``live_q``, ``q_diag``, ``gyro_scale``). Why the
       check takes the second read is not shown. In the same run the
       timing ECO's check, on a final netlist with the base's cells, read
       the RTL once and passed (13,734 of 14,468 next states proved, 734
       points on the random runs), while the metal ECO's failed as the
       base's (2,778 registers, its new flip-flop among them). The locked
       list of open items allows rows for the rtl check of the layouts of
       the changed RTL. In run 32 (the F40 mend) the base's and the grade's
       checks took the second read (the checks ended after 8,700 and
       8,845 s) and failed with the same counts, while the timing ECO's read the RTL once
       and passed its items (728 points on the random runs); in that run's
       first attempt the grade's had read it once and passed. After run 32
       the base, the metal ECO and the grade have rows in ``tb/pending``,
       and the timing ECO has none, since the command fails a row under
       which nothing fails. Standing in: ``make
       synth-equivalence`` proves the synthesized netlist equal to the RTL,
       which with the command's equiv check of the final netlist covers the
       base and the timing ECO; it fails against the metal ECO's patched RTL
       (``make synth-equivalence-fault``). The metal ECO has its two-step
       equivalence in ``make metal-checks``.
     - Runs 23 (the check again alone), 25, 27, 28, 29, 30, 31 and 32.
   * - F25
     - The metal patch joins weak drivers to long new wires: the write data
       and write strobe registers' QN outputs, the core reset, the decode
       products and x1 spares each drive a wire across the centre to the
       load gate in the east band. Sign-off read 35 pins over the 150 ps
       limit at SS (worst 388.5 ps at a spare inverter's input) on run 23's
       metal ECO, and the flow did not measure slew after the patch.
     - high
     - Fixed in run 25. The patch script keeps every wire within its
       driver's reach (18 um from an x1 spare, 48 um from an x2 one, 15 um a
       unit of strength from an existing net's pins) and serves a further
       sink by a chain of spare repeaters; the register port's logic and the
       new flip-flop stand beside the decode, and single bits come from the
       copies of their registers nearest to it. The stage fails on any pin
       over the limit in any scene (make metal; make metal-faults builds the
       patch at five times the reaches and sees the stage fail on 20 pins).
       Run 25's patch: no pin over the limit in the flow's extraction, worst
       patch pin 121.9 ps at SS.
     - Run 23 (sign-off's electrical check of the metal ECO, which found
       it); run 25 and make metal-faults (the fix and the stage's fault
       run).
   * - F26
     - The project's own equivalence job of the metal ECO gave the checker the
       patched synthesis's stage hints for a netlist that comes from the
       base's synthesis. The register names agree (all 14,524 but the new
       bit), the net names do not, and the checker found no relation between the
       registers and ended undecided (runs 22 and 23).
     - medium
     - The job takes two steps: the patched synthesis against the patched
       RTL with its own hints, then the metal ECO's netlist against the
       patched synthesis without hints. Both pass.
     - Run 25 (both steps); make metal-faults (the second step fails on a
       copy with an AND2 for the OR2 of read-data bit 1).
   * - F27
     - No spare cluster stands between the register port's cluster and the
       east band's clusters: the grid points near 210, 77 and 242, 77 um are
       dropped because those denser clusters (at 204.5, 63.8 and 251.4,
       87.5 um, cell origins a few um off) stand within half a pitch of them,
       the grid's rule against doubled clusters. The held
       value reaches the load gate by four BUFx2 hops, 134 um round the
       south, and the worst path through the patch keeps +39.6 ps at SS
       (with OR2 repeaters it kept +5.9 ps).
     - low
     - Not changed: the patch is built from spares near its loads and
       meets setup and slew. A chain takes a buffer where one stands within
       25 um more than an OR2 or AND2. A later spare plan should put a
       cluster between the two.
     - Run 25 (attempts P7 and P8).
   * - F28
     - From a clean checkout, ``make signoff-metal`` ran the sign-off with
       no design description of the patched copy: the Makefile read the
       metal stage's rules before the file that names
       ``build/olney_pwg/metal/design.json``, so the rule's prerequisite was
       empty, and every check of the metal ECO's sign-off stopped with an
       error. The working folder had the file from earlier runs.
     - high
     - The Makefile reads the metal ECO's sources first (commit 2f7c3b4).
     - Run 26 (the first metal sign-off failed; after the fix, with the file
       deleted, make built it and the sign-off ran).
   * - F29
     - ``make signoff`` judged the base, the timing ECO and the metal ECO
       one after another, beside the grade, to keep two whole sign-offs at a
       time: about six hours with each taking about two, against the four
       that the release asks for.
     - medium
     - Two chains side by side: the base and then the timing ECO, the grade
       and then the metal ECO, which needs the timing ECO's layout but not
       its sign-off (commit d4ce23b).
     - Run 26 found it; no whole ``make signoff`` has run with the new
       chains.
   * - F30
     - The clock edges that the hand-off constraints set at the clock pins
       grew from 23.9 ps on ``core_clk`` and 30.9 ps on ``cfg_clk`` at SS
       (release 1.2, run 19) to 73.5 ps and 55.2 ps (release 1.3, run 25's
       views). The ``core_clk`` pin stands on the north edge at x = 104.9 um
       as the floorplan puts it, and its one load, the tree's root buffer,
       stands at 129.9, 88.2 um, about 130 um of M6 and M7 away. The top's
       clock driver carries that wire, and the edge lies beyond the 0 to
       60 ps over which run 19 compared the models. What moved the root
       between the releases was not traced.
     - low
     - Not changed in release 1.3: every limit is met, and the hand-off
       constraints and models carry the edge. The integration notes give
       it. A later layout should put the root buffer beside the pin.
     - Run 25's views (``scripts/integration_tables.py``).
   * - F31
     - The smallest port hold margin of the hand-off views fell from
       13.4 ps in the base and 8.4 ps in the ECO revision (register port
       inputs, release 1.2, run 19) to 8.1 ps, 3.1 ps and 2.4 ps in the
       base, ECO and metal ECO revisions (inertial inputs at the fast
       corner, release 1.3, run 25's views). The block's own hold checks
       pass; the figure is what the top has left against a hold budget of
       0 at those inputs. The cause was not traced.
     - low
     - Not changed in release 1.3. The integration notes give the figures.
     - Run 25's views (``scripts/integration_tables.py``).
   * - F32
     - ``make signoff``'s metal chain stopped with "No rule to make target"
       for the timing ECO's final netlist: the ECO stage writes it beside
       its DEF, but no rule named it, so the metal stage found it only where
       the ECO layout already existed. In run 27 the metal chain reached the
       metal stage while the other chain was still signing off the base, and
       the metal ECO's sign-off did not run.
     - high
     - The ECO stage's rule names the netlist as written beside its DEF
       (commit 75d4f14). ``make -n signoff-metal metal-checks`` on an empty
       build folder stopped on the missing rule before and passes after.
     - Run 27.

   * - F33
     - ``live_att`` read the active ``GYRO_SCALE`` at its rate step and the
       active ``HALF_DT`` at its half-angle step three edges later, and the
       filter takes a pending filter commit one edge after the rate step of
       the sample that brings it. After a commit of ``GYRO_SCALE`` 131072 and
       ``HALF_DT`` 33554, a sample with gyro x = 16000 and y = -9000 was
       integrated with the old scale and the new half step, at LANES 4 and
       8. ``LIVE_Q``, and every slice extrapolated from it, held an attitude
       that neither set gives until the reload after the filter had caught
       up.
     - medium
     - ``live_att`` registers ``HALF_DT`` at the rate step, so both steps
       use the set that is active there (commit 7c9f416). The specification
       now says that the sample at which a take happens may be integrated
       with the old set or the new one. No other unit reads the filter or
       warp set at two edges of one computation with a take between them.
     - ``+test=commit`` (two commits taken by a turning sample, ``LIVE_Q``
       read while the filter lags) and the same run at LANES 8 by
       ``make bench-lanes``. Both failed before the fix and pass after.
   * - F34
     - At 1,056 MHz with ``PHOTON_OFFSET`` = 10,560,000 (10 ms), samples
       turning at 3.9 rad/s gave homographies 4,088 LSB (about 3.9 mrad)
       past the attitude at photon time after the first sample, and 10 LSB
       more after each further sample 25 us apart. The time base took 960
       cycles per microsecond in every grade: ``stamp_core`` in ``imu_in``
       (ts x 960) and the generator's time factor (586,406, one half cycle at
       960 MHz), with the same constants in the reference model. The 10 ms
       counted as 11 ms, and each sample's core time fell further behind its
       arrival, so the interval grew until the clamp.
     - high
     - Both constants follow the define ``OLNEY_CYCLES_PER_US`` (960 when it
       is not given). The grade sets 1056 in its synthesis, its equivalence
       jobs and its design description, and the testbench takes the figure
       from the clock period (commits 2d781e4 and e74ef19). The base's
       synthesized netlist is unchanged byte for byte.
     - ``+test=held`` (check F34, commit d52ed6e) in the grade's sign-off
       bench, which failed with 42 errors before the fix and passes after.
       At 960 MHz it passes before and after. CI runs the grade's bench by
       ``make fast-bench``.
   * - F35
     - The checkpoint holds the oldest stored sample T, and a measurement
       between T and T + 1 arrives with one sample offered during its
       search. The sample took T's slot before the search, which probed the
       oldest slot last, read it. The search reported no answer and named
       T - 1, so the measurement was dropped for the window, although T was
       1,024 samples old at the rewind start and the checkpoint holds its
       state. At four lanes a sample offered 1 to 32 edges after the
       measurement's transfer was dropped, at eight lanes 0 to 32.
     - high
     - ``pose_in`` reads the oldest sample first, with the window taken
       again if its slot is already rewritten (its later probes: fault F38).
       ``filter_ctrl`` keeps a found target up to 1,024 samples old in the
       window and takes the checkpoint's timestamp for a target on the
       checkpoint. Both protocol models serve such a target from the
       checkpoint.
     - ``+test=window`` (offset +1), ``make window-search`` (offsets -3 to
       +100 at four and eight lanes), the ``pose_in`` and ``filter_ctrl``
       unit tests.
   * - F36
     - The base's starting utilization in run 28 is 52.9% in the outline
       frozen at 52.0%, outside the 0.5 points that the project's target
       check allows, so that check fails on the base. Synthesis of the RTL
       with the F33 to F35 mends gives 80,485 cells by synthesis's own count,
       against 77,623 before, 77,786 with F33 alone and 78,323 with F35
       alone (sign-off counts 20 fewer: 80,465 against 77,603).
     - low
     - The outline stays frozen, because the timing ECO, the metal ECO and
       the grade keep the base's floorplan. With the F38 mend synthesis gave
       77,059 cells and 52.4% (run 31); with the gravity mend (F40) it gave
       78,247 cells and 52.6% at the synthesis's default effort, since a
       change of the text draws the cells anew. Synthesis now runs at high
       effort, which also builds at the default effort and keeps the better
       by period x area: 76,844 cells, and the base starts at 52.4% in the
       frozen outline (run 32), inside the check's 0.5 points.
     - Run 28 (target check, missed), run 31 (met), run 32 (missed at the
       default effort in a trial to the scan swap, met at high effort).
   * - F37
     - The metal ECO's patch script stopped on run 28's timing ECO layout:
       "no repeater chain reaches a sink of _016648_ at (254.178, 106.38)".
       It gated the load decode, the load enable of the homography and
       slice registers, once and copied the two select gates behind it.
       The decode's net, driven by an AND3x1 at x = 227 um, lies 24 um from
       the nearest spare of any kind, and the script holds taps on an
       existing net to 15 um for each unit of its driver's strength. A trial
       that let the reach grow to twice (30 um) built the patch, and the
       metal stage then failed (setup WNS -145.8 ps at SS, 91 pins over the
       slew limit in each scene, up to 493 ps): 90 of the 91 pins were the
       loads of one select copy, an AND2x2 spare, because the tree split had
       moved the logic pins below three buffers one by one, since those
       buffers also reach the generator's state registers.
     - high
     - The patch gates each select gate at its output, in the east band
       among its tree's buffers, and so taps the select gates' x2 outputs,
       whose wires already run there, not the decode's x1 net. Held, the
       AND2 select's gate gives 0, and the NOR2 select's gives the
       complement of its other input (an OR2 and a NOR2). Where the
       branches below one buffer would put more than eight pins on a gated
       select one by one, the buffer moves whole and its branches that reach
       other registers go back to the net it left.
     - Run 29: the patch takes 27 spares and moves 11 pins, with no reach
       stretched; the metal stage passes (setup WNS +9.1 ps at SS in the
       flow's extraction, no pin over the slew limit), the metal ECO's own
       checks pass, and its sign-off passed 27 checks and failed only rtl
       (F24).
   * - F38
     - The ring is full and the checkpoint holds T, the last applied
       target; the oldest stored sample is T - 5. A measurement between
       T - 4 and T - 3 arrives, and two samples are offered back to back
       from 4 to 32 edges after its transfer at four lanes. The search read
       T - 5 first, and its last probe, of T - 4, found that slot rewritten
       and took "later" from the checkpoint's timestamp, so it named T - 5,
       which was 1,025 samples old at the rewind start: the measurement was
       counted in ``MEAS_DROPPED[15:0]``, not ``[31:16]``. A rewritten slot
       held a sample at or before the checkpoint, so the checkpoint's
       timestamp answers only when it is not later than the measurement.
     - high
     - ``pose_in`` reads the three oldest samples first, in order, and then
       halves the rest. Transfers are at least 27 cycles apart, so at most
       three samples arrive between the first read and the last probe (about
       60 cycles), and they take only slots already read; every target is
       exact for the samples stored when the search read its oldest one.
       The checkpoint's comparison no longer goes to ``pose_in``, and an
       assertion there checks that no probe after the first finds its slot
       rewritten. The reference model's search makes the same probes.
     - ``+test=window`` (two samples from edge +6), ``make window-search``
       (edges +2, +4, +6, +16, +32 and +40 at four and eight lanes; before
       the mend edge +4 failed with ``MEAS_DROPPED`` 0x00010001 against
       0x00020000), the ``pose_in`` unit test (up to three samples stored
       during a search, exact targets; on the RTL before the mend, with its
       checkpoint input held at "later", it reported 66 errors), and the grade's sign-off bench, which runs ``+test=window``.
   * - F39
     - The metal ECO's patch script stopped on run 31's timing ECO layout:
       "no repeater chain reaches a sink of _016687_ at (254.286, 107.73)".
       In that layout one of the two select gates is a NAND2x1 (x1) at
       (225.0, 99.9) um whose output drives a single BUFx6f beside it, and
       the script tapped the NAND2's net, which it holds to 15 um from a pin
       (30 um at most when the reach grows); the gated select's spare stands
       37 um away in the east band.
     - medium
     - The script gates each select tree where it starts: at the select
       gate's output, or, where that output drives a single buffer, at the
       end of that chain of single buffers, which carries the same value
       and the buffer's strength (48 um of reach from the BUFx6f).
     - Run 31: the patch takes 32 spares (9 of them repeaters) and moves 6
       pins; one tap, on the OR2x2 select's net, reaches its sink at 1.32
       times its planned reach. The metal stage passes (setup WNS +10.5 ps
       at SS in the flow's extraction, no pin over the slew limit), and so
       does ``make metal-checks``.
   * - F40
     - Gravity in ``nominal_prop`` and in the reference model was 5,141,564
       in Q8.19, that is 9.806755 m/s\ :sup:`2`, not the specification's
       9.80665 m/s\ :sup:`2` (5,141,508.9, so 5,141,509), and the model's
       comment named 9.80665. From the core reset's state and filter set,
       48 samples at rest with acceleration z = 10003 (9.7685
       m/s\ :sup:`2`) left velocity z at -144 (-3 a step), where the
       specification's number formats give -96 (-19,973 x 16,777 /
       2\ :sup:`27` = -2.497, rounded half up to -2); with ``HALF_DT``
       65535 and acceleration z = 2364 each step added -1,920, not -1,919.
       The bias is 1.05 x 10\ :sup:`-4` m/s\ :sup:`2` along z in every
       propagation.
     - medium
     - ``MINUS_GRAVITY`` in ``nominal_prop`` and ``GRAVITY`` in the
       reference model are 5,141,509. The other constants typed in as
       fixed-point numbers were checked against their formats: the unit
       quaternion and F's identity, ``HALF_DT``'s reset value (62.5 us),
       the unit scales, the default measurement noise (1 mm and 1 mrad), the
       time base (fault F34's build parameter) and the initial covariance
       diagonal. The diagonal's values give standard deviations of 0.05
       rad, 0.25 m/s, 0.0625 m, 0.005 rad/s and 0.05 m/s\ :sup:`2`; the
       model's comment named 0.5 m/s and 0.25 m and now names what the
       values give. The specification gives no initial covariance, so the
       values stay.
     - ``+test=commit`` starts with the case above and checks velocity z
       against the figures worked from the number formats, not against the
       model: -96 after the 48 samples and -7,676 over four samples at
       ``HALF_DT`` 65535. On the RTL before the mend it failed with -144
       and -7,680 at four and eight lanes (``make bench-lanes``) and at the
       grade's clock and time base. The sign-off benches of every revision
       run ``+test=commit``.
   * - F41
     - The metal ECO's patch script stopped on run 32's timing ECO layout:
       "_082254_ (OA33x2_ASAP7_75t_R) with the load decode at its keeping
       value is neither constant nor one of its inputs that it implies or
       that implies it". That select gate has its three A pins on one net,
       so it is an AND2 of that net and the OR of its B pins; the script
       took the three pins as free inputs and found no single literal. With
       tied pins counted once, the metal stage then failed on timing:
       read-data bit 1's register stands 113 um north of bit 0's, beside the
       register port's request register, and its read term went south to
       bit 0's decode and back (setup -57.0 ps at SS, 6 pins up to 160 ps
       over the 150 ps slew limit).
     - high
     - Pins tied to one net count as one input of the select gate's
       function. Where read-data bit 1 stands more than a region's reach
       (60 um) from bit 0, it takes a read decode of its own, built from
       the products nearest to it, and the read-data gates' input wires
       take their repeaters before the other patch wires, since bit 0's
       read term otherwise found no free repeater left near the decode.
     - Run 32: the patch takes 56 spares (28 of them repeaters) and moves 10
       pins; the metal stage passes with setup WNS +14.3 ps at SS (the
       timing ECO's), the worst path through the patch +62.3 ps, no pin
       over the slew limit, and 99 nets rerouted against the goal's 100.
   * - F42
     - The 1,056 MHz grade's ``core_clk`` tree on run 32's layout misses the
       skew bound that the project's target check holds it to: 31.1 ps at
       SS, 29.4 ps at FF and 28.5 ps at TT over all 14,454 register and
       SRAM clock pins, against the grade's bound of 25 ps and the base's of
       30 ps (run 31's grade: 20.5 ps at SS). By the flow's report of its
       last stage at SS, the SRAM clock pins, on copies of their nearest
       leaf buffers, arrive up to 21.4 ps after the flops' mean (the
       base's up to 7.2 ps), and the flops alone spread over 25.6 ps
       (22.5 ps after the tree's repair, on estimated wires).
     - low
     - Not mended. Sign-off's setup and hold checks time every register and
       SRAM with its own clock arrival, so the skew is inside the grade's
       timing figures, and no limit of the grade's sign-off bounds the
       tree's skew. The
       bound is the specification's own target (Olney-PWG specification,
       section 1,056 MHz grade, Placement and clock tree), which stays
       missed. A mend would build the grade's tree again and needs a new layout and
       sign-off of the grade.
     - Run 32: ``make fast-checks`` fails on the six skew targets of
       ``core_clk`` and passes its other checks.
