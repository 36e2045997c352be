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
that is cheapest to build.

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
     - 5,643,997
     - 26,419,041
     - 88 s
     - No error found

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
   the working state's sample plus one, at all times and not only during a
   replay. A checkpoint advance can pass a working state that lags, and the
   working state then still needs its next sample.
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
10. The target is chosen among the samples stored when the search starts. At
    rewind start it is checked again, and a target that has left the ring in
    the meantime is dropped with the window count.

Counterexamples
===============

Each counterexample below came from the model with one rule in its earlier
form. The model switch names the rule, and ``make -C model/murphi findings``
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

What the models leave out
=========================

- The arithmetic. The filter state is the pair described above, and a
  measurement carries no values.
- Timestamps. The target search picks any stored sample, or none, so every
  outcome of the search is covered, but not the search itself.
- The register port, the parameter commits and the resets.
- Snapshot and ring contents beyond their sample numbers, and the SRAM read
  latencies in the message model.
- Sizes beyond those above. A larger ring or more snapshot slots add no new
  meeting of requests, only longer runs of the same steps.
