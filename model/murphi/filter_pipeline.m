-- filter_ctrl sequencer, cycle by cycle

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
  -- search age that stands for no search
  NO_SEARCH: RING + 2;

  -- latencies in cycles (scaled)
  PROP_CYCLES: 3;
  APPLY_CYCLES: 2;
  LOAD_CYCLES: 2;
  SEARCH_CYCLES: 2;
  LIVE_CYCLES: 2;
  -- strobe to latch: port register, forward, integrate, take the multipliers
  LATCH_LIMIT: LIVE_CYCLES + 3;

  -- rule choices (the specification's rules are all true)
  IMU_READY_PULSE: true;
  POSE_READY_EARLY: true;
  ADVANCE_ON_OFFER: true;
  LEFT_TARGET_SERVED: true;

type
  seq_t: 0..MOD-1;
  diff_t: -(MOD/2)..(MOD/2)-1;
  lag_t: 0..LAG_MAX;
  age_t: 0..AGE_MAX;
  history_t: 0..HISTORY_MAX;
  slot_t: 0..RING-1;
  snap_t: 0..SLOTS-1;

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

  op_t: enum { OP_IDLE, OP_PROP, OP_ADVANCE, OP_APPLY, OP_LOAD, OP_SEARCH };
  gen_phase_t: enum { GEN_IDLE, GEN_WAIT };

var
  -- imu_in
  imu_ready: boolean;
  valid_port: boolean;
  offer_since: boolean;
  history: history_t;
  wait_live: boolean;
  held_valid: boolean;
  held_seq: seq_t;
  newest: seq_t;
  have_sample: boolean;
  accepted: seq_t;
  ring: array [slot_t] of ring_entry_t;

  -- live_att
  live: state_t;
  live_busy: boolean;
  live_sample: seq_t;
  live_count: 0..LIVE_CYCLES;
  live_done: boolean;
  reload_valid: boolean;
  reload_st: state_t;

  -- warp_gen
  gen_phase: gen_phase_t;
  gen_need_valid: boolean;
  gen_need: seq_t;
  gen_timer: 0..LATCH_LIMIT;

  -- pose_in
  pose_ready: boolean;
  queue_count: 0..QUEUE;
  search_count: 0..SEARCH_CYCLES;
  search_found: boolean;
  search_target: seq_t;
  search_pose_real: boolean;
  search_pose: seq_t;
  search_newest: seq_t;

  -- filter_ctrl
  op: op_t;
  op_count: 0..PROP_CYCLES;
  work: state_t;
  checkpoint: state_t;
  checkpoint_stamped: boolean;
  checkpoint_stamp: seq_t;
  load_st: state_t;
  snapshots: array [snap_t] of snap_entry_t;
  target_valid: boolean;
  target: seq_t;
  target_stamp: seq_t;
  target_found: boolean;
  replay: boolean;
  last_valid: boolean;
  last_age: age_t;
  oldest_needed_seq: seq_t;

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

function snap_point(x: seq_t): boolean;
begin
  return x % EVERY = EVERY - 1;
end;

function snap_slot(x: seq_t): snap_t;
begin
  return (x / EVERY) % SLOTS;
end;

function bump(l: lag_t): lag_t;
begin
  if l < LAG_MAX then
    return l + 1;
  end;
  return l;
end;

function needed_now(): seq_t;
begin
  if !later_or_equal(work.pos, checkpoint.pos) then
    return add(work.pos, 1);
  end;
  return add(checkpoint.pos, 1);
end;

function hold(): boolean;
begin
  return have_sample & later_or_equal(add(newest, 1 - RING), oldest_needed_seq);
end;

-- oldest stored sample, the first sample before the ring is full
function oldest(): seq_t;
begin
  if history >= RING then
    return add(newest, 1 - RING);
  end;
  return 0;
end;

-- the next acceptance would overwrite the checkpoint's next sample, and a sample is offered
function advance_due(): boolean;
begin
  return have_sample & ring[add(newest, 1) % RING].full
         & ring[add(newest, 1) % RING].seq = add(checkpoint.pos, 1)
         & (valid_port | !ADVANCE_ON_OFFER);
end;

-- the sequencer picks a search in this cycle
function search_starts(): boolean;
begin
  return op = OP_IDLE & !advance_due() & !target_valid
         & !(work.pos != newest & have_sample)
         & queue_count > 0 & !replay;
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

startstate "reset"
begin
  imu_ready := false;
  valid_port := false;
  offer_since := false;
  history := 0;
  wait_live := false;
  held_valid := false;
  undefine held_seq;
  newest := MOD - 1;
  accepted := MOD - 1;
  have_sample := false;
  for i: slot_t do
    ring[i].full := false;
    undefine ring[i].seq;
  end;

  live.pos := MOD - 1;
  live.lag := 0;
  live_busy := false;
  undefine live_sample;
  live_count := 0;
  live_done := false;
  reload_valid := false;
  undefine reload_st;

  gen_phase := GEN_IDLE;
  gen_need_valid := false;
  undefine gen_need;
  gen_timer := 0;

  pose_ready := false;
  queue_count := 0;
  search_count := 0;
  search_found := false;
  undefine search_target;
  search_pose_real := false;
  undefine search_pose;
  undefine search_newest;

  op := OP_IDLE;
  op_count := 0;
  work.pos := MOD - 1;
  work.lag := 0;
  checkpoint := work;
  checkpoint_stamped := false;
  undefine checkpoint_stamp;
  undefine load_st;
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
  last_age := 0;
  oldest_needed_seq := 0;
end;

-- One rising edge of core_clk. The inputs of the cycle before it are
-- imu_valid, pose_valid, slice_strobe and, for a search that starts in
-- this cycle, the age of its pose. Ages below RING find a stored sample,
-- RING and RING + 1 lie before the oldest stored sample at a sample that
-- has existed, and NO_SEARCH lies before every sample (or no search starts).
-- The sender may offer a sample while imu_ready is low.
ruleset imu_valid: boolean; pose_valid: boolean; strobe: boolean; age: 0..NO_SEARCH do
rule "core_clk edge"
  (search_starts() -> ((age < RING -> stored(add(newest, -age)))
                       & ((age = RING | age = RING + 1) -> history > age)))
  & (!search_starts() -> age = NO_SEARCH)
  & (!pose_valid | pose_ready)
  & (!strobe | gen_phase = GEN_IDLE)
==>
var imu_accept: boolean;
    next_ready: boolean;
    slot: slot_t;
    gen_has_mul: boolean;
    start: state_t;
    best_valid: boolean;
    best: snap_t;
    t: seq_t;
    next: seq_t;
    reload_now: boolean;
    pop: boolean;
    served: boolean;
    stamp_ok: boolean;
    pose_age: 0..MOD-1;
    old_needed: seq_t;
    was_hold: boolean;
    was_wait: boolean;
    was_held: boolean;
    was_ready: boolean;
    was_count: 0..QUEUE;
begin
  -- registers before the edge
  imu_accept := imu_valid & imu_ready;
  old_needed := needed_now();
  was_hold := hold();
  was_wait := wait_live;
  was_held := held_valid;
  was_ready := imu_ready;
  was_count := queue_count;
  gen_has_mul := gen_phase = GEN_WAIT & (!gen_need_valid | later_or_equal(live.pos, gen_need));
  pop := false;
  reload_now := false;

  -- filter_ctrl sequencer
  switch op
  case OP_IDLE:
    if advance_due() then
      op := OP_ADVANCE;
      op_count := 0;
    elsif target_valid & work.pos = target then
      op := OP_APPLY;
      op_count := 0;
    elsif work.pos != newest & have_sample then
      op := OP_PROP;
      op_count := 0;
    elsif queue_count > 0 & !replay & !target_valid then
      op := OP_SEARCH;
      search_count := 0;
      search_found := age < RING;
      if age < RING then
        search_target := add(newest, -age);
      else
        search_target := add(oldest(), -1);
      end;
      search_pose_real := age <= RING + 1;
      if age <= RING + 1 then
        search_pose := add(newest, -age);
      end;
      search_newest := newest;
    elsif have_sample & !live_busy & gen_phase = GEN_IDLE
          & live.lag > 0 & !reload_valid then
      reload_now := true;
    end;

  case OP_PROP:
    next := add(work.pos, 1);
    if op_count = 1 then
      assert stored(next) "ring read of an overwritten sample";
    end;
    if op_count + 1 = PROP_CYCLES then
      work.pos := next;
      if snap_point(next) & !(target_valid & next = target) then
        write_snapshot(work);
      end;
      if !target_valid & next = newest then
        replay := false;
      end;
      op := OP_IDLE;
      op_count := 0;
    else
      op_count := op_count + 1;
    end;

  case OP_ADVANCE:
    if op_count = 1 then
      assert stored(add(checkpoint.pos, 1)) "checkpoint advance reads an overwritten sample";
    end;
    if op_count + 1 = PROP_CYCLES then
      checkpoint.pos := add(checkpoint.pos, 1);
      checkpoint_stamped := true;
      checkpoint_stamp := checkpoint.pos;
      op := OP_IDLE;
      op_count := 0;
    else
      op_count := op_count + 1;
    end;

  case OP_APPLY:
    if op_count + 1 = APPLY_CYCLES then
      assert work.lag = 0 "update applied to a state that lacks an earlier measurement";
      assert !last_valid | (newest - target + MOD) % MOD <= last_age "measurement applied out of target order";
      live.lag := bump(live.lag);
      if reload_valid then
        reload_st.lag := bump(reload_st.lag);
      end;
      for s: snap_t do
        if snapshots[s].valid then
          snapshots[s].st.lag := bump(snapshots[s].st.lag);
        end;
      end;
      last_valid := true;
      last_age := (newest - target + MOD) % MOD;
      checkpoint := work;
      checkpoint_stamped := true;
      checkpoint_stamp := target_stamp;
      if snap_point(target) & target_found then
        write_snapshot(work);
      end;
      target_valid := false;
      undefine target;
      undefine target_stamp;
      undefine target_found;
      if work.pos = newest then
        replay := false;
      end;
      op := OP_IDLE;
      op_count := 0;
    else
      op_count := op_count + 1;
    end;

  case OP_LOAD:
    if op_count + 1 = LOAD_CYCLES then
      assert load_st.lag = 0 "start state lacks an applied measurement";
      work := load_st;
      undefine load_st;
      op := OP_IDLE;
      op_count := 0;
    else
      op_count := op_count + 1;
    end;

  case OP_SEARCH:
    if search_count + 1 = SEARCH_CYCLES then
      pop := true;
      op := OP_IDLE;
      served := false;
      -- a found target that a sample has pushed out since the search is one ring old,
      -- and only the checkpoint can still serve it
      if search_found & (stored(search_target) | (LEFT_TARGET_SERVED & search_target = checkpoint.pos)) then
        t := search_target;
        assert later_or_equal(t, checkpoint.pos) = (!last_valid | (newest - t + MOD) % MOD <= last_age)
          "order check disagrees with sample order";
        if later_or_equal(t, checkpoint.pos) then
          best_valid := false;
          for s: snap_t do
            if snapshots[s].valid & later_or_equal(t, snapshots[s].st.pos)
               & !later_or_equal(checkpoint.pos, snapshots[s].st.pos) then
              if !best_valid | later_or_equal(snapshots[s].st.pos, snapshots[best].st.pos) then
                best_valid := true;
                best := s;
              end;
            end;
          end;
          if best_valid then
            start := snapshots[best].st;
          else
            start := checkpoint;
          end;
          target_valid := true;
          target := t;
          target_stamp := t;
          target_found := true;
          replay := true;
          load_st := start;
          op := OP_LOAD;
          op_count := 0;
          served := true;
        end;
      elsif !search_found & checkpoint.pos = search_target then
        -- checkpoint target: the sample just before the oldest stored one at the search
        stamp_ok := checkpoint_stamped & search_pose_real & later_or_equal(search_pose, checkpoint_stamp);
        if stamp_ok then
          t := checkpoint.pos;
          assert search_pose = t "checkpoint target is not the pose's sample";
          assert !last_valid | (newest - t + MOD) % MOD <= last_age "checkpoint target precedes the last applied target";
          target_valid := true;
          target := t;
          target_stamp := checkpoint_stamp;
          target_found := false;
          replay := true;
          load_st := checkpoint;
          op := OP_LOAD;
          op_count := 0;
          served := true;
        end;
      end;

      -- window: a target at most RING samples old at the decision and in order is
      -- served, unless one more sample is offered for a target RING old when the
      -- search starts
      if search_pose_real then
        pose_age := (newest - search_pose + MOD) % MOD;
        if pose_age <= RING & (!last_valid | pose_age <= last_age)
           & (pose_age < RING | newest != search_newest | !offer_since) then
          assert served "measurement inside the window dropped";
        end;
      end;
      search_count := 0;
      search_found := false;
      undefine search_target;
      search_pose_real := false;
      undefine search_pose;
      undefine search_newest;
    else
      search_count := search_count + 1;
    end;
  end;

  -- warp_gen: strobe sampled at this edge; a sample accepted at the same edge is after it
  if gen_phase = GEN_WAIT then
    assert gen_timer < LATCH_LIMIT "slice latch later than its budget";
    gen_timer := gen_timer + 1;
    if !gen_need_valid | later_or_equal(live.pos, gen_need) then
      -- latch the live attitude
      if gen_need_valid then
        assert live.pos = gen_need "slice misses or holds a sample across its strobe";
      end;
      gen_phase := GEN_IDLE;
      gen_need_valid := false;
      undefine gen_need;
      gen_timer := 0;
    end;
  end;
  if strobe then
    gen_phase := GEN_WAIT;
    gen_timer := 0;
    gen_need_valid := have_sample | held_valid;
    if gen_need_valid then
      gen_need := accepted;
    end;
  end;

  -- live_att: reload first, then integration unless the generator owns the multipliers
  live_done := false;
  if reload_valid then
    if !live_busy & live.pos = reload_st.pos then
      live := reload_st;
    end;
    reload_valid := false;
    undefine reload_st;
  end;
  if live_busy & !gen_has_mul then
    if live_count + 1 = LIVE_CYCLES then
      assert live_sample = add(live.pos, 1) "live attitude skips or repeats a sample";
      live.pos := live_sample;
      live_busy := false;
      undefine live_sample;
      live_count := 0;
      live_done := true;
    else
      live_count := live_count + 1;
    end;
  end;

  -- imu_in: the held sample is written to the ring and forwarded
  if held_valid then
    slot := held_seq % RING;
    if ring[slot].full then
      assert !later_or_equal(ring[slot].seq, old_needed) "ring slot overwritten while needed";
      clear_snapshot(add(ring[slot].seq, -1));
    end;
    ring[slot].full := true;
    ring[slot].seq := held_seq;
    newest := held_seq;
    have_sample := true;
    offer_since := false;
    if history < HISTORY_MAX then
      history := history + 1;
    end;
    if last_valid & last_age < AGE_MAX then
      last_age := last_age + 1;
    end;
    assert !live_busy "sample forwarded to a busy live_att";
    live_busy := true;
    live_sample := held_seq;
    live_count := 0;
    held_valid := false;
    undefine held_seq;
  end;
  if imu_valid & !imu_accept then
    offer_since := true;
  end;
  valid_port := imu_valid;
  if imu_accept then
    assert !held_valid "second sample while one is held";
    held_valid := true;
    held_seq := add(accepted, 1);
    accepted := add(accepted, 1);
    wait_live := true;
  elsif live_done then
    wait_live := false;
  end;

  -- registered outputs of filter_ctrl
  if reload_now then
    reload_valid := true;
    reload_st := work;
  end;
  assert later_or_equal(needed_now(), old_needed) "oldest needed sample moved back";
  oldest_needed_seq := old_needed;

  -- pose_in queue and its registered ready
  if pose_valid then
    assert queue_count < QUEUE "measurement accepted into a full queue";
    queue_count := queue_count + 1;
  end;
  if pop then
    queue_count := queue_count - 1;
  end;
  if POSE_READY_EARLY then
    pose_ready := was_count + 2 <= QUEUE;
  else
    pose_ready := was_count < QUEUE;
  end;

  -- imu_ready: one cycle at most, low until live_done, low on hold
  next_ready := !was_wait & !was_hold & !was_held;
  if IMU_READY_PULSE then
    next_ready := next_ready & !was_ready;
  end;
  imu_ready := next_ready;
end;
end;

invariant "at most one sample in flight"
  !(held_valid & live_busy);

invariant "checkpoint has every applied measurement"
  checkpoint.lag = 0;

invariant "checkpoint timestamp is its sample's"
  checkpoint_stamped -> checkpoint_stamp = checkpoint.pos;

invariant "checkpoint samples stay stored"
  have_sample -> (checkpoint.pos = newest | stored(add(checkpoint.pos, 1)));

invariant "valid snapshots lie in the ring window"
  forall s: snap_t do
    snapshots[s].valid -> (snapshots[s].st.pos = newest | stored(add(snapshots[s].st.pos, 1)))
  end;

invariant "caught-up state is in order"
  (op = OP_IDLE & !replay & !target_valid & work.pos = newest) -> work.lag = 0;

liveness "a sample can be accepted"
  imu_ready;

liveness "filter catches up with the queue empty"
  op = OP_IDLE & work.pos = newest & !replay & !target_valid & queue_count = 0;

liveness "live attitude gets every correction"
  live.lag = 0 & live.pos = newest;
