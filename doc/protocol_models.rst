===============
Protocol models
===============

The rewind, replay and ownership rules of the filter are checked with the
Murphi model checker (Rumur) before ``filter_ctrl`` is written. The models sit
in ``model/murphi``. They are small on purpose: each table has the fewest
entries at which two requests can still meet on one slot, one snapshot or one
copy of the live attitude, and every rule that the specification states is
kept.

You run them with::

    make model

which translates each model with ``rumur --threads 2``, compiles the C with
``gcc -O2 -mcx16`` and runs it under a limit of five minutes. The target fails
on any error trace, on a run that does not print ``No error found``, and on a
time-out. ``make -C model/murphi findings`` rebuilds each model with one of
the rejected rules put back and fails unless that run ends in an error trace,
so every check listed under `Counterexamples`_ is seen to fail once.

Model sizes
===========

.. list-table:: Sizes of both models against the design
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Sample ring
     - 1,024 slots
     - 4 slots
   * - Snapshot interval
     - 32 samples
     - 2 samples
   * - Snapshot slots
     - 32
     - 2 (they span the ring, as 32 x 32 spans 1,024)
   * - Sample numbers
     - 16 bits, signed compare
     - modulo 16, signed compare over -8 to 7
   * - Pose queue
     - 2 entries
     - 2 entries
   * - Live attitude copies
     - 1
     - 1
   * - Strobe sources
     - 1
     - 1

The ratios that matter are kept: the snapshots span exactly the ring, and the
sample numbers wrap at four times the ring, so the signed compares are used
across a wrap, as they are in the design at 64 times the ring.

The filter state is abstracted as a pair: the last sample propagated into it,
and how many applied measurements it lacks (0, 1, or 2 and more). Applying a
measurement leaves the working state at 0 and raises the count of every other
stored copy (snapshots, the live attitude and a reload in flight). The
checkpoint is overwritten with the working state in the same step. This pair
is enough for the data check, because every start state lies at or after the
last applied target and must therefore hold every applied measurement, and
because each propagation is checked to read exactly the next sample.

Timestamps are kept as sample positions, since they increase from sample to
sample. A pose lies at the newest sample that is not later than it, or before
every sample. The checkpoint's timestamp is the number of the sample whose
timestamp it keeps, and it is compared with the pose's position. Each model
also counts the samples accepted since the reset (up to the ring size plus
two), so that a pose can lie at a sample that has already left the ring.

Message model
=============

``replay_messages.m`` has one agent per unit: the sensor hub with
``imu_in``, the sample ring, ``pose_in`` with its two-entry queue,
``filter_ctrl``, ``live_att`` and ``warp_gen`` with one strobe source. Each
rule is one step of one agent, and the model checker tries every order of
those steps. A message that the receiving state does not expect (a sample
forwarded to a busy ``live_att``, a ``live_done`` while ``imu_in`` is open, a
second search result) is an error.

``filter_ctrl`` chooses freely among its enabled steps: propagate the next
sample, apply the pending measurement, advance the checkpoint, start a
search, take a search result, or reload ``live_att``. The model therefore
shows that every priority among them is safe, and the RTL may pick the one
that is cheapest to build. Because the advance may also run while a search
is open, the message model reaches a checkpoint that moves on between the
search and its result, which the RTL never does.

``pose_in`` answers a search with a pose up to the ring size plus one
samples behind the newest, or before every sample. Without a stored answer
it reports the sample just before the oldest stored one, and
``filter_ctrl`` takes that sample from the checkpoint when the checkpoint
still sits there and its timestamp is not later than the pose's.

.. list-table:: Checks of the message model
   :header-rows: 1

   * - Kind
     - Check
   * - Ownership
     - A ring slot is never overwritten while the checkpoint or the working
       state still needs its sample, and every ring read (propagation, replay,
       checkpoint advance) finds the sample number that it expects.
   * - Ownership
     - Every start state holds every applied measurement, and the checkpoint
       always does.
   * - Data
     - An update is applied only to a state at its target that holds every
       earlier measurement. A caught-up working state holds every applied
       measurement. ``live_att`` integrates each accepted sample exactly once
       and in order.
   * - Data
     - The checkpoint's timestamp is always its own sample's. A checkpoint
       target is the pose's own sample, never the reset state and never a
       sample later than the pose.
   * - Order
     - Measurements are applied in target order. The order check of the
       design agrees with the true sample order, which the model keeps as a
       saturating age beside the wrapped number.
   * - Late latch
     - At most one sample is in flight to ``live_att``. A slice holds exactly
       the samples accepted before its strobe.
   * - Progress
     - From every state a sample can be accepted, the filter can catch up
       with an empty queue, and the live attitude can receive every
       correction (Rumur ``liveness``, checked from every reachable state).
       Deadlock detection is on.

Pipeline model
==============

``filter_pipeline.m`` steps the design one ``core_clk`` edge at a time. Every
edge takes the inputs of the cycle before it (``imu_valid``, ``pose_valid``,
``slice_strobe``, and the outcome of a search that starts), and every register
takes its next value from the values before the edge. The sender may offer a
sample in any cycle, also while ``imu_ready`` is low, and ``imu_in``
registers the offer. It holds all the tables
of ``filter_ctrl``: the ring contents by slot, the snapshot table with its
sample numbers, the checkpoint, the working state, the last applied target as
an age, the queue count and the registered ``oldest_needed_seq``.

The registered outputs are modelled as such. ``imu_ready`` is computed from
the registers before the edge (``oldest_needed_seq``, the newest sample, the
wait for ``live_done``), so a change in the filter reaches the port two edges
later. ``pose_ready`` is computed from the queue count before the edge, so one
measurement can still arrive after the count reaches one free entry. The only
stalls are the ones that the specification states: the ``imu_ready`` hold,
the wait for ``live_done``, the queue's ready, and the generator's priority on
the shared multipliers. There is no bypass.

.. list-table:: Sequencer steps and their scaled latencies
   :header-rows: 1

   * - Step
     - Cycles in the model
     - Note
   * - Propagate one sample (forward or replay)
     - 3
     - ring read checked at the second cycle
   * - Checkpoint advance
     - 3
     - same datapath as a propagation
   * - Update and checkpoint write
     - 2
     - snapshot of the target written after it
   * - Start-state load
     - 2
     - snapshot read or checkpoint copy
   * - Search in ``pose_in``
     - 2
     - window frozen at its start
   * - Integration in ``live_att``
     - 2
     - stalls while the generator holds the multipliers
   * - Strobe to latch of the live attitude
     - at most 5
     - stands for the late latch's 30 cycles of carry and integration

In an idle cycle the sequencer starts, in this order of priority: a
checkpoint advance when the next sample would overwrite the checkpoint's first
sample and a sample is offered, the update when the working state sits at the target, a propagation
when the working state is behind the newest sample, a search when the queue
holds a measurement and no replay runs, and a reload of ``live_att``.

Besides the checks of the message model, the pipeline model checks that
``oldest_needed_seq`` never moves back (which makes its two edges of latency
safe), that no measurement is accepted into a full queue, that no second
sample is held in ``imu_in`` while one waits, and that the generator latches
within its budget with the strobe's samples and no later one. It also checks
the window: a measurement whose target is at most one ring size behind the
newest sample at rewind start, and not before the last applied target, is
served, also when a sample was accepted during its search. A target exactly
one ring size behind when its search starts is exempt once a sample has been
offered since the newest one was accepted.

Results
=======

.. list-table:: Results of ``make model`` (Rumur 2025.02.02, two threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``replay_messages``
     - 8,125,067
     - 37,936,930
     - 149 s
     - No error found
   * - ``filter_pipeline``
     - 1,870,672
     - 8,195,928
     - 219 s
     - No error found

The figures are from one run of ``make model -j 2`` on this machine, the two
models side by side, which took 3 minutes 44 seconds with translation and
compilation while other work shared the machine. The times include the
liveness checks, which take about half of each run. The checkpoint target,
the timestamp and the free offer on ``imu_valid`` raised the state counts
from 5,643,997 and 614,855, and serving a target that leaves the ring during
its search raised the pipeline model's from 1,864,144. ``make -C model/murphi
findings`` took 79 seconds and ended every one of its 15 runs in the error
trace that the table under `Counterexamples`_ names.

Decisions for the specification
===============================

The plan and the implementation contract left the following open. Each is the
form that the model passes with.

1. The start state is the newest of the eligible snapshots and the
   checkpoint. A snapshot is eligible when it is valid, lies at or before the
   target and lies after the checkpoint. On a tie the checkpoint is used,
   because it needs no snapshot read.
2. When the target is a snapshot sample, its snapshot is written after the
   update, the injection and the checkpoint write, so it equals the
   checkpoint.
3. The order rule compares the target with the checkpoint's sample number,
   not with the last applied target. While the checkpoint sits at the last
   applied target the two rules agree. After a checkpoint advance every
   stored target is later than the last applied target, and the checkpoint
   stays within one ring of the newest sample, so the signed compare never
   wraps. ``MEAS_APPLIED[31:16]`` keeps the last applied target for status
   only.
4. ``oldest_needed_seq`` is the older of the checkpoint's sample plus one and
   the working state's sample plus one, at all times. A checkpoint advance
   can pass a working state that lags, and the working state then still
   needs its next sample. The contract's reading, with the working state
   counted only during a replay, also passes the pipeline model; the single
   formula is chosen because it needs no replay condition.
5. A checkpoint advance may run between any two operations of the
   sequencer, also in the middle of a replay and while a search runs.
6. The filter starts the search for the next measurement only when no replay
   is active, that is after the previous replay has caught up.
7. A snapshot slot is invalidated when the first sample after its snapshot is
   overwritten in the ring. Every valid slot then lies within one ring of the
   newest sample, so its sample number compares safely. ``filter_ctrl`` keeps
   a valid bit and the 16-bit sample number of every slot in registers.
8. A reload carries the filter's sample number. ``live_att`` takes it only
   when it is idle and its last integrated sample has that number. Otherwise
   it drops the reload, acknowledges it, and the filter tries again at its
   next caught-up point.
9. ``imu_ready`` is released by ``live_done`` of the accepted sample, as the
   contract states. The generator takes the shared multipliers only after
   ``live_att`` has finished the samples accepted before the strobe, and a
   sample accepted later waits for the generator.
10. The target is chosen among the samples stored when the search reads its
    oldest sample. At rewind start it is checked again against the window. A
    target that samples have pushed out of the ring during the search stays
    in the window while it is exactly one ring size old, and the order rule
    then serves it only when it is the checkpoint's sample, from the
    checkpoint. One that more samples have pushed out is dropped from the
    window.
11. The sequencer's priority in an idle cycle is the one given under
    `Pipeline model`_. The message model shows that any order is safe, so
    this order is chosen because the checkpoint advance releases
    ``imu_ready`` soonest.
12. A checkpoint advance may pass the target of a replay that is still
    running. The checkpoint write at the update then moves the checkpoint
    back to the target, and ``FILTER_SEQ[31:16]`` can decrease. The working
    state's term in ``oldest_needed_seq`` (decision 4) keeps the target's
    next sample in the ring meanwhile.
13. ``pose_ready`` is registered from the queue count before the edge and is
    high only while the queue is empty, so the second entry is filled only
    by the measurement that arrives in the cycle after the first.
14. When no stored sample qualifies, ``pose_in`` reports the sample just
    before the oldest one that it searched. The checkpoint serves that
    target when it still sits there, it holds a sample (not the reset
    state), and that sample's timestamp is not later than the pose's. The
    checkpoint keeps the timestamp of its sample, taken from the ring read
    of each advance and from the target's timestamp at each checkpoint
    write. The target's timestamp is the search's last qualifying probe, or
    the checkpoint's own for a checkpoint target, and it is taken when the
    search ends, because an advance may pass the target before the update.
15. A checkpoint advance waits until a sample is offered on ``imu_valid``.
    Between samples the checkpoint therefore stays at the sample just
    before the oldest stored one, and a target 1,024 samples old is served.
    A sample offered before the search lets the advance go first, and the
    target is then dropped. A sample offered during the search waits for
    the decision, and the advance then runs before the update.
16. A checkpoint target gets no snapshot after its update. Its slot already
    holds the snapshot of the sample one ring later, which the replay
    rewrites when it passes that sample.

Counterexamples
===============

Each counterexample below came from a model with one rule, or one pair of
rules, in its earlier form. The model switch names the rule, and ``make -C model/murphi findings``
reproduces every one.

.. list-table:: Counterexamples and the tests they become
   :header-rows: 1

   * - Switch set to false
     - Error trace
     - Rule change
     - Directed test
   * - ``START_NEWEST`` with ``SNAP_AFTER_APPLY``
     - A snapshot written when the target sample is propagated, before its
       update, is chosen for the next measurement because it is not older
       than the last applied target. The replay starts without the first
       measurement.
     - Decisions 1 and 2.
     - Two measurements, the first targeting a snapshot sample, the second
       targeting a later sample before the next snapshot.
   * - ``ORDER_ON_CHECKPOINT``
     - After more samples than half the number range without a measurement,
       the signed compare with the last applied target wraps, and a stored
       target in order is dropped as out of order.
     - Decision 3.
     - A stream of 33,000 samples without a measurement, then a measurement
       whose target is stored; it must be applied.
   * - ``CHECKPOINT_ADVANCE``
     - Without the checkpoint advance the ring overwrites the checkpoint's
       next sample, and a stored target has no start state.
     - None; this confirms the contract's checkpoint advance.
     - More than 1,024 samples without a measurement, then a measurement
       targeting the oldest stored sample.
   * - ``READY_ON_LIVE_DONE``
     - With a fixed count after acceptance, the next sample reaches
       ``live_att`` while the generator still holds the multipliers.
     - None; this confirms the contract's release on ``live_done``.
     - ``imu_valid`` held high across a strobe while the generator runs; the
       next acceptance waits for ``live_done``.
   * - ``RELOAD_CHECKS_SEQ``
     - A sample is accepted just after the filter issues a reload; the
       reload lands after the sample is integrated and removes it from the
       live attitude.
     - Decision 8.
     - A sample accepted in the cycle after the filter issues a reload, and
       in the same cycle.
   * - ``MEAS_AFTER_CATCH_UP``
     - A second measurement taken while the first replay is still replaying
       on starts from a snapshot after the first target that the replay has
       not rewritten yet.
     - Decision 6.
     - A measurement that arrives while the previous replay is between its
       target and the newest sample, targeting a sample after a snapshot that
       the replay has not reached.
   * - ``SNAP_CLEAR_ON_EVICT``
     - A rewind to a checkpoint that has been advanced past a lagging working
       state skips snapshot samples. Those slots keep old sample numbers,
       which alias after a wrap of the numbers.
     - Decision 7.
     - ``filter_ctrl`` assertion: every valid snapshot slot lies within one
       ring of the newest sample. At the top level the working state never
       lags a whole ring outside a replay, so no top-level test reaches it.
   * - ``IMU_READY_PULSE`` (pipeline)
     - A registered ``imu_ready`` that stays high for a second cycle admits a
       second sample while the first is still held in ``imu_in``.
     - None; this confirms the plan's one-cycle rule.
     - ``imu_valid`` held high for 100 cycles; exactly one acceptance per
       ``live_done``.
   * - ``POSE_READY_EARLY`` (pipeline)
     - A ``pose_ready`` that falls only when the queue is full admits a third
       measurement into the two-entry queue.
     - None; this confirms the plan's rule of one free entry.
     - ``pose_valid`` held high while a replay runs; the queue never takes a
       third measurement and ``pose_ready`` stays low until an entry is
       taken.
   * - ``CHECKPOINT_STAMPED``
     - The reset state, which holds no sample, sits just before the first
       sample, and a pose earlier than every sample is applied to it.
     - Decision 14.
     - ``filter_ctrl`` unit test: the random traffic after each reset aims
       poses before the first sample (ages over 1,030 while the ring fills),
       and each decision is checked against the reference model.
   * - ``CHECKPOINT_STAMP_CHECK``
     - Without the timestamp compare, a pose two samples before the oldest
       stored one is applied at the checkpoint's later sample.
     - Decision 14.
     - ``filter_ctrl`` unit test: age 1,025 at four snapshot phases is
       dropped while the checkpoint sits at age 1,024.
   * - ``STAMP_ON_UPDATE``
     - The checkpoint write at an update leaves the timestamp of the
       checkpoint's earlier sample.
     - Decision 14.
     - ``filter_ctrl`` unit test: a second measurement on the last applied
       target once it is 1,024 samples old is served from the checkpoint,
       and the search's target timestamp is checked against the ring at
       every search.
   * - ``CHECKPOINT_TARGET_NO_SNAPSHOT``
     - A checkpoint target on a snapshot sample writes its snapshot over the
       newer snapshot of the sample one ring later.
     - Decision 16.
     - ``filter_ctrl`` unit test: a target 1,024 samples old on a snapshot
       sample, with no snapshot row written for it and the newer snapshot
       checked after the replay.
   * - ``ADVANCE_ON_OFFER`` (pipeline)
     - An advance that starts as soon as the checkpoint sits just before the
       oldest stored sample moves it on right after each sample, so a target
       1,024 samples old is dropped although no sample is offered.
     - Decision 15.
     - ``filter_ctrl`` unit test: age 1,024 served with no sample offered,
       served with a sample offered 0 to 40 cycles into its search, and
       dropped with a sample offered before the search.
   * - ``LEFT_TARGET_SERVED`` (pipeline)
     - The checkpoint holds the oldest stored sample, a search finds it, and
       a sample accepted during the search takes its slot. The target,
       exactly one ring old at the decision, is dropped.
     - Decision 10.
     - ``+test=window`` and ``make window-search``: a measurement on the
       checkpoint's sample with a sample offered around its search;
       ``filter_ctrl`` unit test: the same with the sample offered 0 to 87
       cycles into the search.

Decision 12 came from a trial run of the pipeline model with the working
state's term left out of ``oldest_needed_seq`` altogether: the checkpoint
advanced past the pending target, the update moved it back, and the
assertion that ``oldest_needed_seq`` never moves back failed. That switch is
not kept, so ``make -C model/murphi findings`` does not repeat it. The
directed test for it is a measurement targeting the oldest stored sample
while samples keep arriving, so that a checkpoint advance runs during its
replay.

What the models leave out
=========================

- The arithmetic. The filter state is the pair described above, and a
  measurement carries no values.
- Timestamp values. A timestamp is the position of its sample, so the
  models assume timestamps that increase from sample to sample, as the
  interface requires. The target search picks any stored sample, or a pose
  before the oldest stored one, so every outcome of the search is covered,
  but not the search itself.
- The register port, the parameter commits and the resets.
- Snapshot and ring contents beyond their sample numbers. The message model
  has no latencies, and the pipeline model scales every latency down to two
  or three cycles, so it checks orders of events and not the 190-cycle
  propagation or the 96-cycle late latch.
- The ring's read ports. The search result is chosen when the search starts,
  so the search's own ring reads and their priority below the filter are not
  modelled. The ``pose_in`` unit test stores up to three samples during
  searches, at least 27 cycles apart as transfers are, and checks each
  target exactly; an assertion in ``pose_in`` checks that no probe after the
  first finds its slot taken. The ``filter_ctrl`` unit test stores samples
  during searches too.
- The 128-cycle minimum strobe spacing. A strobe is taken only while the
  generator is idle.
- Resets in the middle of a replay.
- Sizes beyond those above. A larger ring or more snapshot slots add no new
  meeting of requests, only longer runs of the same steps.

Checks not yet seen to fail
===========================

The findings runs make the ownership, order, queue and in-flight checks fail.
The following checks have not been seen to fail on a bad input, and they count
as open until a findings run shows each one failing: the three liveness
properties of each model, the latch budget of the pipeline model, the
invariants that the caught-up state and the checkpoint hold every applied
measurement, and the pipeline model's copy of the checkpoint-timestamp
invariant (its message-model copy fails under ``STAMP_ON_UPDATE``).
