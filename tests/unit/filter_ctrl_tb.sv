// filter_ctrl unit testbench

module filter_ctrl_tb;
  import olney_pkg::*;
  import filter_model_pkg::*;

  typedef logic [27:0] word_t;
  typedef word_t state_t [16];
  typedef word_t cov_t [120];
  typedef word_t f_t [33];

  // ------------------------------------------------------------------
  // Units under test

  logic         clk;
  logic         rst;
  logic         rst_early;

  logic         imu_valid;
  logic [127:0] imu_data;
  logic         imu_ready;
  logic         ring_we;
  logic [9:0]   ring_waddr;
  logic [127:0] ring_wdata;
  logic         smp_valid;
  logic [127:0] smp_data;
  logic [15:0]  smp_seq;
  logic [31:0]  smp_core_time;
  logic         live_done;
  logic [15:0]  newest_seq;
  logic [15:0]  oldest_seq;
  logic         have_sample;
  logic [15:0]  oldest_needed_seq;
  logic         sample_offered;
  logic [31:0]  core_time;

  logic         fr_req;
  logic [9:0]   fr_addr;
  logic         fr_gnt;
  logic         fr_rvalid;
  logic [127:0] fr_rdata;
  logic         pr_req;
  logic [9:0]   pr_addr;
  logic         pr_gnt;
  logic         pr_rvalid;
  logic [127:0] pr_rdata;

  logic         pose_valid;
  logic [255:0] pose_data;
  logic         pose_ready;
  logic         pm_pending;
  logic         pm_search;
  logic         pm_take;
  logic         pm_valid;
  logic         pm_found;
  logic [15:0]  pm_target_seq;
  logic [31:0]  pm_target_stamp;
  logic [95:0]  pm_pos;
  logic [127:0] pm_quat;
  logic [31:0]  pm_stamp;

  logic         np_start;
  logic [2:0]   np_op;
  logic [127:0] np_sample;
  logic         np_busy;
  logic         np_done;
  logic [447:0] np_state;
  logic [447:0] np_load_state;
  logic         mc_start;
  logic [3:0]   mc_op;
  logic         mc_busy;
  logic         mc_done;
  logic         st_valid;
  logic [27:0]  st_data;
  logic         st_ready;
  logic         st_in_valid;
  logic [27:0]  st_in_data;
  logic         st_in_ready;
  logic         mu_start;
  logic         mu_done;

  logic         ss_req;
  logic         ss_we;
  logic [7:0]   ss_row;
  logic [511:0] ss_wdata;
  logic         ss_rvalid;
  logic [511:0] ss_rdata;

  logic         reload_valid;
  logic [111:0] reload_q;
  logic [83:0]  reload_bg;
  logic [15:0]  reload_seq;
  logic         reload_ack;

  logic         filter_commit_pending;
  logic         filter_commit_take;
  logic [15:0]  filter_seq;
  logic [15:0]  checkpoint_seq;
  logic         caught_up;
  logic         replay_active;
  logic         meas_pending;
  logic [15:0]  applied_count;
  logic [15:0]  last_target_seq;
  logic [15:0]  dropped_window;
  logic [15:0]  dropped_order;

  imu_in u_imu_in (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .imu_valid         (imu_valid),
    .imu_data          (imu_data),
    .imu_ready         (imu_ready),
    .ring_we           (ring_we),
    .ring_waddr        (ring_waddr),
    .ring_wdata        (ring_wdata),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_seq           (smp_seq),
    .smp_core_time     (smp_core_time),
    .live_done         (live_done),
    .newest_seq        (newest_seq),
    .oldest_seq        (oldest_seq),
    .have_sample       (have_sample),
    .oldest_needed_seq (oldest_needed_seq),
    .sample_offered    (sample_offered),
    .core_time         (core_time)
  );

  sample_ring u_sample_ring (
    .clk        (clk),
    .rst        (rst),
    .ring_we    (ring_we),
    .ring_waddr (ring_waddr),
    .ring_wdata (ring_wdata),
    .fr_req     (fr_req),
    .fr_addr    (fr_addr),
    .fr_gnt     (fr_gnt),
    .fr_rvalid  (fr_rvalid),
    .fr_rdata   (fr_rdata),
    .pr_req     (pr_req),
    .pr_addr    (pr_addr),
    .pr_gnt     (pr_gnt),
    .pr_rvalid  (pr_rvalid),
    .pr_rdata   (pr_rdata)
  );

  pose_in u_pose_in (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .pose_valid    (pose_valid),
    .pose_data     (pose_data),
    .pose_ready    (pose_ready),
    .newest_seq    (newest_seq),
    .oldest_seq    (oldest_seq),
    .have_sample   (have_sample),
    .pr_req        (pr_req),
    .pr_addr       (pr_addr),
    .pr_gnt        (pr_gnt),
    .pr_rvalid     (pr_rvalid),
    .pr_rdata      (pr_rdata),
    .pm_pending    (pm_pending),
    .pm_search     (pm_search),
    .pm_take       (pm_take),
    .pm_valid      (pm_valid),
    .pm_found      (pm_found),
    .pm_target_seq (pm_target_seq),
    .pm_target_stamp (pm_target_stamp),
    .pm_pos        (pm_pos),
    .pm_quat       (pm_quat),
    .pm_stamp      (pm_stamp)
  );

  snapshot_store u_snapshot_store (
    .clk       (clk),
    .rst       (rst),
    .ss_req    (ss_req),
    .ss_we     (ss_we),
    .ss_row    (ss_row),
    .ss_wdata  (ss_wdata),
    .ss_rvalid (ss_rvalid),
    .ss_rdata  (ss_rdata)
  );

  filter_ctrl dut (.*);

  // ------------------------------------------------------------------
  // Abstract arithmetic: order-sensitive mixes that stand in for the filter's

  // Nominal propagation of one sample
  function automatic state_t mix_propagate(input state_t state, input logic [127:0] sample);
    state_t result;
    for (int i = 0; i < 16; i++) begin
      result[i] = state[i] * 28'd5 + state[(i + 1) % 16] + sample[(i * 7) % 100 +: 28];
    end
    return result;
  endfunction

  // Blocks of F from the propagated state
  function automatic f_t mix_f(input state_t state);
    f_t result;
    for (int j = 0; j < 33; j++) begin
      result[j] = state[j % 16] ^ 28'(j * 32'h0123457);
    end
    return result;
  endfunction

  // Covariance update from the copied F
  function automatic cov_t mix_cov(input cov_t p, input f_t f);
    cov_t result;
    for (int i = 0; i < 120; i++) begin
      result[i] = p[i] * 28'd3 + f[i % 33] + 28'(i);
    end
    return result;
  endfunction

  // Measurement: error state from P, state and pose
  function automatic word_t mix_dx(input state_t state, input cov_t p, input logic [223:0] pose, input int i);
    return p[i * 8] + state[i] + pose[(i * 13) % 196 +: 28];
  endfunction

  function automatic cov_t mix_cov_update(input cov_t p, input logic [223:0] pose);
    cov_t result;
    for (int i = 0; i < 120; i++) begin
      result[i] = p[i] ^ pose[(i * 11) % 196 +: 28];
    end
    return result;
  endfunction

  function automatic state_t initial_state();
    state_t result;
    for (int i = 0; i < 16; i++) begin
      result[i] = '0;
    end
    result[0] = 28'd1 << 26;
    return result;
  endfunction

  function automatic cov_t initial_cov();
    cov_t result;
    for (int i = 0; i < 120; i++) begin
      result[i] = 28'(i * 1000 + 7);
    end
    return result;
  endfunction

  function automatic logic [447:0] pack_state(input state_t state);
    logic [447:0] packed_state;
    for (int i = 0; i < 16; i++) begin
      packed_state[28 * i +: 28] = state[i];
    end
    return packed_state;
  endfunction

  function automatic state_t unpack_state(input logic [447:0] packed_state);
    state_t state;
    for (int i = 0; i < 16; i++) begin
      state[i] = packed_state[28 * i +: 28];
    end
    return state;
  endfunction

  // Pose fields that meas_update reads
  function automatic logic [223:0] pose_fields(input logic [95:0] position, input logic [127:0] quaternion);
    return {position, quaternion};
  endfunction

  // ------------------------------------------------------------------
  // Test state

  int cycle;
  int errors;
  int checks;
  int replays;
  int snapshot_starts;
  int checkpoint_starts;
  int advances;
  int commits;
  int reloads_seen;
  int measurement_limit;
  logic fixed_latency;

  // accepted samples and pose records of this reset period
  logic [127:0] samples [65536];
  logic [223:0] applied_pose[$];
  seq_t         applied_target[$];

  // reference: state after the last applied target
  state_t base_state;
  cov_t   base_cov;
  seq_t   base_seq;
  logic   have_applied_model;
  seq_t   last_applied_model;

  // expected decision of the search in progress
  decision_t expected_decision;
  seq_t      expected_start;
  seq_t      expected_target;
  logic      decision_pending;
  logic      snapshot_due_check;
  logic      imu_ready_taken;
  int        search_count;
  int        overwritten_answers;
  int        found_then_overwritten;
  logic      target_left;
  int        reload_races;
  int        stale_offer;
  logic      model_started;
  seq_t      expected_needed;
  logic      expected_advance;
  logic      offer_seen;
  logic      was_caught_up;
  int        advance_wait;
  seq_t      search_oldest;
  logic      expected_found;
  logic      checkpoint_stamped_model;
  seq_t      checkpoint_seen;
  logic      checkpoint_target_update;
  int        checkpoint_targets;
  int        snapshot_reads;
  logic      to_target;
  int        state_rows;

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Report a mismatch
  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // Stimulus latencies of the stand-in units
  function automatic int latency(input int low, input int high, input int fixed_value);
    if (fixed_latency) begin
      return fixed_value;
    end
    return low + $urandom_range(high - low);
  endfunction

  // ------------------------------------------------------------------
  // nominal_prop stand-in: two sets and a pointer; reads its inputs when it finishes

  word_t  mu_dx [15];
  state_t np_set [2];
  logic   np_pointer;
  f_t     np_f;
  int     np_countdown;
  logic [2:0] np_running_op;
  int     np_busy_tail;

  assign np_state = pack_state(np_set[np_pointer]);

  always @(posedge clk) begin
    if (rst) begin
      np_busy <= 1'b0;
      np_done <= 1'b0;
      np_countdown = 0;
      np_set[0] = initial_state();
      np_set[1] = initial_state();
      np_pointer = 1'b0;
    end
    else begin
      np_done <= 1'b0;
      if (np_busy_tail > 0) begin
        np_busy_tail--;
        if (np_busy_tail == 0) begin
          np_busy <= 1'b0;
        end
      end
      if (np_countdown > 0) begin
        np_countdown--;
        if (np_countdown == 0) begin
          case (np_running_op)
            NP_PROPAGATE: begin
              np_set[np_pointer] = mix_propagate(np_set[np_pointer], np_sample);
              np_f = mix_f(np_set[np_pointer]);
            end
            NP_INJECT: begin
              for (int i = 0; i < 15; i++) begin
                np_set[np_pointer][i] = np_set[np_pointer][i] + mu_dx[i];
              end
            end
            NP_SWAP: np_pointer = !np_pointer;
            NP_COPY: np_set[!np_pointer] = np_set[np_pointer];
            NP_LOAD: np_set[np_pointer] = unpack_state(np_load_state);
            NP_RESET_STATE: np_set[np_pointer] = initial_state();
            default: fail("unknown np_op");
          endcase
          np_done <= 1'b1;
          np_busy_tail = $urandom_range(3) == 0 ? $urandom_range(20) : 0;
          if (np_busy_tail == 0) begin
            np_busy <= 1'b0;
          end
        end
      end
      if (np_start) begin
        if (np_countdown != 0 || np_busy || np_busy_tail != 0) begin
          fail("np_start while nominal_prop is busy");
        end
        np_running_op = np_op;
        np_countdown = np_op == NP_PROPAGATE ? latency(8, 40, 30) : latency(1, 6, 2);
        np_busy <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // mac_engine stand-in: two regions and a pointer; F copied at mc_start

  cov_t p_set [2];
  logic p_pointer;
  f_t   f_copy;
  int   mc_countdown;
  logic [3:0] mc_running_op;
  int   stream_index;
  int   mc_busy_tail;
  logic streaming_out;
  logic streaming_in;

  always @(posedge clk) begin
    if (rst) begin
      mc_busy <= 1'b0;
      mc_done <= 1'b0;
      st_valid <= 1'b0;
      st_in_ready <= 1'b0;
      mc_countdown = 0;
      streaming_out = 1'b0;
      streaming_in = 1'b0;
      p_set[0] = initial_cov();
      p_set[1] = initial_cov();
      p_pointer = 1'b0;
    end
    else begin
      mc_done <= 1'b0;
      if (mc_busy_tail > 0) begin
        mc_busy_tail--;
        if (mc_busy_tail == 0) begin
          mc_busy <= 1'b0;
        end
      end

      // covariance words out
      if (streaming_out) begin
        if (st_valid && st_ready) begin
          stream_index++;
        end
        if (stream_index == 120) begin
          st_valid <= 1'b0;
          streaming_out = 1'b0;
          mc_countdown = 1;
        end
        else if (!st_valid || st_ready) begin
          st_valid <= fixed_latency || $urandom_range(3) != 0;
          st_data <= p_set[p_pointer][stream_index];
        end
      end

      // covariance words in
      if (streaming_in) begin
        if (st_in_valid && st_in_ready) begin
          p_set[p_pointer][stream_index] = st_in_data;
          stream_index++;
        end
        if (stream_index == 120) begin
          st_in_ready <= 1'b0;
          streaming_in = 1'b0;
          mc_countdown = 1;
        end
        else begin
          st_in_ready <= fixed_latency || $urandom_range(2) != 0;
        end
      end

      if (mc_countdown > 0) begin
        mc_countdown--;
        if (mc_countdown == 0) begin
          case (mc_running_op)
            MC_PROPAGATE: p_set[p_pointer] = mix_cov(p_set[p_pointer], f_copy);
            MC_INIT: p_set[p_pointer] = initial_cov();
            MC_SWAP: p_pointer = !p_pointer;
            MC_COPY: p_set[!p_pointer] = p_set[p_pointer];
            MC_STREAM_OUT, MC_STREAM_IN: begin
            end
            default: fail("unknown mc_op");
          endcase
          mc_done <= 1'b1;
          mc_busy_tail = $urandom_range(3) == 0 ? $urandom_range(20) : 0;
          if (mc_busy_tail == 0) begin
            mc_busy <= 1'b0;
          end
        end
      end

      if (mc_start) begin
        if (mc_countdown != 0 || mc_busy || mc_busy_tail != 0 || streaming_out || streaming_in) begin
          fail("mc_start while mac_engine is busy");
        end
        mc_running_op = mc_op;
        f_copy = np_f;
        mc_busy <= 1'b1;
        stream_index = 0;
        case (mc_op)
          MC_PROPAGATE: mc_countdown = latency(20, 200, 180);
          MC_STREAM_OUT: streaming_out = 1'b1;
          MC_STREAM_IN: streaming_in = 1'b1;
          default: mc_countdown = latency(1, 20, 4);
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // meas_update stand-in: changes P and gives the error state

  int    mu_countdown;

  always @(posedge clk) begin
    if (rst) begin
      mu_done <= 1'b0;
      mu_countdown = 0;
    end
    else begin
      mu_done <= 1'b0;
      if (mu_countdown > 0) begin
        mu_countdown--;
        if (mu_countdown == 0) begin
          for (int i = 0; i < 15; i++) begin
            mu_dx[i] = mix_dx(np_set[np_pointer], p_set[p_pointer], pose_fields(pm_pos, pm_quat), i);
          end
          p_set[p_pointer] = mix_cov_update(p_set[p_pointer], pose_fields(pm_pos, pm_quat));
          mu_done <= 1'b1;
        end
      end
      if (mu_start) begin
        if (np_busy || mc_busy || mu_countdown != 0) begin
          fail("mu_start while a unit is busy");
        end
        mu_countdown = latency(10, 60, 40);
      end
    end
  end

  // ------------------------------------------------------------------
  // live_att stand-in: takes a reload only when idle, applies it only when its newest sample is the reload's

  int   live_countdown;
  seq_t live_seq;
  logic live_behind;
  int   reloads_dropped;

  always @(posedge clk) begin
    if (rst) begin
      live_done <= 1'b0;
      reload_ack <= 1'b0;
      live_countdown = 0;
      live_seq <= SEQ_NONE;
      live_behind = 1'b0;
    end
    else begin
      live_done <= 1'b0;
      reload_ack <= 1'b0;
      // A busy live_att may also drop a reload and acknowledge it
      if (reload_valid && !reload_ack && (live_countdown != 0 || smp_valid) && $urandom_range(1) == 0) begin
        reload_ack <= 1'b1;
        reloads_dropped++;
      end
      else if (reload_valid && !reload_ack && live_countdown == 0 && !smp_valid && $urandom_range(3) == 0) begin
        reload_ack <= 1'b1;
        if (reload_seq == live_seq) begin
          reloads_seen++;
          live_behind = 1'b0;
          if (reload_seq !== filter_seq || reload_q !== np_state[111:0] || reload_bg !== np_state[363:280]) begin
            fail("reload fields");
          end
        end
        else begin
          reloads_dropped++;
        end
      end
      if (live_countdown > 0) begin
        live_countdown--;
        if (live_countdown == 0) begin
          live_done <= 1'b1;
        end
      end
      if (smp_valid) begin
        live_countdown = latency(4, 40, 31);
        live_seq <= smp_seq;
      end
    end
  end

  // ------------------------------------------------------------------
  // reg_file stand-in for the filter commit

  always @(posedge clk) begin
    if (rst) begin
      filter_commit_pending <= 1'b0;
    end
    else begin
      if (filter_commit_take) begin
        commits++;
        if (!filter_commit_pending) begin
          fail("filter_commit_take without a pending commit");
        end
        if (replay_active || np_busy || mc_busy || np_countdown != 0 || mc_countdown != 0) begin
          fail("filter commit taken inside a replay or with a unit busy");
        end
        filter_commit_pending <= 1'b0;
        live_behind = 1'b1;
      end
      else if ($urandom_range(20000) == 0) begin
        filter_commit_pending <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Reference filter

  // Propagate a state and covariance through one stored sample
  task automatic reference_step(inout state_t state, inout cov_t p, input seq_t k);
    state = mix_propagate(state, samples[k]);
    p = mix_cov(p, mix_f(state));
  endtask

  // Apply a measurement
  task automatic reference_measure(inout state_t state, inout cov_t p, input logic [223:0] pose);
    word_t dx [15];
    for (int i = 0; i < 15; i++) begin
      dx[i] = mix_dx(state, p, pose, i);
    end
    p = mix_cov_update(p, pose);
    for (int i = 0; i < 15; i++) begin
      state[i] = state[i] + dx[i];
    end
  endtask

  // Reference state just after sample k
  task automatic reference_at(input seq_t k, output state_t state, output cov_t p);
    seq_t s;
    state = base_state;
    p = base_cov;
    s = base_seq;
    while (s != k) begin
      s = s + 16'd1;
      reference_step(state, p, s);
    end
  endtask

  // Reset the reference
  task automatic reference_reset();
    base_state = initial_state();
    base_cov = initial_cov();
    base_seq = SEQ_NONE;
    have_applied_model = 1'b0;
    last_applied_model = '0;
    decision_pending = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Monitors

  // reference cursors of the working state and the checkpoint
  state_t cursor_state;
  cov_t   cursor_cov;
  seq_t   cursor_seq;
  state_t checkpoint_state;
  cov_t   checkpoint_cov;
  seq_t   checkpoint_cursor;
  int     snapshot_checks;
  int     dropped_window_seen;
  int     dropped_order_seen;
  int     window_drops;
  int     order_drops;
  logic   decision_check_due;
  int     decision_wait;

  // Record samples as imu_in accepts them
  always @(posedge clk) begin
    if (!rst && smp_valid) begin
      samples[smp_seq] = smp_data;
    end
  end

  // Predict the search from the window at pm_search
  always @(posedge clk) begin
    if (!rst && pm_search) begin
      search_count = have_sample ? int'(16'(newest_seq - oldest_seq)) + 1 : 0;
      search_oldest = oldest_seq;
    end
    if (!rst && pm_valid) begin
      logic [31:0] stamps [RING_DEPTH];
      int position;
      seq_t answer;
      for (int i = 0; i < search_count; i++) begin
        stamps[i] = samples[search_oldest + 16'(i)][127:96];
      end
      position = search_position(stamps, search_count, pm_stamp);
      answer = search_oldest + 16'(position);

      // Samples accepted during the search take the oldest slots. A target at or after the checkpoint is
      // then still exact, and the target's own slot may be gone. An earlier one is dropped whatever the
      // search reports between the oldest sample and it.
      if (oldest_seq != search_oldest) begin
        if (position >= 0 && seq_diff(answer, checkpoint_seq) >= 0) begin
          if (seq_diff(answer, oldest_seq) < 0) begin
            overwritten_answers++;
          end
          if (pm_target_seq !== answer || (pm_found && answer != checkpoint_seq && pm_target_stamp !== stamps[position])) begin
            fail($sformatf("search with samples taken during it gives found %b target %0d, expected %0d", pm_found,
                           pm_target_seq, answer));
          end
        end
        else if (pm_found && (position < 0 || seq_diff(pm_target_seq, search_oldest) < 0
                              || seq_diff(answer, pm_target_seq) < 0)) begin
          fail($sformatf("search with samples taken during it finds %0d, expected %0d to %0d", pm_target_seq,
                         search_oldest, answer));
        end
        else if (!pm_found && (seq_diff(pm_target_seq, search_oldest - 16'd1) < 0
                               || seq_diff(pm_target_seq, checkpoint_seq) > 0)) begin
          fail($sformatf("search with samples taken during it gives target %0d without an answer", pm_target_seq));
        end
      end
      else if (pm_found !== (position >= 0) || (position >= 0 && pm_target_seq !== answer)) begin
        fail($sformatf("search result found %b target %0d, expected position %0d", pm_found, pm_target_seq,
                       position));
      end
      else if (position >= 0 && pm_target_stamp !== stamps[position]) begin
        fail($sformatf("search result stamp 0x%08h, expected 0x%08h", pm_target_stamp, stamps[position]));
      end
      else if (position < 0 && pm_target_seq !== search_oldest - 16'd1) begin
        fail($sformatf("search without an answer gives target %0d, expected %0d", pm_target_seq,
                       search_oldest - 16'd1));
      end
      expected_target = pm_target_seq;
      expected_found = pm_found;
    end
  end

  // Predict the decision from the window as the sequencer checks it again
  always @(posedge clk) begin
    if (!rst && dut.main_state == dut.MAIN_DECIDE_COMPARE) begin
      start_t start;
      start = choose_start(expected_found, expected_target, have_sample, oldest_seq, newest_seq, checkpoint_seq,
                           checkpoint_precedes(checkpoint_stamped_model, samples[checkpoint_seq][127:96], pm_stamp));
      expected_decision = start.decision;
      expected_start = start.start_seq;
      target_left = expected_found && seq_diff(expected_target, oldest_seq) < 0;
      decision_check_due = 1'b1;
      decision_wait = 0;
    end
  end

  // Check the decision a few cycles after the result
  always @(posedge clk) begin
    if (rst) begin
      decision_check_due = 1'b0;
      dropped_window_seen = 0;
      dropped_order_seen = 0;
    end
    else if (decision_check_due) begin
      decision_wait++;
      if (int'(dropped_window) != dropped_window_seen) begin
        decision_check_due = 1'b0;
        dropped_window_seen++;
        window_drops++;
        if (expected_decision != DROP_WINDOW) begin
          fail($sformatf("dropped for the window, expected decision %s", expected_decision.name()));
        end
      end
      else if (int'(dropped_order) != dropped_order_seen) begin
        decision_check_due = 1'b0;
        dropped_order_seen++;
        order_drops++;
        if (expected_decision != DROP_ORDER) begin
          fail($sformatf("dropped for the order, expected decision %s", expected_decision.name()));
        end
      end
      else if (replay_active) begin
        decision_check_due = 1'b0;
        replays++;
        if (expected_decision == START_SNAPSHOT) begin
          snapshot_starts++;
        end
        else begin
          checkpoint_starts++;
        end
        if (expected_decision != START_SNAPSHOT && expected_decision != START_CHECKPOINT) begin
          fail($sformatf("replay started, expected decision %s", expected_decision.name()));
        end
        else if (filter_seq !== expected_start) begin
          fail($sformatf("replay starts at %0d, expected %0d", filter_seq, expected_start));
        end
      end
      else if (decision_wait > 10) begin
        decision_check_due = 1'b0;
        fail("no decision after a search");
      end
    end
  end

  // The checkpoint holds a sample once it has moved or taken an update after the reset
  always @(posedge clk) begin
    if (rst) begin
      checkpoint_stamped_model = 1'b0;
      checkpoint_seen = SEQ_NONE;
    end
    else begin
      if (checkpoint_seq !== checkpoint_seen || mu_start) begin
        checkpoint_stamped_model = 1'b1;
      end
      checkpoint_seen = checkpoint_seq;
    end
  end

  // Snapshot reads only restore a snapshot start
  always @(posedge clk) begin
    if (!rst && dut.main_state == dut.MAIN_DECIDE_COMPARE) begin
      snapshot_reads = 0;
      to_target = 1'b1;
    end
    if (!rst && ss_req && !ss_we) begin
      snapshot_reads++;
    end
    if (!rst && mu_start) begin
      to_target = 1'b0;
      if (snapshot_reads != (expected_decision == START_SNAPSHOT ? 8 : 0)) begin
        fail($sformatf("%0d snapshot rows read for a %s", snapshot_reads, expected_decision.name()));
      end
    end
    if (rst) begin
      to_target = 1'b0;
    end
  end

  // Every state row written matches the reference, and a replay leaves its target's row for after the update
  always @(posedge clk) begin
    if (!rst && ss_req && ss_we && ss_row[2:0] == 3'(STATE_ROW)) begin
      state_t state;
      cov_t p;
      seq_t k;
      k = ss_wdata[463:448];
      state_rows++;
      if (ss_row !== snapshot_row(k, STATE_ROW) || k[4:0] != 5'd31) begin
        fail($sformatf("state row of sample %0d written at row %0d", k, ss_row));
      end
      if (to_target && k == expected_target) begin
        fail($sformatf("snapshot of target %0d written before its update", k));
      end
      if (checkpoint_target_update && k == expected_target) begin
        fail($sformatf("snapshot of checkpoint target %0d written into the slot of sample %0d", k,
                       k + 16'(RING_DEPTH)));
      end
      reference_at(k, state, p);
      if (unpack_state(ss_wdata[447:0]) != state) begin
        fail($sformatf("state row of sample %0d", k));
      end
    end
  end

  // Apply each measurement to the reference as meas_update starts
  always @(posedge clk) begin
    if (!rst && mu_start) begin
      state_t state;
      cov_t p;
      reference_at(expected_target, state, p);
      reference_measure(state, p, pose_fields(pm_pos, pm_quat));
      base_state = state;
      base_cov = p;
      base_seq = expected_target;
      have_applied_model = 1'b1;
      last_applied_model = expected_target;
      live_behind = 1'b1;
      cursor_state = base_state;
      cursor_cov = base_cov;
      cursor_seq = base_seq;
      checkpoint_state = base_state;
      checkpoint_cov = base_cov;
      checkpoint_cursor = base_seq;
      snapshot_due_check = expected_target[4:0] == 5'd31 && expected_found;
      checkpoint_target_update = !expected_found;
      if (!expected_found) begin
        checkpoint_targets++;
      end
    end
    if (rst || (!rst && pm_search)) begin
      checkpoint_target_update = 1'b0;
    end
  end

  // Snapshot rows as stored
  function automatic logic [511:0] stored_row(input logic [7:0] row);
    return {u_snapshot_store.u_snap_mem_3.u_macro.memory[row], u_snapshot_store.u_snap_mem_2.u_macro.memory[row],
            u_snapshot_store.u_snap_mem_1.u_macro.memory[row], u_snapshot_store.u_snap_mem_0.u_macro.memory[row]};
  endfunction

  // Compare the snapshot of sample k with the reference
  task automatic check_snapshot(input seq_t k, input state_t state, input cov_t p);
    logic [511:0] row;
    logic [511:0] expected_row;
    snapshot_checks++;
    row = stored_row(snapshot_row(k, STATE_ROW));
    expected_row = state_row(pack_state(state), k);
    if (row[463:0] !== expected_row[463:0]) begin
      fail($sformatf("snapshot %0d state row holds sample %0d, last applied %0d, due %b", k, row[463:448],
                     last_applied_model, snapshot_due_check));
    end
    for (int i = 0; i < P_WORDS; i++) begin
      row = stored_row(snapshot_row(k, covariance_row(i)));
      if (row[28 * covariance_word(i) +: 28] !== p[i]) begin
        fail($sformatf("snapshot %0d covariance word %0d", k, i));
        break;
      end
    end
  endtask

  // Compare the unit's states with the reference whenever the filter rests
  always @(posedge clk) begin
    if (!rst && dut.main_state == dut.MAIN_RUN && dut.drained && caught_up && !replay_active && !pm_pending
        && !np_busy && !mc_busy && !reload_valid && filter_seq == newest_seq && have_sample
        && (cursor_seq != filter_seq || snapshot_due_check)) begin
      checks++;
      if (snapshot_due_check && seq_diff(cursor_seq, oldest_seq) >= 0) begin
        check_snapshot(cursor_seq, cursor_state, cursor_cov);
      end
      snapshot_due_check = 1'b0;
      while (cursor_seq != filter_seq) begin
        cursor_seq = cursor_seq + 16'd1;
        reference_step(cursor_state, cursor_cov, cursor_seq);
        if (cursor_seq[4:0] == 5'd31 && seq_diff(cursor_seq, oldest_seq) >= 0) begin
          check_snapshot(cursor_seq, cursor_state, cursor_cov);
        end
      end
      if (unpack_state(np_state) != cursor_state) begin
        fail($sformatf("working state after sample %0d", filter_seq));
      end
      if (p_set[p_pointer] != cursor_cov) begin
        fail($sformatf("working covariance after sample %0d", filter_seq));
      end
      while (checkpoint_cursor != checkpoint_seq) begin
        checkpoint_cursor = checkpoint_cursor + 16'd1;
        reference_step(checkpoint_state, checkpoint_cov, checkpoint_cursor);
      end
      if (np_set[!np_pointer] != checkpoint_state || p_set[!p_pointer] != checkpoint_cov) begin
        fail($sformatf("checkpoint at sample %0d", checkpoint_seq));
      end
    end
  end

  // A reload offer is withdrawn as soon as the filter falls behind or a measurement waits,
  // and an advance that is due is not put off by a replay
  always @(posedge clk) begin
    if (rst) begin
      stale_offer = 0;
      advance_wait = 0;
    end
    else begin
      if (reload_valid && !offer_seen && !was_caught_up) begin
        fail("reload offered while the filter was behind");
      end
      offer_seen = reload_valid;
      was_caught_up = newest_seq == filter_seq;
      if (reload_valid && (newest_seq != filter_seq || pm_pending)) begin
        stale_offer++;
        if (stale_offer > 2) begin
          fail("reload offer kept while the filter is behind");
        end
      end
      else begin
        stale_offer = 0;
      end
      if (dut.advance_due) begin
        advance_wait++;
        if (advance_wait == 2000) begin
          fail("checkpoint advance put off for 2,000 cycles");
        end
      end
      else begin
        advance_wait = 0;
      end
    end
  end

  // oldest_needed_seq and the advance follow the model, one register later
  always @(posedge clk) begin
    if (!rst && model_started) begin
      if (oldest_needed_seq !== expected_needed) begin
        fail($sformatf("oldest_needed_seq %0d, expected %0d", oldest_needed_seq, expected_needed));
      end
      if (dut.advance_due !== expected_advance) begin
        fail("advance due");
      end
    end
    model_started = !rst;
    expected_needed = oldest_needed(checkpoint_seq, filter_seq);
    expected_advance = advance_due(newest_seq, checkpoint_seq, sample_offered);
  end

  // Samples taken while a reload is offered
  always @(posedge clk) begin
    if (!rst && reload_valid && imu_valid && imu_ready) begin
      reload_races++;
    end
  end

  // Checkpoint advances
  always @(posedge clk) begin
    if (!rst && dut.main_state == dut.MAIN_ADVANCE_RUN && dut.back_complete) begin
      advances++;
    end
  end

  // No needed sample is ever overwritten
  always @(posedge clk) begin
    if (!rst && ring_we && have_sample) begin
      seq_t overwritten;
      overwritten = newest_seq + 16'd1 - 16'(RING_DEPTH);
      if (seq_diff(overwritten, checkpoint_seq) > 0 || seq_diff(overwritten, filter_seq) > 0) begin
        fail($sformatf("sample %0d overwritten with checkpoint %0d and working state %0d", overwritten,
                       checkpoint_seq, filter_seq));
      end
    end
  end

  // ------------------------------------------------------------------
  // Stimulus

  localparam logic [31:0] STAMP_BASE = 32'h7000_0000;
  localparam int STAMP_STEP = 125;

  int   sample_gap;
  logic force_sample;
  int   samples_sent;

  function automatic logic [31:0] stamp_of(input int n);
    return STAMP_BASE + 32'(n * STAMP_STEP);
  endfunction

  // Sensor hub
  always @(negedge clk) begin
    if (rst) begin
      imu_valid <= 1'b0;
      samples_sent = 0;
    end
    else if (imu_valid && imu_ready_taken) begin
      imu_valid <= 1'b0;
      samples_sent++;
    end
    else if (!imu_valid && (force_sample || (sample_gap > 0 && $urandom_range(sample_gap - 1) == 0))) begin
      force_sample = 1'b0;
      imu_valid <= 1'b1;
      imu_data <= {stamp_of(samples_sent), $urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    imu_ready_taken <= imu_valid && imu_ready;
  end

  // Offer one pose aimed at the sample that is age samples older than the newest
  task automatic send_pose(input int age);
    int n;
    n = int'(newest_seq) - age;
    @(negedge clk);
    pose_valid <= 1'b1;
    pose_data <= {stamp_of(n) + 32'($urandom_range(STAMP_STEP - 1)), {7{$urandom}}};
    do begin
      @(posedge clk);
    end while (!pose_ready);
    @(negedge clk);
    pose_valid <= 1'b0;
  endtask

  // Wait until the filter rests
  task automatic wait_rest(input int limit);
    int waited;
    waited = 0;
    repeat (4) @(negedge clk);
    do begin
      @(negedge clk);
      waited++;
    end while (!(caught_up && !replay_active && !pm_pending && dut.main_state == dut.MAIN_RUN && dut.drained)
               && waited < limit);
    if (waited >= limit) begin
      fail("filter did not come to rest");
    end
    waited = 0;
    while (live_behind && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (live_behind) begin
      fail("live attitude missed a correction");
    end
  endtask

  // Reset every unit for four cycles
  task automatic apply_reset();
    @(negedge clk);
    rst_early <= 1'b1;
    @(negedge clk);
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    rst_early <= 1'b0;
    @(negedge clk);
    rst <= 1'b0;
    reference_reset();
    cursor_state = base_state;
    cursor_cov = base_cov;
    cursor_seq = base_seq;
    checkpoint_state = base_state;
    checkpoint_cov = base_cov;
    checkpoint_cursor = base_seq;
    snapshot_due_check = 1'b0;
  endtask

  int edge_ages [7] = '{960, 992, 1000, 1016, 1023, 1024, 1025};
  int offer_delays [7] = '{0, 2, 5, 9, 14, 20, 40};

  // Offer one sample and wait until the filter rests with it
  task automatic take_one_sample();
    seq_t newest_before;
    newest_before = newest_seq;
    force_sample = 1'b1;
    wait (newest_seq != newest_before);
    wait_rest(400000);
  endtask

  // Stream samples until the checkpoint sits one ring behind the newest sample, at a phase of the newest
  task automatic fill_past_last_target(input int phase);
    sample_gap = 1;
    wait (seq_diff(newest_seq, last_applied_model) > 1100 || (!have_applied_model && newest_seq == 16'd1100));
    wait (newest_seq[4:0] == 5'(phase));
    sample_gap = 0;
    wait_rest(400000);
    while (newest_seq[4:0] != 5'(phase)) begin
      take_one_sample();
    end
  endtask

  // Check that one measurement was applied from the checkpoint, or dropped for the window
  task automatic expect_outcome(input logic served, input int applied_before, input int dropped_before,
                                input string what);
    if (served && (int'(applied_count) != applied_before + 1 || expected_found || expected_decision != START_CHECKPOINT)) begin
      fail($sformatf("%s: not served from the checkpoint (applied %0d, found %b, %s)", what, applied_count,
                     expected_found, expected_decision.name()));
    end
    if (!served && int'(dropped_window) != dropped_before + 1) begin
      fail($sformatf("%s: not dropped for the window", what));
    end
  endtask

  initial begin
    int replay_samples;
    int replay_cycles;
    int backlog_cycles;
    int start_seq;
    rst = 1'b1;
    rst_early = 1'b1;
    imu_valid = 1'b0;
    imu_data = '0;
    pose_valid = 1'b0;
    pose_data = '0;
    fixed_latency = 1'b0;
    force_sample = 1'b0;
    sample_gap = 0;
    apply_reset();

    // Random traffic with measurements of every age
    $display("filter_ctrl_tb: random traffic");
    sample_gap = 300;
    for (int i = 0; i < 300; i++) begin
      int age;
      repeat ($urandom_range(4000)) @(negedge clk);
      case ($urandom_range(9))
        0: age = 990 + $urandom_range(40);
        1: age = 1030 + $urandom_range(3000);
        2: age = int'(newest_seq - last_applied_model) + 1 + $urandom_range(3);
        default: age = $urandom_range(60);
      endcase
      send_pose(age);
      if (i % 50 == 49) begin
        $display("filter_ctrl_tb: %0d poses, newest %0d, applied %0d, dropped %0d and %0d", i + 1, newest_seq,
                 applied_count, dropped_window, dropped_order);
      end
      if (i == 150) begin
        $display("filter_ctrl_tb: reset in traffic");
        apply_reset();
      end
    end
    wait_rest(400000);

    // Measurements while samples arrive close to the filter's rate
    $display("filter_ctrl_tb: measurements between fast samples");
    sample_gap = 250;
    for (int i = 0; i < 150; i++) begin
      repeat ($urandom_range(600)) @(negedge clk);
      send_pose($urandom_range(20));
    end
    sample_gap = 0;
    wait_rest(400000);

    // Ages at the edge of the window, at several snapshot phases; with no sample offered since the newest
    // one, 1,023 is served from the ring, 1,024 from the checkpoint and 1,025 is dropped
    $display("filter_ctrl_tb: window edge");
    apply_reset();
    for (int phase = 0; phase < 32; phase += 8) begin
      foreach (edge_ages[a]) begin
        int applied_before;
        int dropped_before;
        fill_past_last_target(phase);
        applied_before = int'(applied_count);
        dropped_before = int'(dropped_window);
        send_pose(edge_ages[a]);
        wait_rest(400000);
        $display("filter_ctrl_tb: phase %0d age %0d, applied %0d, dropped %0d", phase, edge_ages[a], applied_count,
                 dropped_window);
        if (edge_ages[a] <= 1024 && int'(applied_count) != applied_before + 1) begin
          fail($sformatf("age %0d at phase %0d not applied", edge_ages[a], phase));
        end
        if (edge_ages[a] == 1024) begin
          expect_outcome(1'b1, applied_before, dropped_before, "age 1024");
        end
        if (edge_ages[a] == 1025) begin
          expect_outcome(1'b0, applied_before, dropped_before, "age 1025");
        end
      end
    end

    // A second measurement on the last applied target once it is 1,024 samples old uses the timestamp that
    // the checkpoint write kept, since no advance has run since the update
    $display("filter_ctrl_tb: last applied target served again from the checkpoint");
    for (int i = 0; i < 2; i++) begin
      int applied_before;
      int dropped_before;
      int age;
      fill_past_last_target(3 + i * 16);
      age = 1000 + i * 7;
      send_pose(age);
      wait_rest(400000);
      while (seq_diff(newest_seq, last_applied_model) < 1024) begin
        take_one_sample();
      end
      applied_before = int'(applied_count);
      dropped_before = int'(dropped_window);
      send_pose(1024);
      wait_rest(400000);
      expect_outcome(1'b1, applied_before, dropped_before, "last applied target at age 1024");
    end

    // A checkpoint target on a snapshot sample writes no snapshot, since its slot holds the newest sample's
    $display("filter_ctrl_tb: checkpoint target on a snapshot sample");
    for (int i = 0; i < 2; i++) begin
      int applied_before;
      int dropped_before;
      fill_past_last_target(31);
      applied_before = int'(applied_count);
      dropped_before = int'(dropped_window);
      send_pose(1024);
      wait_rest(400000);
      expect_outcome(1'b1, applied_before, dropped_before, "age 1024 on a snapshot sample");
      if (expected_target[4:0] != 5'd31) begin
        fail($sformatf("target %0d is not a snapshot sample", expected_target));
      end
    end

    // A sample offered during the search waits for the decision, and the checkpoint target is served.
    // The advance then runs before the update, and the checkpoint write moves the checkpoint back.
    $display("filter_ctrl_tb: sample offered during the search of a target 1,024 samples old");
    foreach (offer_delays[d]) begin
      int applied_before;
      int dropped_before;
      fill_past_last_target(d * 5);
      applied_before = int'(applied_count);
      dropped_before = int'(dropped_window);
      fork
        send_pose(1024);
        begin
          @(posedge pm_search);
          repeat (offer_delays[d]) @(negedge clk);
          force_sample = 1'b1;
        end
      join
      wait_rest(400000);
      expect_outcome(1'b1, applied_before, dropped_before, $sformatf("offer %0d cycles into the search", offer_delays[d]));
    end

    // A sample offered before the search lets the advance go first, so the checkpoint has left the target
    $display("filter_ctrl_tb: sample offered before the search of a target 1,024 samples old");
    for (int i = 0; i < 3; i++) begin
      int applied_before;
      int dropped_before;
      int n;
      fill_past_last_target(i * 7);
      applied_before = int'(applied_count);
      dropped_before = int'(dropped_window);
      n = int'(newest_seq) - 1024;
      force_sample = 1'b1;
      wait (dut.main_state == dut.MAIN_ADVANCE_SWAP_WAIT);
      repeat (i * 40) @(negedge clk);
      send_pose(int'(newest_seq) - n);
      wait_rest(400000);
      expect_outcome(1'b0, applied_before, dropped_before, "offer before the search");
    end

    // Counterexample: a snapshot target, then a later target before the next snapshot
    $display("filter_ctrl_tb: second target after a snapshot target");
    for (int i = 0; i < 4; i++) begin
      int first_target;
      sample_gap = 300;
      repeat (20000) @(negedge clk);
      sample_gap = 0;
      wait_rest(400000);
      first_target = ((int'(newest_seq) - 40) & ~31) - 1;
      send_pose(int'(newest_seq) - first_target);
      wait_rest(400000);
      send_pose(int'(newest_seq) - first_target - 5 - i);
      wait_rest(400000);
      if (expected_target != 16'(first_target + 5 + i) || expected_decision != START_CHECKPOINT) begin
        fail($sformatf("second target %0d started as %s", expected_target, expected_decision.name()));
      end
    end

    // Counterexample: a measurement while the previous replay has not passed the next snapshots
    $display("filter_ctrl_tb: measurement during a replay");
    for (int i = 0; i < 4; i++) begin
      sample_gap = 1;
      wait (seq_diff(newest_seq, last_applied_model) > 600);
      sample_gap = 0;
      wait_rest(400000);
      send_pose(400 + 50 * i);
      wait (replay_active && seq_diff(filter_seq, last_applied_model) > 40);
      if (seq_diff(newest_seq, filter_seq) < 64) begin
        fail("replay passed the snapshots before the second measurement");
      end
      send_pose(5);
      wait_rest(400000);
      if (expected_decision != START_SNAPSHOT) begin
        fail($sformatf("measurement after a replay started as %s", expected_decision.name()));
      end
    end

    // Counterexample: a sample accepted as the filter offers a reload
    $display("filter_ctrl_tb: samples against reloads");
    for (int i = 0; i < 24; i++) begin
      sample_gap = 300;
      repeat (3000) @(negedge clk);
      sample_gap = 0;
      wait_rest(400000);
      send_pose(3);
      while (dut.main_next != dut.MAIN_RELOAD) begin
        @(negedge clk);
      end
      repeat (i % 4) @(negedge clk);
      force_sample = 1'b1;
      wait_rest(400000);
    end

    // A target on the checkpoint's sample that leaves the ring during the search is one ring old at the
    // decision, and the checkpoint serves it
    $display("filter_ctrl_tb: repeated target leaving the ring");
    sample_gap = 1;
    wait (seq_diff(newest_seq, last_applied_model) > 1100);
    sample_gap = 0;
    wait_rest(400000);
    for (int delay = 0; delay < 90; delay += 3) begin
      int applied_before;
      int dropped_before;
      send_pose(1023);
      wait_rest(400000);
      applied_before = int'(applied_count);
      dropped_before = int'(dropped_window);
      send_pose(1023);
      @(posedge pm_search);
      repeat (delay) @(negedge clk);
      force_sample = 1'b1;
      wait_rest(400000);
      if (int'(applied_count) != applied_before + 1 || int'(dropped_window) != dropped_before) begin
        fail($sformatf("target on the checkpoint with a sample offered %0d cycles into the search not served", delay));
      end
      if (target_left) begin
        found_then_overwritten++;
      end
    end
    if (found_then_overwritten == 0) begin
      fail("no found target on the checkpoint left the ring before the decision");
    end

    // Counterexample: a stream longer than half the sample numbers without a measurement
    $display("filter_ctrl_tb: 33,000 samples without a measurement");
    apply_reset();
    sample_gap = 1;
    wait (newest_seq == 16'd33000);
    sample_gap = 0;
    wait_rest(4000000);
    send_pose(10);
    wait_rest(400000);
    if (applied_count != 16'd1) begin
      fail("measurement after 33,000 samples not applied");
    end

    // Throughput with the planned latencies
    $display("filter_ctrl_tb: throughput");
    apply_reset();
    fixed_latency = 1'b1;
    sample_gap = 1;
    wait (newest_seq == 16'd599);
    sample_gap = 0;
    backlog_cycles = cycle;
    start_seq = int'(filter_seq);
    wait_rest(400000);
    backlog_cycles = cycle - backlog_cycles;
    $display("filter_ctrl_tb: backlog of %0d samples in %0d cycles", 599 - start_seq, backlog_cycles);
    $display("FIGURE backlog_cycles_per_sample %0.1f", real'(backlog_cycles) / (599 - start_seq));
    sample_gap = 300;
    wait (newest_seq == 16'd1099);
    sample_gap = 0;
    wait_rest(400000);
    send_pose(1000);
    wait (replay_active);
    replay_cycles = cycle;
    replay_samples = int'(newest_seq) - int'(filter_seq);
    wait (!replay_active);
    replay_cycles = cycle - replay_cycles;
    $display("filter_ctrl_tb: replay of %0d samples in %0d cycles", replay_samples, replay_cycles);
    $display("FIGURE replay_cycles_per_sample %0.1f", real'(replay_cycles) / replay_samples);
    wait_rest(400000);

    $display("filter_ctrl_tb: checks %0d, snapshots checked %0d, replays %0d (snapshot %0d, checkpoint %0d)",
             checks, snapshot_checks, replays, snapshot_starts, checkpoint_starts);
    $display("filter_ctrl_tb: drops %0d window, %0d order, advances %0d, commits %0d, reloads %0d (%0d dropped)",
             window_drops, order_drops, advances, commits, reloads_seen, reloads_dropped);
    $display("filter_ctrl_tb: search answers overwritten during the search %0d, found targets served after leaving the ring %0d, samples taken during a reload offer %0d",
             overwritten_answers, found_then_overwritten, reload_races);
    $display("filter_ctrl_tb: checkpoint targets %0d", checkpoint_targets);
    if (checks == 0 || snapshot_checks == 0 || snapshot_starts == 0 || checkpoint_starts == 0 || advances == 0
        || commits == 0 || reloads_seen == 0 || window_drops == 0 || order_drops == 0 || reload_races == 0
        || checkpoint_targets == 0) begin
      fail("a case was never exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
