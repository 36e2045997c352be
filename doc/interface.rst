=======================
Olney-PWG interface
=======================

Overview
========

``olney_pwg`` takes inertial samples and pose measurements on its west edge,
takes the slice strobe and drives the homography pair on its east edge, and
has a register port, the clocks, the resets and scan on its north edge. Every
input is registered at the port, and every output comes straight from a
register. Except for the register port and the ``cfg_clk`` scan chain, every
port is on ``core_clk``. What the block computes is given in the Olney-PWG
specification, and the reference model defines every number bit for bit.

Ports
=====

A budget is the share of the cycle that the logic outside the block takes,
counted from the mean clock arrival at the port registers. For an input it is
the latest arrival after the clock edge, and for an output it is the time the
receiver needs before the next edge.

.. list-table:: Ports
   :header-rows: 1
   :widths: 22 7 7 9 10 45

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 960 MHz (period 1041.6 ps)
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - register-port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - 1.0 ns max
     - core reset, active low, asynchronous at the pin
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - 1.0 ns max
     - register-port reset, active low, asynchronous at the pin
   * - ``imu_valid``
     - in
     - 1
     - core
     - 550 ps
     - an inertial sample is on ``imu_data``
   * - ``imu_ready``
     - out
     - 1
     - core
     - 550 ps
     - the block takes a sample at the next edge
   * - ``imu_data``
     - in
     - 128
     - core
     - 550 ps
     - inertial sample (see `Packing`_)
   * - ``pose_valid``
     - in
     - 1
     - core
     - 450 ps
     - a pose measurement is on ``pose_data``
   * - ``pose_ready``
     - out
     - 1
     - core
     - 450 ps
     - the block takes a measurement at the next edge
   * - ``pose_data``
     - in
     - 256
     - core
     - 450 ps
     - pose measurement (see `Packing`_)
   * - ``slice_strobe``
     - in
     - 1
     - core
     - 420 ps
     - start of a display slice
   * - ``slice_index``
     - in
     - 7
     - core
     - 420 ps
     - index of the slice, 0 to 78, sampled with the strobe
   * - ``warp_homography``
     - out
     - 432
     - core
     - 420 ps
     - homography pair of the slice in ``warp_slice``
   * - ``warp_slice``
     - out
     - 7
     - core
     - 420 ps
     - slice index of ``warp_homography``
   * - ``cfg_req``
     - in
     - 1
     - cfg
     - 4.0 ns
     - four-phase request
   * - ``cfg_we``
     - in
     - 1
     - cfg
     - 4.0 ns
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - cfg
     - 4.0 ns
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - cfg
     - 4.0 ns
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg
     - 4.0 ns
     - four-phase acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - cfg
     - 4.0 ns
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - both
     - 4.0 ns in shift
     - shift enable and test enable of every clock gate, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - both
     - 4.0 ns in shift
     - bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - both
     - 4.0 ns in shift
     - chain inputs, ``[7:0]`` on ``core_clk``, ``[8]`` on ``cfg_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - 4.0 ns in shift
     - chain outputs, as ``scan_in``, held low while ``scan_en`` is low

In the shift mode both clocks run at 100 MHz and every data port has a 4.0 ns
budget. In the functional mode the scan ports are not timed, because
``scan_in`` is not sampled and ``scan_out`` is held low while ``scan_en`` is
low. The reset pins are asynchronous, and their paths into the reset
synchronizers are bounded to one core period. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 5 fF in the block's constraints.

Packing
=======

.. list-table:: ``imu_data``
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Format
   * - ``[127:96]``
     - timestamp
     - unsigned microseconds of the headset's system time, wrapping at
       2\ :sup:`32`
   * - ``[95:80]``, ``[79:64]``, ``[63:48]``
     - gyro x, y, z
     - 16-bit signed, LSB 2\ :sup:`-11` rad/s
   * - ``[47:32]``, ``[31:16]``, ``[15:0]``
     - acceleration x, y, z
     - 16-bit signed, LSB 2\ :sup:`-10` m/s\ :sup:`2`

.. list-table:: ``pose_data``
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Format
   * - ``[255:224]``
     - exposure timestamp
     - microseconds, same time base as the samples
   * - ``[223:192]``, ``[191:160]``, ``[159:128]``
     - position x, y, z
     - 32-bit signed, LSB 2\ :sup:`-16` m
   * - ``[127:96]``, ``[95:64]``, ``[63:32]``, ``[31:0]``
     - attitude quaternion w, x, y, z
     - 32-bit signed Q1.30

``warp_homography`` holds the right eye in ``[431:216]`` and the left eye in
``[215:0]``. Within an eye, entry (r, c) of the row-major 3x3 matrix is at bits
``[24*(3r+c) +: 24]``, a signed Q3.20 number.

Inertial samples
================

A sample is transferred at a rising edge of ``core_clk`` at which
``imu_valid`` and ``imu_ready`` are both high (its acceptance edge). The block
numbers the samples from 0 after a core reset. ``imu_valid`` may fall without a
transfer. The sender must raise ``imu_valid`` without waiting for
``imu_ready``. Once the ring is full, the block makes room for the next sample
only when one is offered (the checkpoint advance, about one propagation of
212 cycles), so a sample offered to a full ring is accepted about 324 cycles
later at LANES 4 (240 at LANES 8), and a sender that waits for ``imu_ready``
first would wait forever.

Samples come at 8 kHz on average. A burst of samples faster than one per
propagation is taken, but it holds the filter and any waiting measurement back
until the filter has caught up, and the measurement's target can age out of
the window meanwhile.

``imu_ready`` is a register and is high for at most one cycle at a time. When
the block can take a sample and none is offered, ``imu_ready`` is high in every
second cycle. After a transfer it stays low until ``live_att`` has integrated
that sample, and it rises again at the second edge after ``live_att``
reports completion. The sample reaches ``live_att`` three edges after its
acceptance edge and is integrated in 21 cycles, unless the generator holds
``live_att`` for a slice. In that case the sample waits until the generator
releases ``live_att``, so the gap between two transfers is not a fixed count.
Apart from that, ``imu_ready`` stays low:

* while the ring slot that the next sample would take still holds a sample
  that the checkpoint, the filter's working state or a pending replay needs,
  and
* from the edge at which the core enters reset until the reset ends (see
  `Resets`_).

Timestamps must increase from sample to sample, modulo 2\ :sup:`32`. If
they do not, the timestamp search still gives the reference model's answer,
because the model follows the hardware's probes, as long as no sample
arrives during the search. The
arrival time, the offset tracker and the sample's core time are given in the
Olney-PWG specification, section Time base.

Pose measurements
=================

A measurement is transferred at a rising edge at which ``pose_valid`` and
``pose_ready`` are both high. It goes into a two-entry queue, and the filter
takes the entries in arrival order.

``pose_ready`` is a register. It is high only while both entries are free.
After a transfer at edge A it falls after edge A+1, so one more transfer can
complete at edge A+1 and fill the second entry. It rises again at the edge
after the queue becomes empty. A registered ready therefore never admits a
third measurement.

The filter serves the head entry when no replay is active. It searches the
target, applies the drop rules and the start-state rule, and replays. The
Olney-PWG specification, section Rewind and replay, gives these rules, and the
reference model's measurement package gives the conversion of position and
quaternion to the internal formats. Every
measurement ends in exactly one of ``MEAS_APPLIED[15:0]``,
``MEAS_DROPPED[15:0]`` and ``MEAS_DROPPED[31:16]``.

Measurement window
------------------

A measurement is served when its target is at most 1,024 samples (128.0 ms)
behind the newest sample at rewind start. A target up to 1,023 samples old is
still stored in the ring. A target exactly 1,024 samples old has left the ring
and is served from the checkpoint, which holds that sample's state until the
next sample is offered. A
target 1,025 or more samples old, or a measurement that neither a stored
sample nor the checkpoint precedes, is dropped and counted in
``MEAS_DROPPED[15:0]``. A measurement whose target precedes the last applied
target is dropped and counted in ``MEAS_DROPPED[31:16]``. Time that a
measurement waits in the queue behind a replay counts toward its age.

Slice strobe and homographies
=============================

Edge 0 is the rising edge at which ``slice_strobe`` is sampled high, and
``slice_index`` is sampled at the same edge and copied unchanged to
``warp_slice``. A strobe is accepted when at least 128 edges have passed since
the last accepted strobe. The first strobe
after a core reset is accepted. A strobe sampled high less than 128 edges
after the last accepted one is ignored and counted in
``STROBE_IGNORED[15:0]``, so drive ``slice_strobe`` for one cycle per slice.

For an accepted strobe the homographies contain every sample accepted at edge
-1 or earlier and no sample accepted at edge 0 or later. ``warp_homography``
and ``warp_slice`` change at edge 95 and hold until the next load, and the
warp engine samples them at edge 96. ``STROBE_IGNORED[31:16]`` counts the
slices generated.

Register port
=============

Protocol
--------

The register port is a four-phase handshake on ``cfg_clk``:

1. You drive ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raise ``cfg_req``.
   The block takes all four at the edge that first samples ``cfg_req`` high
   (edge C0). They may change after that edge.
2. The block raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the data
   from the same edge on and stays valid while ``cfg_ack`` is high. For a
   write, ``cfg_rdata`` is 0.
3. You lower ``cfg_req`` after you have seen ``cfg_ack`` high.
4. The block lowers ``cfg_ack``. You may raise the next request once you have
   seen ``cfg_ack`` low.

``cfg_req`` must stay high until ``cfg_ack`` has risen, and low until
``cfg_ack`` has fallen.

The request crosses into ``core_clk`` through a two-flop synchronizer. The
access is issued to the register file at the next core edge, the register file
acts on it one edge later, and the acknowledge register rises one edge after
that, holding the read data. The acknowledge then crosses back through a
two-flop synchronizer and the port register. The core side takes about six
core cycles from C0, well inside one ``cfg_clk`` period, so ``cfg_ack`` rises
at the third ``cfg_clk`` edge after C0 (C0+3). It falls at the third edge after
the edge that first samples ``cfg_req`` low. A synchronizer that resolves late
adds one edge. One access therefore takes eight ``cfg_clk`` cycles (80 ns) if
you lower and raise ``cfg_req`` within the cycle in which ``cfg_ack`` changes,
and ten (100 ns) if your logic answers at the next edge.

Register map
------------

Addresses are 16-bit word addresses and the data is 32 bits wide. Unused bits
read 0, unmapped addresses read 0, and writes to read-only registers or to
unmapped addresses are ignored. A read of a shadow register returns the shadow
value.

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 22 14 14 34

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4F504731
     - 0x4F504732 in the metal ECO revision
   * - 0x0001
     - ``STATUS``
     - RO
     - 0xFFFF0001
     - [0] filter caught up with the newest sample, [1] replay active, [2]
       measurement pending, [3] warp commit pending, [4] filter commit
       pending, [31:16] newest sample number
   * - 0x0002
     - ``FILTER_SEQ``
     - RO
     - 0xFFFFFFFF
     - [15:0] last propagated sample number, [31:16] checkpoint sample number,
       which moves back to the target when an update follows a checkpoint
       advance
   * - 0x0003
     - ``MEAS_APPLIED``
     - RO
     - 0
     - [15:0] measurements applied, [31:16] last applied target
   * - 0x0004
     - ``MEAS_DROPPED``
     - RO
     - 0
     - [15:0] dropped with no stored target, [31:16] dropped because the
       target precedes the last applied target
   * - 0x0005
     - ``STROBE_IGNORED``
     - RO
     - 0
     - [15:0] strobes ignored, [31:16] slices generated
   * - 0x0006
     - ``RELOADS``
     - RO
     - 0
     - [15:0] reloads that ``live_att`` applied
   * - 0x0007
     - ``COMMIT``
     - WO, RO
     - 0
     - a write of 1 to [0] commits the warp set and of 1 to [1] the filter
       set, and a read returns [0] warp and [1] filter commit pending
   * - 0x0008
     - ``CONFIG``
     - RO
     - LANES
     - [3:0] the number of MAC lanes that the block was built with (4), the
       other bits 0
   * - 0x0009
     - ``CONTROL`` (metal ECO revision only)
     - RW
     - 0
     - [0] ``HOLD_OUTPUT``, the other bits 0. In the other revisions 0x0009
       is unmapped
   * - 0x0010 to 0x0012
     - ``GYRO_SCALE`` x, y, z
     - RW, filter set
     - 65536
     - [17:0] Q2.16
   * - 0x0013 to 0x0015
     - ``ACCEL_SCALE`` x, y, z
     - RW, filter set
     - 65536
     - [17:0] Q2.16
   * - 0x0016
     - ``HALF_DT``
     - RW, filter set
     - 16777
     - [15:0] half the sample period, LSB 2\ :sup:`-28` s
   * - 0x0017
     - ``Q_GYRO``
     - RW, filter set
     - 1
     - [27:0] process noise per step of the attitude rows
   * - 0x0018
     - ``Q_ACCEL``
     - RW, filter set
     - 1
     - [27:0] process noise per step of the velocity rows
   * - 0x0019
     - ``Q_GBIAS``
     - RW, filter set
     - 1
     - [27:0] process noise per step of the gyro-bias rows
   * - 0x001A
     - ``Q_ABIAS``
     - RW, filter set
     - 1
     - [27:0] process noise per step of the accelerometer-bias rows
   * - 0x001B
     - ``R_POS``
     - RW, filter set
     - 2147
     - [27:0] position measurement noise
   * - 0x001C
     - ``R_ATT``
     - RW, filter set
     - 8590
     - [27:0] attitude measurement noise
   * - 0x0020
     - ``PHOTON_OFFSET``
     - RW, warp set
     - 0
     - [31:0] core cycles from the strobe to photon time
   * - 0x0040 to 0x0048
     - ``A_LEFT``
     - RW, warp set
     - identity
     - [23:0] Q3.20, row-major
   * - 0x0049 to 0x0051
     - ``B_LEFT``
     - RW, warp set
     - identity
     - [23:0] Q3.20, row-major
   * - 0x0052 to 0x005A
     - ``A_RIGHT``
     - RW, warp set
     - identity
     - [23:0] Q3.20, row-major
   * - 0x005B to 0x0063
     - ``B_RIGHT``
     - RW, warp set
     - identity
     - [23:0] Q3.20, row-major
   * - 0x0100 to 0x010F
     - ``FILTER_STATE``
     - RO
     -
     - working nominal state words 0 to 15 (q w, x, y, z, v x, y, z, p x,
       y, z, bg x, y, z, ba x, y, z), sign-extended from 28 bits
   * - 0x0110 to 0x0113
     - ``LIVE_Q``
     - RO
     -
     - live attitude w, x, y, z, sign-extended from 28 bits

The noise values are scaled as the specification's number formats give, and
the position rows of Q are always 0. The identity matrices have 0x100000 on
the diagonal. The counters are 16 bits wide.

The sample numbers in ``STATUS`` and ``FILTER_SEQ`` reset to 0xFFFF, the number
before sample 0, so the first sample after a reset moves them to 0. With no
sample, the filter counts as caught up. ``STATUS[0]`` is 0 while the core is
in reset and 1 from its first functional edge, which is before any register
access can reach the core, so ``STATUS`` reads 0xFFFF0001 until a sample
arrives or a commit is written. ``CONFIG`` is fixed when the block is built and is not changed by a
reset.

Shadow sets and commits
-----------------------

A write to a register of the filter or warp set changes only its shadow copy.
A write of 1 to ``COMMIT[0]`` or ``COMMIT[1]`` makes that set's commit
pending. The warp set is copied to the active set at the next accepted strobe,
and the filter set at the next sample boundary outside a replay, that is,
before the next propagation of a new sample that is not part of a replay. The
pending bit clears with the copy.

A take copies the shadow set as it stands at that edge, including writes made
after the ``COMMIT`` write. To switch from one complete set to another, write
the whole set, write ``COMMIT``, and write no register of that set until
``COMMIT`` reads back with the pending bit clear. A slice then uses exactly the
old set or the new one.

Resets
======

Each reset pin is synchronized in its own clock domain by three flops. The
edges in the table count rising edges of the domain's own clock. E is the
edge at which the first stage first samples the pin low, and R the edge at
which it first samples the pin high again.

.. list-table:: Reset edges
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - E+2
     - The ready and acknowledge registers are reset and are low after this
       edge. It is the last edge at which a transfer can complete.
   * - E+3
     - The domain enters reset. Every other register takes its reset value.
   * - R+2
     - The ready and acknowledge registers may rise from this edge on.
   * - R+3
     - First functional edge of the domain. ``imu_ready`` and ``pose_ready``
       also take the domain's reset, so they rise at R+3 at the earliest.

The minimum length of each reset is four rising edges of the domain's own
clock with the pin low. ``cfg_rst_n`` also clears the core-side half of the
register port through its own synchronizer in ``core_clk``, which four
``cfg_clk`` cycles (40 ns, about 38 core cycles) always cover. A shorter pulse
is outside this specification. In scan mode the synchronizers are bypassed.

Core reset alone
----------------

A core reset returns every register to its reset value, including the shadow
and active sets, the counters and the commit bits. The filter reinitializes
its state (q = (1, 0, 0, 0), every other state word 0, P its initial
diagonal), numbers the next sample 0, and forgets the ring, the snapshots and
the queue. The SRAM contents survive the reset but are never read before they
are written again. ``core_time`` restarts at 0. A slice in progress is
abandoned, ``warp_homography`` and ``warp_slice`` are 0 until the first load
after the reset, and the strobe spacing restarts, so the first strobe after
the reset is accepted.

The register port keeps working across a core reset:

* A core reset does not cut an acknowledge short. An access that is already
  acknowledged when the core enters reset completes with its pre-reset read
  data.
* An access that is not yet acknowledged when the core enters reset is carried
  out after the reset. A write then lands after the reset, and a read returns
  the post-reset value.
* A request that arrives during a core reset waits and starts at the core's
  first functional edge.

Register-port reset alone
-------------------------

A ``cfg_rst_n`` reset clears the port-side registers (``cfg_ack`` at E+2 and
the rest at E+3, counted in ``cfg_clk``) and, through its own synchronizer,
the core-side handshake. An access that is open when the reset comes is
abandoned without an acknowledge. A write that has already reached the
register file stays written, so repeat an abandoned write after the reset.
While the port is in reset, ``cfg_req`` is ignored. A request held high across
the end of the reset is taken at the first functional edge. The core, the
filter and the register contents are not affected.

Metal ECO revision
==================

The metal ECO revision differs from the timing ECO revision only in the
``CONTROL`` register and the ``ID`` value in the register map above.
Everything else on this page holds for it unchanged.

While ``CONTROL[0]`` (``HOLD_OUTPUT``) is 1, the block accepts strobes and
generates every slice as before and counts it in ``STROBE_IGNORED[31:16]``,
but the load at edge 95 leaves ``warp_homography`` and ``warp_slice``
unchanged, so the warp engine latches the last pair again. Once the bit is 0,
the next load at edge 95 drives the newest slice's homographies and index as
usual. Strobe acceptance, warp commits and the filter are not affected by the
bit.

A write to ``CONTROL`` acts in the core domain at the edge at which the
register file acts on the access (edge W), a few core cycles after the
register port's edge C0 (see Protocol) and before ``cfg_ack`` rises. The new value governs
every load at edge W+1 or later. A load at edge W or earlier uses the old
value. A read of ``CONTROL`` after ``cfg_ack`` has risen for the write
returns the new value.

A core reset clears ``HOLD_OUTPUT`` with every other register, so the first
load after the reset drives the outputs. A register-port reset alone leaves
it as it was.

Simultaneous requests
=====================

.. list-table:: Requests that meet on one resource
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - a sample accepted at the edge at which a strobe is sampled (edge 0)
     - the sample belongs to the next slice, and samples accepted at edge -1
       or earlier are in this slice
   * - a measurement that arrives during a replay
     - queued in the two-entry queue and searched only after the replay has
       caught up, with the wait counted in its age at rewind start
   * - two measurements with the same target
     - both are applied in arrival order, the second from the checkpoint that
       the first left at the target
   * - a measurement whose target precedes the last applied target
     - dropped and counted in ``MEAS_DROPPED[31:16]``
   * - a warp commit and a strobe
     - the commit is taken by the strobe of edge 0 only if it was pending
       before edge 0, that is, if its write acted in the core domain at edge
       -1 or earlier. Otherwise it waits for the next accepted strobe. The
       core edge at which a write acts depends on the crossing, so the order of
       a commit and a strobe that fall within one core cycle is free
   * - a ``CONTROL`` write and a load at edge 95 (metal ECO revision)
     - a write that acts at edge 94 or earlier governs the load at edge 95.
       A write that acts at edge 95 does not, and the load uses the old
       value of ``HOLD_OUTPUT``. The edge at which a write acts depends on
       the crossing, so the order of a write and a load that fall within one
       core cycle is free
   * - a register write and a commit in one core cycle
     - cannot occur, because the port carries one access at a time
   * - a shadow write and a take in one core cycle
     - the order is free
   * - ring overwrite against a replay
     - ``imu_ready`` stays low while the slot that the next sample would take
       holds a sample that the replay still needs
   * - checkpoint advance against a new sample
     - the advance comes first, and ``imu_ready`` stays low until the checkpoint
       has been propagated through the sample that the new one would
       overwrite
   * - a measurement whose target is 1,024 samples old against a new sample
     - if the sample is offered before the search starts, or in the idle
       cycle in which the search would start, the advance goes first. The
       target then is 1,025 samples old, so the measurement is dropped and
       counted in ``MEAS_DROPPED[15:0]``. A sample offered during the search
       waits for the decision, and the measurement is served from the
       checkpoint
   * - a live-attitude reload against a strobe
     - a reload that ``live_att`` takes at edge 3 or earlier, where a sample
       accepted at edge 0 would reach it, is in the slice. From then until the
       generator releases ``live_att`` a reload waits, and so does a sample
   * - a live-attitude reload against a new sample
     - ``live_att`` takes a reload only while it is idle, holds no waiting
       sample and has last integrated the sample whose number the reload
       carries. Otherwise it drops the reload and the filter tries again at
       its next caught-up point, so the sample is never lost from the live
       attitude
   * - a register access during a core reset or a register-port reset
     - see `Resets`_
