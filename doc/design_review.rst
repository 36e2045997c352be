===========================
Olney-PWG design review
===========================

The plan was reviewed against the requirements before design work began, and
the architecture changes that followed were reviewed again in the same way.
Each row gives a case that fails under the plan as it stood, the fix that the
Olney-PWG specification now carries, and the test or run that covers it.
Testbench runs are named by their plusargs (``+test=NAME``). Unit tests are in
the unit test folder, and their results and those of the testbench stand in
the run records.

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
     - Superseded by the checkpoint advance of case 1 below. The window is
       every target still stored, up to 1,023 samples at rewind start, and
       128 ms stands as a known limit with the ring's size as its cause.
     - ``+test=window``: ages 1,024 and 1,025 dropped at all 32 snapshot
       phases, age 1,023 served from the checkpoint with a full state check,
       a measurement that ages out while it waits behind a replay, and the
       start decision at age 1,008. Served ages are checked at one phase
       each, not swept from 960 to 1,024 at all 32 phases as the finding
       asked.
   * - R2
     - The centre band under the snapshot row had to hold the banks and three
       control units, over 80% local density, and the ring read as four rows
       was taller than the core.
     - high
     - Ring as two rows of four, control units in the west band above the
       ring, the MAC engine alone below the snapshot row, density given per
       region.
     - utilization in 20 um bins and overflow by region after the first global
       placement, not yet run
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
     - the schedule generator's report (lanes set the rate at LANES 4 to 8),
       the MAC engine's unit test at LANES 4 to 8, and ``+test=workload`` for
       the sustained rate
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
     - count of slew and hold violators at the ECO's figures on the routed
       base, not yet run
   * - R10
     - The ``cfg_clk`` domain has about 90 flops against more than 750 per
       core chain, so nine chains within 2% cannot balance.
     - medium
     - The 2% balance holds among the eight ``core_clk`` chains, and the
       ``cfg_clk`` chain is as long as its domain.
     - floorplan and scan check on the placed netlist, printing all nine
       lengths, not yet run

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
