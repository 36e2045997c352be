-- Replay and ownership messages

const
  -- sizes
  RING: 4;
  EVERY: 2;
  SLOTS: 2;
  MOD: 16;
  QUEUE: 2;
  LAG_MAX: 2;
  AGE_MAX: RING;
  HISTORY_MAX: RING + 2;

  -- rule choices (the specification's rules are all true)
  START_NEWEST: true;
  SNAP_AFTER_APPLY: true;
  ORDER_ON_CHECKPOINT: true;
  READY_ON_LIVE_DONE: true;
  CHECKPOINT_ADVANCE: true;
  RELOAD_CHECKS_SEQ: true;
  MEAS_AFTER_CATCH_UP: true;
  SNAP_CLEAR_ON_EVICT: true;
  CHECKPOINT_STAMPED: true;
  CHECKPOINT_STAMP_CHECK: true;
  STAMP_ON_UPDATE: true;
  CHECKPOINT_TARGET_NO_SNAPSHOT: true;

type
  seq_t: 0..MOD-1;
  diff_t: -(MOD/2)..(MOD/2)-1;
  lag_t: 0..LAG_MAX;
  age_t: 0..AGE_MAX;
  history_t: 0..HISTORY_MAX;
  slot_t: 0..RING-1;
  snap_t: 0..SLOTS-1;

  -- abstract filter state: last sample propagated, measurements missing
  state_t: record
    pos: seq_t;
    lag: lag_t;
  end;

  ring_entry_t: record
    full: boolean;
    seq: seq_t;
  end;

  snap_entry_t: record
    valid: boolean;
    st: state_t;
  end;

  imu_phase_t: enum { IMU_OPEN, IMU_WAIT_LIVE, IMU_WAIT_COUNT };
  filter_phase_t: enum { FC_RUN, FC_SEARCH };
  gen_phase_t: enum { GEN_IDLE, GEN_WAIT };

  -- messages; a pose lies at the newest sample not later than it, or before every sample
  result_t: record
    present: boolean;
    found: boolean;
    target: seq_t;
    pose_real: boolean;
    pose: seq_t;
  end;

  reload_t: record
    present: boolean;
    st: state_t;
  end;

var
  -- sensor hub and imu_in
  newest: seq_t;
  have_sample: boolean;
  history: history_t;
  imu_phase: imu_phase_t;
  ring: array [slot_t] of ring_entry_t;

  -- live_att
  live: state_t;
  live_busy: boolean;
  live_sample: seq_t;
  live_done_msg: boolean;

  -- warp_gen
  gen_phase: gen_phase_t;
  gen_need_valid: boolean;
  gen_need: seq_t;

  -- pose_in
  queue_count: 0..QUEUE;
  search_msg: boolean;
  result_msg: result_t;

  -- filter_ctrl
  filter_phase: filter_phase_t;
  work: state_t;
  checkpoint: state_t;
  checkpoint_stamped: boolean;
  checkpoint_stamp: seq_t;
  snapshots: array [snap_t] of snap_entry_t;
  target_valid: boolean;
  target: seq_t;
  target_stamp: seq_t;
  target_found: boolean;
  replay: boolean;
  last_valid: boolean;
  last_target: seq_t;
  last_age: age_t;
  reload_msg: reload_t;
  reload_ack_msg: boolean;

-- wrap-safe arithmetic

function add(a: seq_t; k: -MOD..MOD): seq_t;
begin
  return (a + k + MOD) % MOD;
end;

function sdiff(a: seq_t; b: seq_t): diff_t;
var d: 0..MOD-1;
begin
  d := (a - b + MOD) % MOD;
  if d >= MOD / 2 then
    return d - MOD;
  end;
  return d;
end;

function later_or_equal(a: seq_t; b: seq_t): boolean;
begin
  return sdiff(a, b) >= 0;
end;

function stored(x: seq_t): boolean;
begin
  return ring[x % RING].full & ring[x % RING].seq = x;
end;

function ring_full(): boolean;
begin
  return ring[add(newest, 1) % RING].full;
end;

-- oldest stored sample, the first sample before the ring is full
function oldest(): seq_t;
begin
  if history >= RING then
    return add(newest, 1 - RING);
  end;
  return 0;
end;

function oldest_needed(): seq_t;
begin
  if !CHECKPOINT_ADVANCE then
    return add(work.pos, 1);
  end;
  if later_or_equal(work.pos, checkpoint.pos) then
    return add(checkpoint.pos, 1);
  end;
  return add(work.pos, 1);
end;

-- imu_in hold: the next sample's slot holds a needed sample
function hold(): boolean;
begin
  return have_sample & later_or_equal(add(newest, 1 - RING), oldest_needed());
end;

function snap_point(x: seq_t): boolean;
begin
  return x % EVERY = EVERY - 1;
end;

function snap_slot(x: seq_t): snap_t;
begin
  return (x / EVERY) % SLOTS;
end;

procedure write_snapshot(st: state_t);
var s: snap_t;
begin
  s := snap_slot(st.pos);
  if snapshots[s].valid then
    assert later_or_equal(st.pos, snapshots[s].st.pos) "snapshot replaced by an older one";
  end;
  snapshots[s].valid := true;
  snapshots[s].st := st;
end;

-- a snapshot is useless once its first replay sample is gone
procedure clear_snapshot(x: seq_t);
var s: snap_t;
begin
  s := snap_slot(x);
  if snap_point(x) & snapshots[s].valid then
    if snapshots[s].st.pos = x then
      snapshots[s].valid := false;
      undefine snapshots[s].st;
    end;
  end;
end;

-- read one sample from the ring and check its tag
procedure ring_read(x: seq_t);
begin
  assert stored(x) "ring read of an overwritten sample";
end;

procedure age_samples();
begin
  if last_valid & last_age < AGE_MAX then
    last_age := last_age + 1;
  end;
end;

function bump(l: lag_t): lag_t;
begin
  if l < LAG_MAX then
    return l + 1;
  end;
  return l;
end;

startstate "reset"
begin
  newest := MOD - 1;
  have_sample := false;
  history := 0;
  imu_phase := IMU_OPEN;
  for i: slot_t do
    ring[i].full := false;
    undefine ring[i].seq;
  end;

  live.pos := MOD - 1;
  live.lag := 0;
  live_busy := false;
  undefine live_sample;
  live_done_msg := false;

  gen_phase := GEN_IDLE;
  gen_need_valid := false;
  undefine gen_need;

  queue_count := 0;
  search_msg := false;
  result_msg.present := false;
  undefine result_msg.found;
  undefine result_msg.target;
  undefine result_msg.pose_real;
  undefine result_msg.pose;

  filter_phase := FC_RUN;
  work.pos := MOD - 1;
  work.lag := 0;
  checkpoint := work;
  checkpoint_stamped := false;
  undefine checkpoint_stamp;
  for s: snap_t do
    snapshots[s].valid := false;
    undefine snapshots[s].st;
  end;
  target_valid := false;
  undefine target;
  undefine target_stamp;
  undefine target_found;
  replay := false;
  last_valid := false;
  undefine last_target;
  last_age := 0;
  reload_msg.present := false;
  undefine reload_msg.st;
  reload_ack_msg := false;
end;

-- sensor hub and imu_in

rule "imu_in accepts a sample"
  imu_phase = IMU_OPEN & !hold()
==>
var slot: slot_t;
begin
  newest := add(newest, 1);
  have_sample := true;
  if history < HISTORY_MAX then
    history := history + 1;
  end;
  slot := newest % RING;
  if ring[slot].full then
    assert !later_or_equal(ring[slot].seq, oldest_needed()) "ring slot overwritten while needed";
    assert later_or_equal(checkpoint.pos, ring[slot].seq) "checkpoint loses its next sample";
  end;
  if ring[slot].full & SNAP_CLEAR_ON_EVICT then
    clear_snapshot(add(ring[slot].seq, -1));
  end;
  ring[slot].full := true;
  ring[slot].seq := newest;
  age_samples();

  if live_busy then
    error "sample forwarded to a busy live_att";
  end;
  live_busy := true;
  live_sample := newest;

  if READY_ON_LIVE_DONE then
    imu_phase := IMU_WAIT_LIVE;
  else
    imu_phase := IMU_WAIT_COUNT;
  end;
end;

rule "imu_in acceptance count expires"
  imu_phase = IMU_WAIT_COUNT
==>
begin
  imu_phase := IMU_OPEN;
end;

rule "imu_in takes live_done"
  live_done_msg
==>
begin
  live_done_msg := false;
  if READY_ON_LIVE_DONE then
    if imu_phase != IMU_WAIT_LIVE then
      error "live_done while imu_in is open";
    end;
    imu_phase := IMU_OPEN;
  end;
end;

-- live_att

rule "live_att integrates a sample"
  live_busy
  & !(gen_phase = GEN_WAIT & (!gen_need_valid | live.pos = gen_need))
==>
begin
  assert live_sample = add(live.pos, 1) "live attitude skips or repeats a sample";
  live.pos := live_sample;
  live_busy := false;
  undefine live_sample;
  if live_done_msg then
    error "second live_done before the first was taken";
  end;
  live_done_msg := true;
end;

rule "live_att takes a reload"
  reload_msg.present
==>
begin
  if RELOAD_CHECKS_SEQ then
    if !live_busy & live.pos = reload_msg.st.pos then
      live := reload_msg.st;
    end;
  else
    live := reload_msg.st;
  end;
  reload_msg.present := false;
  undefine reload_msg.st;
  reload_ack_msg := true;
end;

-- strobe source and warp_gen

rule "slice strobe"
  gen_phase = GEN_IDLE
==>
begin
  gen_need_valid := have_sample;
  if have_sample then
    gen_need := newest;
  end;
  gen_phase := GEN_WAIT;
end;

rule "warp_gen reads the live attitude"
  gen_phase = GEN_WAIT & (!gen_need_valid | later_or_equal(live.pos, gen_need))
==>
begin
  assert !gen_need_valid | live.pos = gen_need "slice holds a sample accepted after its strobe";
  gen_phase := GEN_IDLE;
  gen_need_valid := false;
  undefine gen_need;
end;

-- tracking accelerator and pose_in

rule "pose_in accepts a measurement"
  queue_count < QUEUE
==>
begin
  queue_count := queue_count + 1;
end;

-- Ages below RING find a stored sample. Ages RING and RING + 1 lie before the
-- oldest stored sample, at a sample that has existed; RING + 2 lies before
-- every sample. Without a stored answer the target is the sample just before
-- the oldest stored one, as pose_in reports it.
ruleset age: 0..RING + 2 do
  rule "pose_in answers a search"
    search_msg
    & (age < RING -> stored(add(newest, -age)))
    & ((age = RING | age = RING + 1) -> history > age)
  ==>
  begin
    search_msg := false;
    assert !result_msg.present "second search result";
    result_msg.present := true;
    result_msg.found := age < RING;
    result_msg.pose_real := age <= RING + 1;
    if age <= RING + 1 then
      result_msg.pose := add(newest, -age);
    else
      undefine result_msg.pose;
    end;
    if age < RING then
      result_msg.target := add(newest, -age);
    else
      result_msg.target := add(oldest(), -1);
    end;
  end;
end;

-- filter_ctrl

rule "filter_ctrl propagates a sample"
  filter_phase = FC_RUN
  & work.pos != newest & have_sample
  & !(target_valid & work.pos = target)
==>
var next: seq_t;
begin
  next := add(work.pos, 1);
  ring_read(next);
  work.pos := next;
  if snap_point(next) & !(SNAP_AFTER_APPLY & target_valid & next = target) then
    write_snapshot(work);
  end;
  if !target_valid & work.pos = newest then
    replay := false;
  end;
end;

rule "filter_ctrl applies a measurement"
  filter_phase = FC_RUN & target_valid & work.pos = target
==>
begin
  assert work.lag = 0 "update applied to a state that lacks an earlier measurement";
  if last_valid then
    assert (newest - target + MOD) % MOD <= last_age "measurement applied out of target order";
  end;

  -- every stored copy now lacks this measurement
  live.lag := bump(live.lag);
  for s: snap_t do
    if snapshots[s].valid then
      snapshots[s].st.lag := bump(snapshots[s].st.lag);
    end;
  end;
  if reload_msg.present then
    reload_msg.st.lag := bump(reload_msg.st.lag);
  end;

  last_valid := true;
  if !ORDER_ON_CHECKPOINT then
    last_target := target;
  end;
  last_age := (newest - target + MOD) % MOD;
  checkpoint := work;
  if STAMP_ON_UPDATE then
    checkpoint_stamped := true;
    checkpoint_stamp := target_stamp;
  end;
  if SNAP_AFTER_APPLY & snap_point(target) & (target_found | !CHECKPOINT_TARGET_NO_SNAPSHOT) then
    write_snapshot(work);
  end;
  target_valid := false;
  undefine target;
  undefine target_stamp;
  undefine target_found;
  if work.pos = newest then
    replay := false;
  end;
end;

-- the next sample would overwrite the checkpoint's first sample
rule "filter_ctrl advances the checkpoint"
  CHECKPOINT_ADVANCE & have_sample & ring_full()
  & ring[add(newest, 1) % RING].seq = add(checkpoint.pos, 1)
==>
begin
  ring_read(add(checkpoint.pos, 1));
  checkpoint.pos := add(checkpoint.pos, 1);
  checkpoint_stamped := true;
  checkpoint_stamp := checkpoint.pos;
end;

rule "filter_ctrl starts a search"
  filter_phase = FC_RUN & queue_count > 0 & !target_valid
  & (!MEAS_AFTER_CATCH_UP | !replay)
==>
begin
  filter_phase := FC_SEARCH;
  search_msg := true;
end;

rule "filter_ctrl takes a search result"
  filter_phase = FC_SEARCH & result_msg.present
==>
var t: seq_t;
    best_valid: boolean;
    best: snap_t;
    start: state_t;
    rtl_order_ok: boolean;
    true_order_ok: boolean;
    eligible: boolean;
    found_start: boolean;
    stamp_ok: boolean;
begin
  queue_count := queue_count - 1;
  filter_phase := FC_RUN;

  -- a found target that a sample has pushed out since the search is one ring old,
  -- and only the checkpoint can still serve it
  if result_msg.found & (stored(result_msg.target) | result_msg.target = checkpoint.pos) then
    t := result_msg.target;

    -- order check
    if ORDER_ON_CHECKPOINT then
      rtl_order_ok := later_or_equal(t, checkpoint.pos) | !last_valid;
    else
      rtl_order_ok := !last_valid | later_or_equal(t, last_target);
    end;
    true_order_ok := !last_valid | (newest - t + MOD) % MOD <= last_age;
    assert rtl_order_ok = true_order_ok "order check disagrees with sample order";

    if rtl_order_ok then
      -- start state
      best_valid := false;
      for s: snap_t do
        if snapshots[s].valid & later_or_equal(t, snapshots[s].st.pos) then
          if ORDER_ON_CHECKPOINT then
            eligible := later_or_equal(snapshots[s].st.pos, checkpoint.pos);
          else
            eligible := (!last_valid | later_or_equal(snapshots[s].st.pos, last_target))
                        & (snapshots[s].st.pos = newest | stored(add(snapshots[s].st.pos, 1)));
          end;
          if eligible & (!best_valid | later_or_equal(snapshots[s].st.pos, snapshots[best].st.pos)) then
            best_valid := true;
            best := s;
          end;
        end;
      end;

      found_start := true;
      if best_valid & (!START_NEWEST | !later_or_equal(checkpoint.pos, snapshots[best].st.pos)) then
        start := snapshots[best].st;
      elsif later_or_equal(t, checkpoint.pos) & (checkpoint.pos = newest | stored(add(checkpoint.pos, 1)) | checkpoint.pos = t) then
        start := checkpoint;
      else
        found_start := false;
      end;

      if found_start then
        assert start.lag = 0 "start state lacks an applied measurement";
        work := start;
        target_valid := true;
        target := t;
        target_stamp := t;
        target_found := true;
        replay := true;
      else
        error "stored target in order has no start state";
      end;
    end;
  elsif !result_msg.found & checkpoint.pos = result_msg.target then
    -- checkpoint target: the sample just before the oldest stored one at the search
    if !checkpoint_stamped then
      stamp_ok := !CHECKPOINT_STAMPED;
    elsif !CHECKPOINT_STAMP_CHECK then
      stamp_ok := true;
    else
      stamp_ok := result_msg.pose_real & later_or_equal(result_msg.pose, checkpoint_stamp);
    end;
    if stamp_ok then
      t := checkpoint.pos;
      assert result_msg.pose_real & result_msg.pose = t "checkpoint target is not the pose's sample";
      assert !last_valid | (newest - t + MOD) % MOD <= last_age "checkpoint target precedes the last applied target";
      assert checkpoint.lag = 0 "start state lacks an applied measurement";
      work := checkpoint;
      target_valid := true;
      target := t;
      if checkpoint_stamped then
        target_stamp := checkpoint_stamp;
      else
        undefine target_stamp;
      end;
      target_found := false;
      replay := true;
    end;
  end;

  result_msg.present := false;
  undefine result_msg.found;
  undefine result_msg.target;
  undefine result_msg.pose_real;
  undefine result_msg.pose;
end;

rule "filter_ctrl reloads live_att"
  filter_phase = FC_RUN & have_sample & work.pos = newest
  & !replay & !target_valid
  & !live_busy & gen_phase = GEN_IDLE
  & !reload_msg.present & !reload_ack_msg & live.lag > 0
==>
begin
  reload_msg.present := true;
  reload_msg.st := work;
end;

rule "filter_ctrl takes reload_ack"
  reload_ack_msg
==>
begin
  reload_ack_msg := false;
end;

-- checks

invariant "at most one sample in flight to live_att"
  READY_ON_LIVE_DONE -> (imu_phase = IMU_OPEN -> !live_busy);

invariant "checkpoint has every applied measurement"
  checkpoint.lag = 0;

invariant "checkpoint timestamp is its sample's"
  checkpoint_stamped -> checkpoint_stamp = checkpoint.pos;

invariant "checkpoint samples stay stored"
  have_sample -> (checkpoint.pos = newest | stored(add(checkpoint.pos, 1)));

invariant "valid snapshots lie in the ring window"
  SNAP_CLEAR_ON_EVICT ->
  forall s: snap_t do
    snapshots[s].valid -> (snapshots[s].st.pos = newest | stored(add(snapshots[s].st.pos, 1)))
  end;

invariant "caught-up state is in order"
  (!replay & !target_valid & work.pos = newest) -> work.lag = 0;

liveness "a sample can always be accepted"
  imu_phase = IMU_OPEN & !hold();

liveness "filter catches up with the queue empty"
  work.pos = newest & !replay & !target_valid & queue_count = 0 & filter_phase = FC_RUN;

liveness "live attitude gets every correction"
  live.lag = 0 & live.pos = newest;
