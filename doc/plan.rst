=========================
Olney-PWG specification
=========================

Design
======

Olney-PWG predicts the head pose of the headset and turns it into warp
parameters for the display. It tracks attitude, velocity, position, gyro bias
and accelerometer bias with a fixed-point, 15-state error-state Kalman filter
that propagates once for every inertial sample (8 kHz). Pose measurements from
the camera tracker arrive up to about 128 ms late. For each one the filter
rewinds to a stored state, replays the stored samples up to the measurement's
exposure time, applies the measurement and replays on to the newest sample.
For every 32-line display slice, the warp-parameter generator extrapolates the
newest attitude to the slice's photon time and writes one 3x3 homography per
eye into double-buffered output registers, 96 cycles after the slice strobe.

The block is one flat level, ``olney_pwg``, in ASAP7 at 960 MHz (``core_clk``),
with a 100 MHz register port (``cfg_clk``) and 20 SRAM macros. It was planned
at about 52,000 cells, and synthesis gives 78,570 (run 03, see `Units and
pipeline`_). Because ``olney_pwg`` is the only level, its flat timing is the
sign-off timing, and the static IR-drop limit of 2% per rail belongs to this
level alone.

The ports, the register map and the handshakes are given in the Olney-PWG
interface, and the hand-off to the display processor top in the Olney-PWG
integration notes.

Units and pipeline
==================

Data flows from west to east. Samples enter ``imu_in``, which numbers them,
stores them in the sample ring and forwards each one to ``live_att`` and to the
filter. The filter (``filter_ctrl`` with ``nominal_prop``, ``mac_engine`` and
``meas_update``) works through the samples strictly in number order.
``live_att`` integrates every accepted sample at once, so the generator in
``warp_gen`` reads an attitude that contains every sample accepted before the
strobe.

.. list-table:: Units
   :header-rows: 1
   :widths: 14 8 50 12 10

   * - Unit
     - Clock
     - Job
     - Cells (plan)
     - Region
   * - ``imu_in``
     - core
     - handshake, sample number, arrival time, offset tracker, ring write,
       forwarding to ``live_att`` and the filter
     - 1,500
     - west
   * - ``sample_ring``
     - core
     - eight 256x64 macros as 1,024 samples of 128 bits, one write port and
       two read ports
     - 300
     - south-west
   * - ``pose_in``
     - core
     - two-entry measurement queue, timestamp search in the ring
     - 2,000
     - west
   * - ``filter_ctrl``
     - core
     - sequencer for propagation, snapshots, rewind, replay, update,
       checkpoint, checkpoint advance and live-attitude reload
     - 2,500
     - west
   * - ``nominal_prop``
     - core
     - calibration, quaternion, velocity and position integration, the
       entries of F, error injection
     - 6,000
     - west
   * - ``mac_engine``
     - core
     - LANES lanes, operand network, schedule ROM, eight covariance banks
     - 26,000 at six lanes
     - centre
   * - ``meas_update``
     - core
     - six scalar updates, reciprocal, error vector
     - 2,000
     - west
   * - ``snapshot_store``
     - core
     - four 256x128 macros as 32 snapshots
     - 300
     - centre, north edge
   * - ``live_att``
     - core
     - live attitude, integrated from every accepted sample
     - 3,000
     - east
   * - ``warp_gen``
     - core
     - extrapolation to photon time, rotation, two homographies, double
       buffer, strobe rules
     - 7,000
     - east
   * - ``cfg_port``, ``reg_file``
     - cfg and core
     - register port, crossing, register file with shadow sets
     - 2,500
     - north

The cell counts are the plan's estimates. The first synthesis (Run 01: first
synthesis and the choice of LANES) gave 77,096 cells at LANES 4, 83,985 at six
and 91,500 at eight, about 48% above the plan at every LANES. With every unit
in place, synthesis gave 78,570 cells at LANES 4 in run 03 (Run 03: first
whole sign-off on a routed GDS), 51% above the plan's 52,000. Three units
account for most of the excess.

.. list-table:: Units above their estimates (Run 01)
   :header-rows: 1
   :widths: 30 14 16 40

   * - Unit
     - Plan
     - Synthesized
     - Main cause
   * - ``reg_file`` and ``cfg_port``
     - 2,500
     - 9,321
     - shadow and active sets of the matrices, about 2,400 flops
   * - ``live_att``, ``warp_gen``, ``warp_mul4``
     - 10,000
     - 18,267
     - four multiplier lanes of about 2,400 cells each
   * - ``nominal_prop``
     - 6,000
     - 9,417
     - two 448-bit state sets and the F registers

``live_att`` and ``warp_gen`` share one arithmetic unit of four pipelined
multipliers (``warp_mul4``), counted in their 10,000 cells. ``live_att`` has
priority on it and never waits, and the generator takes the lanes that
``live_att`` leaves free. A MAC lane (a two-stage 28x28 multiplier, a
single-cycle saturating accumulator and its operand registers) costs about
3,600 cells in the first synthesis. LANES is set
from the first synthesis to the value that comes nearest 52,000 cells among
those at which the throughput target is met and the lanes, not the bank ports,
set the rate (see `Filter schedule`_). Every value from 4 to 8 qualifies, so
LANES is 4.

Memories
========

Every macro sits behind a wrapper (``sram_256x64``, ``sram_256x128``,
``sram_64x28``) that contains nothing but the instance. A read is synchronous,
and its data goes straight into a register in the next cycle, so read data is
valid two cycles after a granted request.

.. list-table:: Memories
   :header-rows: 1
   :widths: 18 10 30 42

   * - Memory
     - Macros
     - Organization
     - Contents
   * - sample ring
     - 8 x 256x64
     - 1,024 x 128, two macros wide and four deep
       (``u_ring_mem_<row>_<half>``)
     - one inertial sample per slot, as received, sample ``n`` in slot
       ``n mod 1024``
   * - snapshots
     - 4 x 256x128
     - 256 rows of 512 bits, the four macros side by side, snapshot slot
       ``s`` in rows ``8s`` to ``8s+7`` (``u_snap_mem_<n>``)
     - 32 snapshots of nominal state, covariance and sample number
   * - covariance banks
     - 8 x 64x28
     - 512 words of 28 bits, each bank single-ported (``u_bank_<n>``)
     - working P, checkpoint P and the F P scratch

The ring has one write port (from ``imu_in``, never stalled) and two read
ports, one for the filter and one for the timestamp search. A write takes
priority over a filter read, and a filter read over a search read.

A snapshot row holds 18 words of 28 bits. Rows 0 to 6 hold the 120
upper-triangle words of P in row-major order (six full rows and 12 words in
row 6), and row 7 holds the 16 nominal-state words and the 16-bit sample
number. The snapshot of sample ``n`` (written when ``n mod 32`` is 31) goes to
slot ``(n / 32) mod 32``, so the 32 slots follow the ring's 32 blocks of 32
samples. The reference model's filter-control package (``filter_model_pkg``)
gives the exact row layout.

The ring holds 1,024 samples, or 128.0 ms at 8 kHz. The banks hold two P
regions of 120 words each (working and checkpoint, swapped by a pointer) and
66 words of F P scratch, which the schedule generator lays out. The nominal
state has its own working and checkpoint register sets in ``nominal_prop``.

Number formats
==============

Internal state words are 28-bit two's complement. Every right shift that drops
bits rounds half up, as ``(x + 2^(s-1)) >>> s``, and every result written to a
28-bit or 24-bit word saturates to its range. The reference model's
fixed-point primitives (``fixed_pkg``) and its nominal, covariance,
measurement and warp packages define every operation bit for bit, including
the order of each sum.

.. list-table:: Number formats
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Format
     - Unit
   * - quaternion q (w, x, y, z), nominal and live
     - Q1.26
     -
   * - velocity v
     - Q8.19
     - m/s
   * - position p
     - Q11.16
     - m
   * - gyro bias, calibrated rate
     - Q5.22
     - rad/s
   * - accelerometer bias, calibrated acceleration
     - Q8.19
     - m/s\ :sup:`2`
   * - raw gyro
     - 16-bit signed, LSB 2\ :sup:`-11`
     - rad/s
   * - raw acceleration
     - 16-bit signed, LSB 2\ :sup:`-10`
     - m/s\ :sup:`2`
   * - gyro and accelerometer scale
     - 18-bit unsigned Q2.16 (1.0 is 65536)
     - per axis
   * - integration half step ``HALF_DT``
     - 16-bit unsigned, LSB 2\ :sup:`-28`
     - s
   * - half-angle ``h`` (rate x half step, rate x half-time)
     - Q1.26, rounded half up and saturated
     - rad
   * - covariance P (scaled error state)
     - Q4.23
     -
   * - F entries (scaled)
     - Q2.25
     -
   * - process noise per step, measurement noise (scaled)
     - Q4.23
     -
   * - homography and A, B entries
     - 24-bit signed Q3.20
     -

The error state is ordered attitude (0 to 2), velocity (3 to 5), position (6
to 8), gyro bias (9 to 11) and accelerometer bias (12 to 14). It is stored
scaled by 2\ :sup:`e`, with e = 5, 2, 4, 8 and 4 for these groups, so P holds
S P S and F holds S F S\ :sup:`-1`. The noise registers hold values already
scaled. Gravity is the constant 9.80665 m/s\ :sup:`2` along -z of the world
frame.

The quaternion step serves integration, extrapolation and error injection. It
adds the exact product sum ``q x h``, rounded to Q1.26, renormalizes with
``c = (3 - |q|^2) / 2`` (the sum of squares rounded to 26 fraction bits, the
halving truncated) and rounds ``q c`` back to Q1.26. The calibrated rate is
``round((raw x scale) >>> 5) - bg`` and the calibrated acceleration
``round((raw x scale) >>> 7) - ba``.

Filter schedule
===============

For each sample, ``nominal_prop`` calibrates it with the filter's own bias
estimates, integrates the quaternion, velocity and position, and builds the 33
entries of F that are neither zero nor identity: the attitude block (3x3), the
attitude-to-gyro-bias diagonal (3), velocity on attitude (3x3), velocity on
accelerometer bias (3x3) and position on velocity (diagonal, 3). The MAC
engine then computes P = F P F' + Q on the upper triangle. The engine copies F
into its own register file when it starts, so ``nominal_prop`` can integrate
the next sample while the covariance update runs.

The eight banks are single-ported and give eight accesses a cycle, reads and
writes together. A word read from a bank is broadcast to every lane that needs
it in that cycle, and each lane takes its other operand from the F register
file. A committed generator script writes the schedule ROM and the matching
reference-model package. It orders the products so that no bank is asked twice
in a cycle, and it fixes the order of every accumulation, because the
saturating accumulate is not associative. For every LANES from 4 to 8 it
reports the cycles per propagation and whether the lanes or the bank ports set
the rate. A LANES whose bank ports set the rate is not used.

One propagation is 171 accumulations with 738 products and at least 381 bank
accesses. The table is the schedule generator's report. The table cycles run
from the first bank access to the last write, and the engine adds two cycles
from its start to its done. The lane bound is the products divided by LANES
plus the write latency, the port bound is the accesses divided by the eight
banks, and the lane-cycles are the engine cycles times LANES.

.. list-table:: Cycles per propagation (schedule generator's report)
   :header-rows: 1

   * - LANES
     - Table cycles
     - Engine cycles
     - Lane bound
     - Port bound
     - Rate set by
     - Lane-cycles
   * - 4
     - 204
     - 206
     - 193
     - 48
     - lanes
     - 824
   * - 5
     - 170
     - 172
     - 156
     - 48
     - lanes
     - 860
   * - 6
     - 145
     - 147
     - 131
     - 48
     - lanes
     - 882
   * - 7
     - 128
     - 130
     - 114
     - 48
     - lanes
     - 910
   * - 8
     - 120
     - 122
     - 101
     - 48
     - lanes
     - 976

The lanes set the rate at every LANES. The MAC engine's unit test fails when a
propagation takes any other count than the engine cycles of the table. By the
same report, the rank-one update of one scalar measurement takes 70, 60, 55,
51 and 49 cycles at LANES 4 to 8.

The target is one propagation per about 190 cycles at six lanes, which the
locked limits state as at most 1,200 lane-cycles per propagation. The
testbench's sustained workload (``+test=workload``) measures the figure on the
whole design. In run 03 it measured 212 cycles per propagation at LANES 4,
against the engine's 206, which gives 848 lane-cycles. A sample arrives every
120,000 cycles, so the rate matters for replay (see `Rewind and replay`_).

The filter writes a snapshot after every sample whose number is 31 modulo 32.
During a replay towards a measurement's target, the target's own snapshot is
written only after the measurement has been applied.

Rewind and replay
=================

A pose measurement targets the newest stored sample whose timestamp is not
later than the measurement's own. "Not later" means that the 32-bit difference
``pose timestamp - sample timestamp``, read as a signed number, is zero or
positive, so the search stays correct across the wrap of the 32-bit
microsecond time. ``pose_in`` finds the target with a search over the
stored samples. It reads the three oldest samples first, in order, and then
halves the rest. Samples keep arriving during the search, and each one takes
the oldest slot when neither the checkpoint nor the working state needs it.
Transfers are at least 27 cycles apart (``imu_ready`` waits for ``live_att``),
so at most three samples arrive between the first read and the last probe,
about 60 cycles later, and they take only slots that the search has already
read. Every probe therefore reads a sample that was stored when the search read
its oldest one, and the target is exact. When the first read finds the oldest
slot already rewritten, the search takes the window again. An assertion in
``pose_in`` checks that no later probe finds its slot rewritten.

The filter starts the search for a measurement only when no replay is
active, so a measurement that arrives during a replay waits in the queue until
the replay has caught up. The target is chosen among the samples stored when
the search reads its oldest sample. At rewind start the filter applies these
rules in order:

1. If no stored sample qualifies, the filter looks at the checkpoint. When
   the checkpoint holds the sample just before the oldest stored one, and
   that sample's timestamp is not later than the measurement's, the target is
   the checkpoint's sample. The checkpoint keeps its sample's timestamp beside
   its sample number for this rule. The start state after a reset holds no
   sample and never qualifies.
2. If no stored sample and no checkpoint qualifies, or the target is more
   than 1,024 samples behind the newest sample, the measurement is dropped
   and counted in ``MEAS_DROPPED[15:0]``. A checkpoint target has left when
   the checkpoint has moved on since the search started. A stored target
   that samples have pushed out of the ring during the search stays in the
   window while it is exactly 1,024 samples old, and rule 3 then serves it
   only when it is the checkpoint's sample. One that more samples have
   pushed out is 1,025 or more samples old and is dropped here.
3. If the target precedes the last applied target, the measurement is dropped
   and counted in ``MEAS_DROPPED[31:16]``. The filter makes this comparison
   against the checkpoint's sample number. While the checkpoint sits at the
   last applied target the two are the same, and after a checkpoint advance
   every stored target is later than both. The checkpoint stays within one
   ring of the newest sample, so the signed 16-bit comparison never wraps,
   however long the filter runs without a measurement.
4. Otherwise the filter starts from the newest of the checkpoint and the valid
   snapshots that lie at or before the target and after the checkpoint. On a
   tie it uses the checkpoint, which needs no snapshot read. A snapshot slot
   becomes invalid when the first sample after its snapshot is overwritten in
   the ring.

It then replays the samples up to the target, applies the measurement as six
scalar updates (position x, y, z, then attitude error x, y, z), injects the
error into the nominal state, writes the checkpoint (nominal state and P), and
replays on to the newest sample, rewriting every snapshot that it passes. When
the target is a snapshot sample, its snapshot is written after the update, the
injection and the checkpoint write, so it equals the checkpoint. A checkpoint
target gets no snapshot after its update, because its slot already holds the
snapshot of the sample one ring later, which the replay rewrites. New samples
keep arriving during a replay, and the replay ends only when it has caught up.
A replayed sample uses the filter parameter set that is active when it is
replayed. ``MEAS_APPLIED[31:16]`` reports the last applied target.

When the filter has caught up after an applied measurement or a take of the
filter set, ``live_att`` is reloaded with the filter's attitude and gyro bias.
The reload carries the filter's sample number, and ``live_att`` takes it only
while it is idle, holds no waiting sample and has last integrated the sample
of that number. Otherwise ``live_att`` drops the
reload and acknowledges it, and the filter tries again when it next catches
up. A sample accepted around a reload is therefore never lost from the live
attitude.

The checkpoint holds the state just after the last applied measurement. Before
``imu_in`` may overwrite the ring slot of sample ``m``, the filter checks
whether the checkpoint is at sample ``m - 1``. If it is, and a sample is
offered on ``imu_valid``, the filter propagates the checkpoint through sample
``m`` (checkpoint advance). Between samples the checkpoint therefore stays at
the sample just before the oldest stored one, which is what lets it serve a
target 1,024 samples old. The advance may run between any two operations of
the sequencer and in the middle of a replay. A search is one operation, so an
offered sample waits for its decision. The checkpoint never lies before the
sample just ahead of the oldest stored sample, so it is a valid start state
for every stored target. ``imu_ready`` stays low while the slot that the next
sample would take holds the sample after the checkpoint or the sample after
the working state.

An advance can pass the target of a replay that is still running. The
checkpoint write at the update then moves the checkpoint back to the target,
so ``FILTER_SEQ[31:16]`` can decrease, and the working state keeps the
target's next sample in the ring meanwhile. When several steps are due in one
idle cycle, the sequencer starts them in this order: a checkpoint advance once a sample is offered, the
update when the working state sits at the target, a propagation when the
working state is behind the newest sample, a search when the queue holds a
measurement and no replay runs, and a reload of ``live_att``. The advance
comes first because it releases ``imu_ready`` soonest.

The window is therefore every target that is still stored, and the sample
just before the oldest stored one while the checkpoint holds it. That is up to
1,024 samples, or 128.0 ms, old when its rewind starts. A target 1,024 samples
old has lost its own ring slot, but its state is the checkpoint and the 1,024
samples after it are all stored, so the filter starts from the checkpoint,
applies the measurement at once and replays the whole ring. A measurement
whose target is 1,025 or more samples old, or that neither a stored sample
nor the checkpoint precedes, is dropped and counted. Time spent waiting behind
a running replay counts toward the age. A target 1,024 samples old when its
search starts is served only while no sample has been offered since the
newest one was accepted. A sample offered before the search lets the advance
go first, and the measurement is then dropped. One offered during the search
waits for the decision. When the checkpoint holds the oldest stored sample, a
target on that sample is also served when the next sample takes its slot
during the search.

At the rate that run 03 measured (212 cycles per propagation at four lanes),
a replay of the whole window takes about 1,024 x 212, or 217,000 cycles, which
is 2.1 slice times. The replay and
ownership rules are model-checked, and Protocol models, section What the
models leave out, says what the models do not cover.

Late latch
==========

Cycle 0 is the rising edge of ``core_clk`` at which ``slice_strobe`` is sampled
high. The homographies of slice ``k`` contain every sample accepted at edge -1
or earlier, and no sample accepted at edge 0 or later.

.. list-table:: Late-latch edges
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - -1
     - the last sample of slice ``k`` is accepted
   * - 0
     - ``slice_strobe`` is sampled high, and a sample accepted here belongs to
       slice ``k + 1``
   * - 2
     - the sample of edge -1 reaches ``live_att`` (three edges after its
       acceptance, through the offset tracker's two stages), which integrates
       it in 21 cycles (rate, half-angle, quaternion step)
   * - 3
     - the generator claims ``live_att``, and a sample accepted at edge 0
       reaches it here and waits until the claim ends
   * - after the integration
     - extrapolation to photon time on ``live_att``'s quaternion step, then
       the rotation matrix and H = A R B for each eye into the back buffer
   * - 95
     - front buffer loaded, ``warp_homography`` and ``warp_slice`` change
   * - 96
     - the warp engine samples ``warp_homography`` and ``warp_slice``

Because ``imu_ready`` is high for at most one cycle at a time and is released
only when ``live_att`` has integrated the forwarded sample, at most one sample
is in flight at a strobe. ``live_att`` has priority on the shared multipliers,
so the generator's first steps (the extrapolation interval and half-angle)
use the lane cycles that the integration leaves free.

The photon time is the core time in the cycle before edge 0 plus
``PHOTON_OFFSET``. A reload of ``live_att`` from the filter that ``live_att``
takes at edge 3 or earlier is in slice ``k``. From then until the generator
releases ``live_att``, a reload waits. A strobe that comes less than 128
cycles after the last accepted strobe is ignored and counted.

Time base
=========

``core_time`` is a free-running 32-bit count of ``core_clk`` cycles in
``imu_in``. It is 0 in the first functional cycle after a core reset. A
sample's arrival time is the value of ``core_time`` in the cycle that ends with
its acceptance edge.

A timestamp converts to core time as ``stamp_core(ts) = ts x F`` modulo
2\ :sup:`32`, where F is the number of ``core_clk`` cycles in a microsecond:
960 in the base and 1,056 in the 1,056 MHz grade. The build sets F with the
define ``OLNEY_CYCLES_PER_US`` (960 when it is not given). The conversion is
exact and continuous across the wrap of the microsecond time, because
2\ :sup:`32` x F is 0 modulo 2\ :sup:`32`.
``imu_in`` tracks the offset between the two time bases. For each accepted
sample it forms ``diff = arrival - stamp_core(ts)`` modulo 2\ :sup:`32`. The
first sample after reset sets ``offset = diff``, and each later sample sets
``offset = min(offset + 8, diff)``, where the minimum compares the two as
signed 32-bit numbers. The sample's core time is ``stamp_core(ts) + offset``,
with the offset as it stands after that sample.

The offset therefore follows the smallest recent difference between arrival
and timestamp, and rises by at most 8 cycles per sample when the difference
grows. A sample that ``imu_ready`` held back has a larger difference and
leaves the estimate where it was. ``warp_gen`` extrapolates from the newest
sample's core time, not from its arrival, to the photon time. The interval,
photon time minus the sample's core time, is read as a signed 32-bit number
and clamped to 0 at the low end and to 2\ :sup:`25` - 1 cycles (35.0 ms in
the base, 31.8 ms in the grade) at the high end. The generator turns the
interval into seconds at the same F: half the interval, in Q0.33 seconds, is
the interval in cycles times ``round(2^50 / (2 x 10^6 x F))`` (586,406 in the
base, 533,097 in the grade), rounded and shifted right by 17.

Every timestamp comparison in the block is a signed 32-bit difference, and
every sample-number comparison a signed 16-bit difference.

Clocks, resets and crossings
============================

``core_clk`` (960 MHz, period 1041.6 ps) clocks everything except the
port-side half of ``cfg_port``, which runs on ``cfg_clk`` (100 MHz,
asynchronous). The register file is in the ``core_clk`` domain.

Each reset pin is active low, asynchronous at the pin, and synchronized in its
own domain by ``reset_sync``, a chain of three plain flops that samples the
pin on the clock for both edges of the reset. Every other flop has a
synchronous, active-high reset. The second stage drives ``rst_early``, which
resets the ready and acknowledge outputs, and the third stage drives ``rst``,
which resets the rest of the domain. The first stage feeds nothing but the
second. In scan mode (``scan_mode`` high) both outputs follow the pin. Each
output's bypass is one kit AND-OR cell (``AO22x1_ASAP7_75t_R``) that the RTL
instantiates. Synthesis keeps it whole, so the functional mode's case analysis
on ``scan_mode`` cuts the pin from the domain's flops. A bypass written as
plain logic was folded into a larger gate that kept the pin live in run 03. A
third ``reset_sync`` carries ``cfg_rst_n`` into ``core_clk`` for the core-side half
of the register port.

For a pin that falls before edge E, the ready and acknowledge registers are
reset at edge E+2, so E+2 is the last edge at which a transfer can complete,
and the domain enters reset at edge E+3. For a pin that rises before edge R,
the ready and acknowledge registers may rise from edge R+2, and R+3 is the
first functional edge. Each reset's minimum length is four rising edges of its
own clock with the pin low. ``cfg_rst_n`` also clears the core-side half of the
register port through its own synchronizer in ``core_clk``, and four
``cfg_clk`` cycles (40 ns, about 38 core cycles) always cover it. The
Olney-PWG interface, section Resets, gives what each reset does at the ports.

The register port crosses with a four-phase request and acknowledge pair, each
through a two-flop synchronizer. The write enable, address and write data are
held in ``cfg_clk`` registers while the request is open, and the read data in
a ``core_clk`` register while the acknowledge is open (the qualified scheme).
Every crossing path and each reset pin has a maximum delay of 1.0 ns, one core
period, and no hold check. The core-side handshake is cleared only by the
``cfg_clk`` reset and by the falling request, so a core reset cannot cut an
acknowledge short.

Parameters that a running computation reads are written to shadow registers
and copied to the active set by a commit. The warp set (matrices and photon
offset) is taken at the next accepted strobe, and the filter set
(calibration, half step and noise) at the next sample boundary outside a
replay. A slice or a propagation therefore uses exactly one set.
``live_att`` integrates each sample with one filter set. For the sample at
which a take happens it may use the old set or the new one, and the reload
after the filter has caught up gives the filter's attitude.

Clock gates are instances of the ``clock_gate`` wrapper around
``ICGx1_ASAP7_75t_R``, with the test enable on ``scan_en``. The MAC lanes,
``nominal_prop``, ``meas_update``, ``warp_mul4`` and ``warp_gen`` are gated,
since they are idle most of the time, and the large register banks of
``live_att`` and ``warp_gen`` have gates of their own in place of hold
multiplexers.

Scan
====

Every flop except the reset synchronizers has a synchronous reset, because
ASAP7 has no scan flop with an asynchronous reset. Synthesis maps every
register to ``DFFHQNx1_ASAP7_75t_R``, the flow replaces each with its scan twin
``SDFHx1_ASAP7_75t_R`` after the floorplan, and it stitches the chains by
location after global placement. There are eight ``core_clk`` chains
(``scan_in[7:0]`` to ``scan_out[7:0]``), cut from west to east into strips of
equal count, whose lengths must lie within 2% of each other. One ``cfg_clk``
chain (``scan_in[8]`` to ``scan_out[8]``) holds every ``cfg_clk`` flop, however
few. No chain ends on a synchronizer's first stage, because the shift-out path
would then start at a flop that samples another domain. In shift mode both
clocks run at 100 MHz, ``scan_en`` holds every flop on its chain and opens
every clock gate, and ``scan_mode`` bypasses the reset synchronizers. Each scan
output is gated with ``scan_en``, so it stays low in the functional mode as the
RTL ties it. In run 02 the eight ``core_clk`` chains held 1,773 or 1,774
flops each (a spread of 0.06%) and the ``cfg_clk`` chain 88.

The spare flip-flops (see Spare cells) are plain ``DFFHQNx1`` cells outside
every chain. In the metal ECO revision one of them holds ``HOLD_OUTPUT``,
which scan can neither set nor observe, so test generation must take its
value as unknown during capture.

Floorplan
=========

The outline is a rectangle 1.5 times as wide as it is tall, long from west to
east. Its core area is the standard-cell area after synthesis, counted with
each flop at the size of its scan twin, plus the macro area, divided by 0.52.
The core height is rounded to whole rows (0.27 um) and the width to whole
sites (0.054 um), with a margin of 2.16 um to the die edge.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Plan
     - Measured
   * - macro area (8 x 702.2, 4 x 1,404.5 and 8 x 87.8 um\ :sup:`2` from
       the kit's LEF views)
     - 11,938 um\ :sup:`2`
     - same
   * - standard-cell area with scan flops
     - about 7,000 um\ :sup:`2` (at 52,000 cells)
     - 11,891 um\ :sup:`2` (at 76,027 cells)
   * - core area at 52%
     - about 36,400 um\ :sup:`2`
     - 45,827 um\ :sup:`2`
   * - core width x height at 1.5:1
     - about 234 x 156 um
     - 262.332 x 174.69 um
   * - die width x height
     - about 238 x 160 um
     - 266.652 x 179.01 um
   * - die area
     - about 38,200 um\ :sup:`2`
     - 47,733 um\ :sup:`2`

The measured column is from run 04 at LANES 4, the outline that the
specification's die-area goal takes. Because the cells came out about 45% above
the plan, the core is about 26% larger than the plan's. The outline was frozen
with the RTL, and the flow now takes the core's width and height as settings.
The window change after the freeze (Olney-PWG design review, fault F6) added
about 1,670 cells, so the netlist of run 06 starts at 52.5% in the same
outline. After the clock trees, repair and hold buffers, the placed cells took
14,569 um\ :sup:`2` in run 06.

The regions follow the data flow. The macro placement below is written in the
flow's macro stage, which finds each macro by its instance name.

.. list-table:: Regions
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - south-west corner
     - sample ring, two rows of four 256x64 macros. Each row is two facing
       pairs (mirrored west macro, unmirrored east macro) that share a
       14.04 um channel, so the ring takes about 95 x 90 um.
   * - west band, above the ring
     - ``imu_in``, ``pose_in``, ``filter_ctrl``, ``nominal_prop``,
       ``meas_update``, beside the west pins
   * - centre, north edge
     - snapshot row, four 256x128 macros in two facing pairs with 14.04 um
       channels, about 95 um wide and 84 um tall, ending at the east band.
       Its south edge lies on both the rows and the global router's 0.57 um
       gcells (a multiple of 5.13 um), so that no gcell along it is cut by
       the row's obstruction. The channel left between the ring and the row,
       at least 10 um wide, joins the west band to the centre band.
   * - centre band below the snapshots
     - ``mac_engine``, with the eight banks in two columns of four whose pin
       edges face an 18 um crossbar channel, centred between the ring and the
       east band, and the lanes on both sides
   * - east band, 45 um wide
     - ``live_att``, ``warp_mul4``, ``warp_gen`` and the output registers,
       beside the east pins
   * - north edge
     - ``cfg_port`` and ``reg_file`` under the register-port pins

Every macro has a 2 um halo free of cells. The channel mouths get soft
blockages (8 um deep for the ring and snapshot channels, 5.4 um for the
crossbar channel) to keep them free for their wires. Global placement fills
the rows to at most 60% where cells gather. After the first global placement
a project script reports the utilization in bins of about 20 um and the global-route
overflow by region, so that the total of 52% does not hide a crowded centre.

Signals are routed on M2 to M7, within the M1 to M7 that the requirements
allow, and M1 carries the cell pins and rails. Pins are on M4 and M6 on the
west and east edges and on M5 and M7 on the north edge. The power grid has
rails on M1 and M2 along the rows and a mesh from M5 to M9 that runs over the
macros (M5 straps 0.216 um wide at a 5.4 um pitch, M6 and M8 at 2.7 um and
10.8 um, M7 at 10.8 um, M9 at 21.6 um), with the macros' M4 supply bars tied
to M5. The block's power pins are on M9. Each covariance bank feeds its
current from its M4 bars into the nearest M5 strap and from there through the
M5 to M6 vias, so M5 is wide enough for four cuts a via and M6 runs twice as
dense as M5. The banks' current then gathers on the M7 straps next to the
cluster, so M8, which carries no signals, runs twice as dense as M9. With the
earlier grids the static drop peaked at the bank cluster, at 2.70% on VDD in
run 04 and 1.83% in run 05. With this grid it is 1.25% on VDD and 1.16% on VSS
(run 06), which leaves the ECO and the top about 5 mV of the 2% limit. Tap
cells are placed at most 25 um apart in every row. The ``core_clk`` pin is
on the north edge at the west end of the centre band, where the clock root
sits. Each clock tree is built at SS with a skew bound of 30 ps, and the SRAM
clock pins hang on copies of their nearest leaf buffers. The tree, like every
layout stage, is judged on wire estimates from the extraction rules, because
a tree balanced on plain layer values spread from 24.5 ps to 37.1 ps once
extracted (run 10). On the extracted layout of run 11 the ``core_clk``
insertion delay is about 258 ps at SS with a skew of 22.9 ps.

Spare cells
===========

Every layout carries spare cells, so that a functional fix found after the
base layers are fixed can be made in metal only. Their kinds and numbers are
sized from the fixes that this block is likely to need.

.. list-table:: Gates of typical metal fixes
   :header-rows: 1
   :widths: 46 54

   * - Fix
     - Gates
   * - control bit at a new address, with write decode and reset
     - one flip-flop, about 12 NAND2 and NOR2 gates and 3 inverters for a
       16-bit address compare, an AO22 as the write mux and an AND2 for the
       reset
   * - read-back into the register port's read data
     - an AO22 or OR2 at the read-data register's D input for each bit, fed
       by the decode qualified with the request and the read strobe. A bit
       that must fall (a constant of the map that changes) needs the AO22,
       which masks the old value
   * - gate on the load enable of a wide register
     - one AND2 or NOR2 on each root of the enable's buffer tree, with an
       inverter where the tree carries both polarities
   * - small compare (4 bits)
     - four XOR2, two NOR2 and an AND2
   * - a few flip-flops
     - flip-flops with an AO22 each as a hold mux

A control bit with its read-back and a load gate takes about 20 gates and one
flip-flop where the fix reuses the address decode that the read data already
has, and about 40 where it builds the decode from the address bits. Most of
them sit near the register port. ASAP7 has no MUX2 and
no scan flop with an asynchronous reset, so an AO22 with an inverter on its
select stands in for the mux, and a reset is a gate in front of D.

.. list-table:: One spare cluster (all RVT)
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Use
   * - ``INVx1``
     - 3
     - polarity, mux select
   * - ``BUFx2``
     - 2
     - long patch wires
   * - ``NAND2x1``
     - 3
     - decode
   * - ``NOR2x1``
     - 3
     - decode
   * - ``AND2x2``
     - 2
     - enables, reset
   * - ``OR2x2``
     - 2
     - read-data merge
   * - ``AOI21x1``
     - 1
     - set and clear terms
   * - ``OAI21x1``
     - 1
     - set and clear terms
   * - ``AO22x1``
     - 1
     - two-input mux
   * - ``XOR2x1``
     - 2
     - compare
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - constants, and the ties of the cluster's inputs
   * - ``DFFHQNx1``
     - 2
     - new state

A cluster is 24 cells, about 5.9 um\ :sup:`2`. Its TIELO cell ties every
input of the cluster's gates and the D inputs of its flip-flops. The gates'
outputs are left open, and the gates carry ``dont_touch`` so that no repair
sizes or removes them. The flip-flops are left free of ``dont_touch``, since
the tree builder skips a sink that carries it. Their clock pins are on
``core_clk``, so they are sinks of the tree from the start and a fix can use
them without a tree change. They are not scan flops and are never stitched
into a chain, so a register made from them is not covered by scan.

The denser areas come first, at about half the grid's pitch, because a fix
of the register map needs about 20 gates in one place:

* the register port's core-side registers and the read-data registers, one
  cluster at each 25 um bin that holds three of them or more, since these
  registers stand in several groups between the north pins and the banks,
* the register file's matrix shadow near the south-east, 2 clusters,
* the west port registers of ``imu_in`` and ``pose_in``, 3 clusters along
  them,
* the east homography registers, 3 clusters along them.

The rest of the standard-cell area gets a cluster on a grid of 32 um by
30 um. A point keeps 6 to 10 um from every macro with its halo and from
every macro channel narrower than 20 um, and 16 um beyond the covariance
banks, since those channels and their mouths carry the operand network's
wiring. A point that falls there moves to the nearest free place within half
a pitch, and a point within half a pitch of another cluster is dropped.
Clusters that stood 3 um from the snapshot row and 16.5 um north of the banks
overflowed one gcell each (run 22), which set these clearances.

Beside each of the 32 read-data registers stand an AO22, an OR2 and an
inverter with their own tie, because a fix of the register map puts a gate at
those D inputs and the registers stand all over the centre.

The spares are inserted by a stage of their own after global placement and
scan stitching, and the repair stage legalizes them with the other cells.
The grade runs the same stage. In run 22 the base got 27 clusters and 32
trios (776 cells, 78.3 um\ :sup:`2`, 0.23% of the standard cells' leakage at
TT) and the grade 28 clusters and 32 trios (800 cells). The README gives
each release layout's figures.

A gate at a read-data register's D input lies on one of the block's longest
paths, so the flow keeps 120 ps of each cycle free on every path into the
read-data registers (a maximum delay of the period less 120 ps, which
synthesis and the layout stages read and sign-off does not). The first metal
patch, built without that margin, missed setup into ``reg_rdata[0]`` by
74.5 ps (run 22).

Sizes and margins
=================

Per-cycle logic budget
  At SS (0.63 V, 100 C) the period of 1041.6 ps less 30 ps of setup
  uncertainty leaves 1011.6 ps. The 5% late derate leaves about 963 ps of
  delay before derating (1011.6 / 1.05). The kit's SS Liberty view gives a
  clock-to-output of about 95 ps for ``DFFHQNx1`` at a light load and a setup
  time of about 20 ps, which leaves about 850 ps of logic per cycle. A 28x28
  product therefore takes two pipeline stages and the saturating accumulate
  one, an SRAM read (218 ps typical, 240 ps with the 10% derate on the
  typical-only SRAM views) goes straight into a register, and the crossbar
  read takes its own cycle.

Late latch
  The strobe leaves 96 edges until the warp engine samples. The plan's
  worst-case chain took 83 cycles from edge -1 to the load, 13 before edge 95.
  In the warp unit test (seed 1) the latest completion over 283 slices was
  edge 83, 12 edges before the load.

Line and slice
  One line at 120 Hz and 2,500 lines is 960,000,000 / (120 x 2,500) = 3,200
  cycles, and a slice of 32 lines is 102,400 cycles. A frame has 79 slices, so
  ``slice_index`` is 7 bits wide. A sample arrives every 120,000 cycles.

Measurement window
  1,024 samples at 125 us are 128.0 ms. A replay of the whole window at four
  lanes takes about 217,000 cycles (run 03's rate), 2.1 slice times.

Bank capacity
  The eight banks hold 8 x 64 = 512 words. The two P regions take 2 x 120 =
  240 words and the F P scratch 66, which leaves 206 words free.

ECO margins
  The ECO revision tightens the hold uncertainty to 10 ps and the transition
  limit to 150 ps on the routed base, within 3% added and 2% moved instances.
  The base flow therefore repairs slew to 140 ps at SS, although its sign-off
  limit is 200 ps, repairs hold with 8 ps in hand, and starts detailed routing
  only with no overflow, at least 3% of the sites free in every 20 um bin and
  setup and hold within 10 ps. In run 03 global route ended with no overflow
  and its fullest 20 um bin at 89%, and the final layout had no pin over
  150 ps.

ECO repair
  The ECO repairs on the base's parasitics from the flow's extraction, while
  sign-off extracts afresh. On the layout of run 07 the two read the worst
  hold slack at FF as 4.5 ps and 3.4 ps. The ECO therefore repairs hold to
  3 ps above the 10 ps uncertainty, which also covers the wires of new
  buffers, priced from their placement until they are routed. It repairs
  slew to 7% under the 150 ps limit (139.5 ps, as the base flow's 140 ps), and
  sign-off read 137.2 ps at worst after it. A new or resized cell may move at
  most 10 um, half of a 20 um bin, in every one of which the base leaves 3% of
  the sites free, so it finds a site while the cells around it stay locked.

Strobe spacing
  A strobe at least 128 cycles after the last accepted one leaves the
  generator its 96-cycle latch and the reload window. Real strobes come 102,400
  cycles apart.

1,056 MHz grade
===============

The grade is the same block for a faster part of the display processor: the
same RTL, outline, pins, macro placement and power grid as the base, so that
the top can take either grade without a floorplan change. Its RTL is built
with F = 1,056 cycles per microsecond (see `Time base`_). It runs
``core_clk`` 10% faster than the base and is held from the start to the
reliability review's figures, so it has no ECO of its own. Its limits are the
specification's for the grade, and its configuration is
``signoff/olney_pwg_fast.toml``.

.. list-table:: Grade targets
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Grade
     - Base
   * - ``core_clk``
     - 1,056 MHz (947 ps), setup at SS (0.63 V, 100 C), 5% OCV, 30 ps
       uncertainty; hold at SS and FF with 10 ps
     - 960 MHz (1,041.6 ps), the same, hold with 5 ps
   * - ``cfg_clk``
     - 100 MHz, asynchronous, in the functional and shift modes
     - same
   * - shift mode
     - both clocks at 100 MHz
     - same
   * - crossings and reset pins
     - at most one core period, 947 ps
     - 1,000 ps
   * - signal transition
     - 150 ps
     - 200 ps
   * - SLVT share
     - at most 32% of cells, LVT unrestricted
     - same
   * - hold buffers
     - under 10% of cell area
     - same
   * - static drop
     - 2% per rail, SRAMs at 1.32, 2.2 and 0.44 mW (estimates)
     - 2%, SRAMs at 1.2, 2.0 and 0.4 mW
   * - outline, pins, macros, grid
     - the base's (die 266.652 x 179.01 um), signals on M1 to M7
     - same
   * - ``core_clk`` skew
     - within the tree's bound of 30 ps at SS
     - same

Cycle budget
  At SS the period of 947 ps less 30 ps of setup uncertainty leaves 917 ps,
  and the 5% late derate leaves about 873 ps before derating. Less about
  95 ps of clock-to-output and 20 ps of setup, about 758 ps of logic remain
  per cycle, against 850 ps in the base. The pipeline is the base's, so every
  stage must lose about 11% of its delay. Run 17 timed the base's routed
  layout at 947 ps: WNS -69.4 ps over 1,444 endpoints, in every class a path
  of 13 to 31 cells whose wires take at most 28 ps. The cells set these
  paths, not the wires, so the grade keeps the floorplan and wins the time
  with its cells.

Port budgets
  The neighbours' delays stay as in the base in absolute time, so the share
  left inside the block shrinks by 94.6 ps at each ``core_clk`` port. Every
  share counts from the mean clock arrival at the port registers and still
  loses the 30 ps of setup uncertainty.

  .. list-table:: Share inside the block at each interface (ps)
     :header-rows: 1

     * - Interface
       - Outside
       - Grade
       - Base
     * - inertial samples in, ``imu_ready`` out
       - 550
       - 397
       - 491.6
     * - pose measurements in, ``pose_ready`` out
       - 450
       - 497
       - 591.6
     * - slice strobe in
       - 420
       - 527
       - 621.6
     * - homographies out
       - 420
       - 527
       - 621.6
     * - register port in and out (``cfg_clk``)
       - 4,000
       - 6,000
       - 6,000

  The 397 ps at the inertial port hold the port buffer, the wire to the port
  register and its setup on the way in, and the clock-to-output, the port
  buffer and the wire to the pin on the way out. In run 17 the base's
  ``imu_ready`` path, seven cells from the port register to the pin, missed
  this share by 10.3 ps.

Synthesis and threshold voltages
  Synthesis builds the grade at its own clock, mixing LVT and RVT cells as it
  does for the base. Its estimate counts port budgets from the registers'
  clock edge (a clock latency of zero), as the constraints do once the tree is
  built. Without that, it took the whole tree's depth off every output budget,
  found ``imu_ready`` out of reach and stopped aiming at the clock for every
  other path (run 17). Layout repair sizes cells and swaps between LVT and
  RVT. SLVT is kept for cones that miss the clock with LVT and sizing, and
  every run counts its share of SLVT cells against the 32% limit.

Placement and clock tree
  Placement density (60%), halos and channel blockages are the base's. The
  grade has about 3.6% more cells after synthesis than the base, all in the
  same regions. The tree is built as the base's, with the SRAM clock pins on
  copies of their nearest leaf buffers, but to a skew target of 25 ps, 5 ps
  under the bound of 30 ps that the project's check holds it to. Release 1.2
  built it to 30 ps and left 0.8 ps (29.2 ps at SS). No useful skew is
  planned.

  Two skew figures are reported. The project's check takes each register
  clock pin's arrival as the midpoint of its early and late arrival, which
  removes the 5% derates, and reports the spread over all ``core_clk``
  register pins in each mode and corner. The sign-off command reports
  ``clock_skew_ns`` without defining it in its help. In release 1.2 it read
  31.1 ps where the project's check read 29.2 ps, which is what arrivals
  with the derates left in would give (5% of about 260 ps of insertion at SS
  is 13 ps, and leaves near the mean differ by less). No limit judges the
  command's figure.

Hold and slew
  Hold is repaired at both corners in both modes with 8 ps in hand over the
  10 ps uncertainty, and the shift mode with 15 ps. Slew is repaired to the
  base's 140 ps at SS, 10 ps under the limit, with which the ECO revision's
  sign-off read 144.7 ps at worst (a scan input's delay buffer, which repair
  leaves alone). A target of 130 ps put slew buffers at the north mouth of a
  ring channel, and their wires overflowed the gcell that the ring's north
  edge cuts at its north-east corner (run 20).

Power and drop
  Dynamic power grows with the clock, so the grade's drop on the base's grid
  is expected at about 1.1 times the base's 8.7 mV (1.24%), near 9.6 mV
  (1.37%), under the 14 mV of the 2% limit. The SRAM figures are the
  specification's estimates, scaled by 1.1.

Cycles and time
  The RTL is the base's, so the throughput (848 lane-cycles per propagation
  at four lanes), the late latch (96 cycles from the strobe) and every other
  figure in cycles are unchanged. Only the time base and the extrapolation
  follow the clock through F, so a timestamp step of 1 us is 1,056 cycles
  and ``PHOTON_OFFSET``, which counts core cycles, is 10,560,000 for 10 ms.
  The offset tracker's rise of 8 cycles per sample and the extrapolation
  clamp stay in cycles. In time the late latch shrinks from 100.0 ns to
  90.9 ns, and a replay of the whole window from about 226 us to
  about 205 us (217,000 cycles). A display slice is 106.7 us at either
  grade, 112,640 cycles at 1,056 MHz, so a full-window replay takes 1.9
  slice times in the grade against 2.1 in the base.

Metal ECO revision
==================

The metal ECO revision is the timing ECO revision with one functional change,
made in metal only from the spare cells. It is the revision that goes to
silicon. It adds a register that lets software hold the warp outputs, and
its ``ID`` tells it from the other revisions.

.. list-table:: Functional change
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Metal ECO revision
   * - ``CONTROL`` (0x0009)
     - read and write, reset to 0 by a core reset. Bit [0] ``HOLD_OUTPUT``
       holds ``warp_homography`` and ``warp_slice`` at the load of edge 95,
       while every slice is still generated and counted. The other bits read
       0
   * - ``ID`` (0x0000)
     - 0x4F504732 (0x4F504731 in the base, the timing ECO and the grade)

The Olney-PWG interface gives the edges at which a write takes effect and the
outcome when a write meets a load. The 1,056 MHz grade gets no metal ECO: it
keeps ``ID`` 0x4F504731 and has no ``CONTROL``, like the base and the timing
ECO revision. The RTL and testbench changes are patches
that make applies to a copy of the frozen sources.

Registers touched
  The change touches the new ``CONTROL`` bit, the 432 bits of
  ``warp_homography`` and the 7 of ``warp_slice`` (their load enable), and
  bits 0 and 1 of the register port's read data (``CONTROL`` read-back and
  the two ``ID`` bits that change). No other register's next state changes.
  The equivalence of the unpatched layout with the patched RTL fails on
  exactly these registers.

Patch
  The new bit is a spare flip-flop beside the register port's decode. Its
  write mux and reset stand in front of D, and its read-back is merged into
  the two read-data registers' D inputs by the AO22 and OR2 beside them.
  Where read-data bit 1's register stands more than 60 um from bit 0's, bit
  1 takes a read decode of its own, built from the products nearest to it,
  and the read-data gates' wires take their repeaters before the other
  patch wires (fault F41). The
  address compare and the strobes reuse the nets of the read-data decode
  that are already products of the address, write and request bits, and
  each single bit comes from the copy of its register nearest to the
  decode, so the compare needs a few two-input gates where one built from
  the 16 bits needed ten levels and missed setup by 1,172 ps. The tree of
  each of the two select gates that combine the load decode with the reset
  is gated where it starts, in the east band among its buffers: at the
  select gate's output, or, where that output drives a single buffer (a
  weak select gate that the placer rebuffered at once), at the end of that
  chain of single buffers (fault F39). While the outputs
  are held, the gated select gives the value that the select gate has with
  the load decode at its keeping value (a constant, or one of the select
  gate's other inputs, where pins tied to one net count as one input), and
  otherwise the select gate's own. The gated select takes over the branches
  of its tree that reach the output registers alone, so that the slice
  counter and the generator's state go on as before. Where the branches
  below one buffer would put more than eight pins on a gated select one by
  one, the buffer moves whole and its branches that reach other registers
  go back to the net that it left. The gates tap the select trees' first
  nets of x2 or stronger drive, whose wires already run to the east band,
  and not the load decode's x1 net, which lay 24 um from the nearest spare
  in run 28's layout (fault F37).

Wire reach
  Every patch wire stays within its driver's reach: 18 um from an x1 spare,
  48 um from an x2 spare (BUFx2, AND2x2, OR2x2), and on an existing net
  15 um from one of its pins for each unit of its driver's strength (its
  driver's margin is not the patch's to spend). A sink further away is
  served by a chain of spare repeaters (BUFx2, or an OR2 or AND2 with its
  inputs joined), the cheapest path over the free ones where every hop is
  within reach; a hop costs its length and its square over 48 um, so chains
  take even hops. The reaches come from run 23's sign-off and the stage's own
  extraction (x1 spares 3 to 5 ps, x2 cells about 2 ps of slew per routed
  um at SS, routes 1.0 to 1.3 times the distance) and aim at 110 ps under
  the 150 ps limit (fault F25). Where a gate's kind has no free spare near,
  an AOI21, OAI21 or AO22 with its other pins on their tie to 0 stands in
  (AOI21(a, b, 0) = NAND2, OAI21(a, a, b) = NAND2, AOI21(a, a, b) = NOR2),
  and an inverting gate with its inputs joined serves as an inverter. The
  stage fails on any pin over the slew limit in any scene.

  No spare cluster stands between the register port's cluster (208, 56 um)
  and the east band's (255, 86 to 127 um), so the held value reaches the
  gated selects by three repeater hops by way of the clusters at 216, 77
  and 254, 86 um. Run 32's patch takes 56 spares, 28 of them repeaters,
  and moves 10 existing pins; five sinks are reached at 1.15 to 1.75 times
  their planned reach (the last on the OR4x1 select's net), and no pin
  exceeds the slew limit.

Frozen
  Base layers (every cell, filler and tap in its place with its master),
  pins and their order, the outline and the clock tree stay as in the timing
  ECO's final database, and the power grid's layers (M8, M9, V7, V8) carry no
  change. Only nets whose pins change are rerouted. Every other signal wire is
  held as it was.

Nets rerouted
  The patch's gates drive about 30 new nets, and about 30 existing nets gain
  or lose a pin (the reused decode nets, the strobes, the copy of write data
  bit 0, the core reset, the select gates' outputs, the select trees' moved
  branches, the two read-data D nets and the ties of the spares used): 55
  in run 29, and 99 in run 32, whose layout puts read-data bit 1 113 um
  from bit 0 and needs 28 repeaters. The goal bounds the count at 100, to leave room for repeaters
  on long wires and for a spare that must be given up because the held
  wires shut its pins in.

Timing
  The revision is judged at the timing ECO's limits (10 ps hold uncertainty,
  150 ps transition). No path that met setup in the timing ECO may fail
  after it. The gates at the read-data D inputs add to paths that had about
  10 ps of slack, which is why the flow keeps 120 ps free on every path into
  the read data (see Spare cells). A chain takes a BUFx2 where one stands
  within 25 um more than an OR2 or AND2, since those take about 20 ps more
  each at SS. In run 32 the worst setup path through the patch had
  +62.3 ps at SS in the flow's extraction, from the core reset's
  synchronizer through a gated select to a homography register, the worst
  hold path +49.7 ps at FF (read-data bit 1), and no pin in any scene was
  over the slew limit.

Masks
  The base layers are unchanged, so only metal and via masks may differ. A
  per-layer comparison of the two GDS files lists the layers that differ,
  for the mask order.

RTL freeze
==========

The RTL is frozen from commit eb8e5ba on. A later change to the RTL must
give its reason in its commit message, naming the run report, review finding
or failing test that asks for it, and every layout is then built again from
the changed RTL (faults F6 and F33 to F35 changed it). The timing ECO
revision's netlist is proven equal to the RTL as it stands. The metal ECO revision changes the RTL by a
patch that make applies to a copy, and its netlist is proven equal to that
copy.
