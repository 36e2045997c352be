// Filter control reference model
package filter_model_pkg;
  import olney_pkg::RING_DEPTH;
  import olney_pkg::P_WORDS;

  // snapshot rows
  localparam int ROW_WORDS = 18;
  localparam int STATE_ROW = 7;

  // Sample numbers before the first sample after reset
  localparam logic [15:0] SEQ_NONE = 16'hFFFF;

  typedef logic [15:0] seq_t;

  // start-state decisions
  typedef enum logic [1:0] {
    START_CHECKPOINT = 2'd0,
    START_SNAPSHOT = 2'd1,
    DROP_WINDOW = 2'd2,
    DROP_ORDER = 2'd3
  } decision_t;

  typedef struct packed {
    decision_t decision;
    seq_t start_seq;
  } start_t;

  // Signed distance a - b of two sample numbers
  function automatic int seq_diff(input seq_t a, input seq_t b);
    logic [15:0] difference;
    difference = a - b;
    return int'($signed(difference));
  endfunction

  // Signed distance a - b of two timestamps or core times
  function automatic longint time_diff(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return longint'($signed(difference));
  endfunction

  // Older of two sample numbers
  function automatic seq_t seq_min(input seq_t a, input seq_t b);
    if (seq_diff(a, b) < 0) begin
      return a;
    end
    return b;
  endfunction

  // ------------------------------------------------------------------
  // imu_in

  // Timestamp in core cycles
  function automatic logic [31:0] stamp_core(input logic [31:0] timestamp, input int unsigned cycles_per_us);
    return timestamp * 32'(cycles_per_us);
  endfunction

  // Offset tracker, offset as it stands after the sample
  function automatic logic [31:0] offset_update(input logic first, input logic [31:0] offset,
                                                input logic [31:0] arrival, input logic [31:0] timestamp,
                                                input int unsigned cycles_per_us);
    logic [31:0] difference;
    logic [31:0] bound;
    difference = arrival - stamp_core(timestamp, cycles_per_us);
    bound = offset + 32'd8;
    if (first) begin
      return difference;
    end
    if (time_diff(difference, bound) < 0) begin
      return difference;
    end
    return bound;
  endfunction

  // Sample time in core cycles from the updated offset
  function automatic logic [31:0] sample_core_time(input logic [31:0] new_offset, input logic [31:0] timestamp,
                                                   input int unsigned cycles_per_us);
    return stamp_core(timestamp, cycles_per_us) + new_offset;
  endfunction

  // Oldest stored sample
  function automatic seq_t oldest_stored(input logic ring_full, input seq_t newest);
    if (ring_full) begin
      return newest - 16'(RING_DEPTH - 1);
    end
    return 16'd0;
  endfunction

  // Sample k is in the ring
  function automatic logic is_stored(input logic have_sample, input seq_t oldest, input seq_t newest, input seq_t k);
    return have_sample && seq_diff(k, oldest) >= 0 && seq_diff(newest, k) >= 0;
  endfunction

  // The next sample would overwrite a needed one
  function automatic logic imu_hold(input logic have_sample, input seq_t newest, input seq_t oldest_needed);
    seq_t overwritten;
    overwritten = newest + 16'd1 - 16'(RING_DEPTH);
    return have_sample && seq_diff(overwritten, oldest_needed) >= 0;
  endfunction

  // imu_ready of the next cycle
  function automatic logic imu_ready_next(input logic reset, input logic ready, input logic accepted,
                                          input logic busy, input logic hold);
    return !reset && !ready && !accepted && !busy && !hold;
  endfunction

  // ------------------------------------------------------------------
  // pose_in

  // Search for the newest position whose timestamp is not later than the pose.
  // The probes are the hardware's, so that unordered timestamps give the same answer: the three oldest
  // positions in order, then the halves.
  function automatic int search_position(input logic [31:0] stamps [RING_DEPTH], input int count,
                                         input logic [31:0] pose_stamp);
    int low;
    int high;
    int middle;
    int probes;
    low = -1;
    high = count - 1;
    probes = 0;
    while (low < high) begin
      middle = (probes < 3) ? low + 1 : (low + high + 1) >>> 1;
      probes++;
      if (time_diff(pose_stamp, stamps[middle]) >= 0) begin
        low = middle;
      end
      else begin
        high = middle - 1;
      end
    end
    return low;
  endfunction

  // pose_ready of the next cycle
  function automatic logic pose_ready_next(input logic reset, input int count, input logic accepted);
    return !reset && count == 0 && !accepted;
  endfunction

  // ------------------------------------------------------------------
  // snapshots

  // Newest snapshot point at or before a sample
  function automatic seq_t snapshot_point(input seq_t target);
    if (target[4:0] == 5'd31) begin
      return target;
    end
    return {target[15:5] - 11'd1, 5'd31};
  endfunction

  // Snapshot after sample s; in a replay to its target the target's own waits for the update
  function automatic logic snapshot_due(input seq_t s, input logic to_target, input seq_t target);
    return s[4:0] == 5'd31 && !(to_target && s == target);
  endfunction

  // Row address of row r of the snapshot of sample k
  function automatic logic [7:0] snapshot_row(input seq_t k, input int r);
    return {k[9:5], 3'(r)};
  endfunction

  // Row and word of covariance word i (upper triangle, row-major)
  function automatic int covariance_row(input int i);
    return i / ROW_WORDS;
  endfunction

  function automatic int covariance_word(input int i);
    return i % ROW_WORDS;
  endfunction

  // Words in covariance row r
  function automatic int covariance_row_words(input int r);
    if (r == STATE_ROW - 1) begin
      return P_WORDS - (STATE_ROW - 1) * ROW_WORDS;
    end
    return ROW_WORDS;
  endfunction

  // State row: nominal state words 0 to 15, then the sample number
  function automatic logic [511:0] state_row(input logic [16*28-1:0] state, input seq_t k);
    logic [511:0] row;
    row = '0;
    row[16*28-1:0] = state;
    row[16*28 +: 16] = k;
    return row;
  endfunction

  // ------------------------------------------------------------------
  // filter_ctrl

  // Checkpoint must take the sample that the next acceptance would overwrite.
  // The advance waits for an offered sample, so that between samples the checkpoint keeps the sample
  // just before the oldest stored one for a target 1,024 samples old.
  function automatic logic advance_due(input seq_t newest, input seq_t checkpoint, input logic offered = 1'b1);
    return offered && seq_diff(newest, checkpoint) >= RING_DEPTH;
  endfunction

  // The checkpoint holds a sample whose timestamp is not later than the pose's
  function automatic logic checkpoint_precedes(input logic checkpoint_stamped, input logic [31:0] checkpoint_stamp,
                                               input logic [31:0] pose_stamp);
    return checkpoint_stamped && time_diff(pose_stamp, checkpoint_stamp) >= 0;
  endfunction

  // Oldest sample that the checkpoint or the working state still needs
  function automatic seq_t oldest_needed(input seq_t checkpoint, input seq_t working);
    return seq_min(checkpoint, working) + 16'd1;
  endfunction

  // Drop rules and start state of a measurement.
  // The target was found among the samples stored at the search. One that a sample has pushed out of the
  // ring since then is still in the window, one ring behind the newest sample, and the order rule serves
  // it only from the checkpoint. When none was found, target is the sample just before the oldest one
  // stored at the search, and it is served from the checkpoint only while the checkpoint still sits there
  // and precedes the pose.
  // The checkpoint stays at or after the last applied target and within one ring of the newest
  // sample, so the order rule and the snapshot rule compare with it.
  function automatic start_t choose_start(input logic found, input seq_t target, input logic have_sample,
                                          input seq_t oldest, input seq_t newest, input seq_t checkpoint,
                                          input logic checkpoint_before_pose = 1'b0);
    start_t result;
    seq_t point;
    point = snapshot_point(target);
    result.start_seq = checkpoint;
    if (!found && checkpoint_before_pose && target == checkpoint) begin
      result.decision = START_CHECKPOINT;
      return result;
    end
    if (!found || !is_stored(have_sample, oldest - 16'd1, newest, target)) begin
      result.decision = DROP_WINDOW;
      return result;
    end
    if (seq_diff(target, checkpoint) < 0) begin
      result.decision = DROP_ORDER;
      return result;
    end
    if (seq_diff(point, checkpoint) > 0) begin
      result.decision = START_SNAPSHOT;
      result.start_seq = point;
      return result;
    end
    result.decision = START_CHECKPOINT;
    return result;
  endfunction

endpackage
