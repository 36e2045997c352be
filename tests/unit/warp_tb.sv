// Warp generator unit testbench

module warp_tb;

  import fixed_pkg::*;
  import warp_pkg::*;
  import warp_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // edges from a sample's acceptance to live_att's intake, and lag of the core time bus
  parameter int SAMPLE_DELAY = 3;
  parameter int CORE_TIME_LAG = 0;

  localparam realtime HALF = 0.521ns;
  localparam int RANDOM_SLICES = 300;
  localparam int BOUNDARY_REPEATS = 3;
  localparam int BOUNDARY_GAP = 220;
  localparam int CHECK_EDGE = 90;
  localparam int WATCHDOG_EDGES = 400000;
  localparam logic [23:0] ENTRY_ONE = 24'd1048576;

  logic                       clk = 1'b0;
  logic                       rst;
  logic                       rst_drive = 1'b1;
  logic                       scan_en = 1'b0;

  logic                       smp_valid;
  logic [127:0]               smp_data;
  logic [31:0]                smp_core_time;
  logic [15:0]                smp_seq;
  logic                       live_done;
  logic [53:0]                gyro_scale;
  logic [15:0]                half_dt;
  logic                       reload_valid;
  logic [111:0]               reload_q;
  logic [83:0]                reload_bg;
  logic [15:0]                reload_seq;
  logic                       reload_ack;
  logic [15:0]                reload_count;
  logic [111:0]               live_q;
  logic [83:0]                live_w;
  logic [31:0]                live_core_time;
  logic                       live_rate_ready;
  logic                       gen_claim;
  logic                       extrap_req;
  logic [83:0]                extrap_h;
  logic                       extrap_done;
  logic [111:0]               extrap_q;

  logic                       slice_strobe;
  logic [6:0]                 slice_index;
  logic [431:0]               warp_homography;
  logic [6:0]                 warp_slice;
  logic [31:0]                core_time;
  logic [31:0]                photon_offset;
  logic [215:0]               warp_a_left;
  logic [215:0]               warp_b_left;
  logic [215:0]               warp_a_right;
  logic [215:0]               warp_b_right;
  logic                       warp_commit_take;
  logic [15:0]                strobes_ignored;
  logic [15:0]                slices_generated;

  logic                       slice_strobe_drive;
  logic [6:0]                 slice_index_drive;
  logic                       reload_valid_drive;
  logic [111:0]               reload_q_drive;
  logic [83:0]                reload_bg_drive;
  logic [15:0]                reload_seq_drive;
  logic [15:0]                sent_seq;
  logic [15:0]                intake_seq_q;
  logic [15:0]                intake_seq_before_q;
  bit                         reload_stale;
  logic [53:0]                gyro_scale_drive;
  logic [15:0]                half_dt_drive;

  logic                       live_mul_req;
  logic [LANES*A_WIDTH-1:0]   live_mul_a;
  logic [LANES*B_WIDTH-1:0]   live_mul_b;
  logic [LANES-1:0]           live_mul_negate;
  logic                       live_mul_first;
  logic [LANES*3-1:0]         live_mul_round;
  logic                       gen_mul_req;
  logic [3*A_WIDTH-1:0]       gen_mul_a;
  logic [3*B_WIDTH-1:0]       gen_mul_b;
  logic [2:0]                 gen_mul_negate;
  logic                       gen_mul_first;
  logic [8:0]                 gen_mul_round;
  logic                       gen_mul_grant;
  logic [LANES*ACC_WIDTH-1:0] mul_acc;

  live_att u_live (.*);

  warp_gen #(
    .SAMPLE_DELAY  (SAMPLE_DELAY),
    .CORE_TIME_LAG (CORE_TIME_LAG)
  ) u_gen (.*);

  warp_mul4 u_mul (.*);

  always #HALF clk = ~clk;

  // stimulus plan, keyed by edge
  int          strobe_plan [int];
  bit          boundary_plan [int];
  logic [127:0] sample_plan [int];
  bit          reload_plan [int];
  bit          commit_plan [int];
  bit          calibration_plan [int];
  bit          reset_plan [int];
  logic [31:0] offset_plan [int];
  int          reset_left;
  int          resets_done;
  int          clamped_late;
  int          clamped_early;
  int          saturated_entries;
  int          reloads_in_window;
  int          plan_end;

  // bench state
  int          edge_index;
  int          errors;
  int          passed;
  logic [31:0] time_count;
  logic [31:0] time_pipe [CORE_TIME_LAG+1];
  logic        accept_pipe [SAMPLE_DELAY];
  logic [127:0] data_pipe [SAMPLE_DELAY];
  logic [31:0] sample_time_pipe [SAMPLE_DELAY];
  logic [15:0] seq_pipe [SAMPLE_DELAY];
  logic [127:0] waiting_data [$];
  bit          in_flight;
  int          next_accept_edge;
  bit          reload_waiting;

  // register file stand-in
  logic [31:0] shadow_offset;
  logic [215:0] shadow_matrix [4];
  logic        commit_pending;
  logic        commit_pending_before;

  // model state
  live_t       model;
  live_t       model_before;
  vec3_t       model_bias;
  int          last_accept_edge;
  int          accept_edge;
  logic        intake_q;
  logic [127:0] intake_data_q;
  logic [31:0] intake_time_q;
  int          last_accepted_strobe;
  bit          any_strobe;
  int          model_ignored;
  int          model_slices;
  int          model_reloads;

  // open slice
  bit          slice_open;
  int          slice_edge;
  logic [6:0]  slice_number;
  logic [31:0] slice_strobe_time;
  live_t       slice_live;
  bit          slice_taken;
  bit          slice_boundary;
  bit          slice_alternative_set;
  live_t       slice_alternative;
  logic [431:0] slice_expected;
  logic [431:0] front_expected;
  logic [6:0]  front_slice;
  logic [431:0] last_word;
  int          done_edge_max;
  int          boundary_checked;
  int          state_done_prev;
  logic        claim_prev;
  bit          rst_seen;
  logic        rst_prev;

  // Report a failed check
  task automatic fail(input string message);
    errors++;
    $display("warp_tb: error at edge %0d: %s", edge_index, message);
  endtask

  // Take the model state for the open slice
  task automatic take_slice();
    slice_taken = 1'b1;
    slice_live = model;
    if (slice_boundary && last_accept_edge == slice_edge - 1) begin
      slice_alternative = model_before;
      slice_alternative_set = 1'b1;
    end
  endtask

  // Draw a random 28-bit word
  function automatic logic [27:0] random_word();
    return 28'($urandom());
  endfunction

  // Draw a random 24-bit matrix, often near the identity
  function automatic logic [215:0] random_matrix(input bit wide);
    logic [215:0] matrix;
    for (int i = 0; i < 9; i++) begin
      if (wide) begin
        matrix[24*i +: 24] = 24'($urandom());
      end else begin
        matrix[24*i +: 24] = ((i % 4 == 0) ? ENTRY_ONE : 24'd0) + 24'($signed($urandom_range(0, 2 * 131072) - 131072));
      end
    end
    return matrix;
  endfunction

  // Draw a random sample
  function automatic logic [127:0] random_sample(input bit wide);
    logic [127:0] sample;
    sample = {$urandom(), $urandom(), $urandom(), $urandom()};
    if (!wide) begin
      for (int i = 0; i < 3; i++) begin
        sample[48 + 16*i +: 16] = 16'($signed($urandom_range(0, 8000) - 4000));
      end
    end
    return sample;
  endfunction

  // Place a strobe, a sample and other events in the plan
  task automatic plan_strobe(input int cursor, input int number);
    strobe_plan[cursor] = number;
  endtask

  task automatic plan_sample(input int cursor, input bit wide);
    sample_plan[cursor] = random_sample(wide);
  endtask

  // Build the plan
  task automatic build_plan();
    int cursor;
    int offsets [$];
    int number;

    cursor = 40;
    number = 0;

    // first slice from the reset state
    plan_strobe(cursor, number++);
    cursor += 200;

    // late-latch boundary and offset sweep
    offsets = '{-1, 0, -2, 1, -3, 2, -5, -10, -15, -18, -19, -20, -21, -22, -23, -25, -30, -40, -45, 5, 10, 20, 40, 60, 80, 90};
    for (int repeat_index = 0; repeat_index < BOUNDARY_REPEATS; repeat_index++) begin
      foreach (offsets[i]) begin
        plan_strobe(cursor, number++ % 79);
        plan_sample(cursor + offsets[i], 1'b0);
        boundary_plan[cursor] = offsets[i] == -1 || offsets[i] == 0;
        if (i % 5 == 0) begin
          commit_plan[cursor - 60] = 1'b1;
        end
        cursor += BOUNDARY_GAP;
      end
    end

    // strobe spacing: 127 ignored, 128 accepted, a strobe held for three cycles
    plan_strobe(cursor, 1);
    plan_strobe(cursor + 127, 2);
    plan_strobe(cursor + 128, 3);
    plan_strobe(cursor + 256, 4);
    plan_strobe(cursor + 257, 5);
    plan_strobe(cursor + 258, 6);
    plan_strobe(cursor + 300, 7);
    plan_strobe(cursor + 427, 8);
    plan_strobe(cursor + 428, 9);
    cursor += 700;

    // reload while the generator holds its claim, and right before a strobe
    plan_strobe(cursor, 10);
    reload_plan[cursor + 20] = 1'b1;
    cursor += 300;
    reload_plan[cursor - 10] = 1'b1;
    plan_strobe(cursor, 11);
    cursor += 300;
    for (int offset = -1; offset <= SAMPLE_DELAY; offset++) begin
      reload_plan[cursor + offset] = 1'b1;
      plan_strobe(cursor, 16);
      cursor += 300;
    end

    // photon times before the newest sample and far beyond it
    commit_plan[cursor - 60] = 1'b1;
    offset_plan[cursor - 60] = 32'hFFFF0000;
    plan_strobe(cursor, 14);
    cursor += 200;
    commit_plan[cursor - 60] = 1'b1;
    offset_plan[cursor - 60] = 32'h7FFFFFFF;
    plan_strobe(cursor, 15);
    cursor += 200;

    // core reset while the generator runs, and while a sample is in flight
    plan_strobe(cursor, 12);
    plan_sample(cursor - 3, 1'b0);
    reset_plan[cursor + 60] = 1'b1;
    cursor += 200;
    plan_sample(cursor, 1'b0);
    reset_plan[cursor + 4] = 1'b1;
    cursor += 100;
    plan_strobe(cursor, 13);
    cursor += 300;

    // random slices with samples, commits, calibration changes and reloads
    for (int k = 0; k < RANDOM_SLICES; k++) begin
      int gap;
      int samples;
      bit wide;
      wide = $urandom_range(0, 9) == 0;
      gap = ($urandom_range(0, 15) == 0) ? $urandom_range(1, 127) : $urandom_range(128, 320);
      samples = $urandom_range(0, 3);
      for (int n = 0; n < samples; n++) begin
        plan_sample(cursor + $urandom_range(0, gap - 1), wide);
      end
      if ($urandom_range(0, 3) == 0) begin
        commit_plan[cursor + $urandom_range(0, gap - 1)] = 1'b1;
      end
      if ($urandom_range(0, 5) == 0) begin
        calibration_plan[cursor + $urandom_range(0, gap - 1)] = 1'b1;
      end
      if ($urandom_range(0, 4) == 0 && gap > 40) begin
        reload_plan[cursor + $urandom_range(SAMPLE_DELAY + 2, gap - 5)] = 1'b1;
      end
      cursor += gap;
      plan_strobe(cursor, $urandom_range(0, 78));
    end
    plan_end = cursor + 300;
  endtask

  // Count core cycles and delay the time bus
  always_ff @(posedge clk) begin
    if (rst) begin
      time_count <= '0;
    end else begin
      time_count <= time_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    time_pipe[0] <= time_count;
    for (int i = 1; i <= CORE_TIME_LAG; i++) begin
      time_pipe[i] <= time_pipe[i-1];
    end
  end

  assign core_time = CORE_TIME_LAG == 0 ? time_count : time_pipe[CORE_TIME_LAG-1];

  // Stand in for the register file's warp commit
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending_before <= 1'b0;
      photon_offset <= '0;
      warp_a_left <= {ENTRY_ONE, 48'd0, 24'd0, ENTRY_ONE, 72'd0, ENTRY_ONE} ;
      warp_b_left <= {ENTRY_ONE, 48'd0, 24'd0, ENTRY_ONE, 72'd0, ENTRY_ONE};
      warp_a_right <= {ENTRY_ONE, 48'd0, 24'd0, ENTRY_ONE, 72'd0, ENTRY_ONE};
      warp_b_right <= {ENTRY_ONE, 48'd0, 24'd0, ENTRY_ONE, 72'd0, ENTRY_ONE};
    end else begin
      commit_pending_before <= commit_pending;
      if (warp_commit_take && commit_pending_before) begin
        photon_offset <= shadow_offset;
        warp_a_left <= shadow_matrix[0];
        warp_b_left <= shadow_matrix[1];
        warp_a_right <= shadow_matrix[2];
        warp_b_right <= shadow_matrix[3];
      end
    end
  end

  // Watch live_att's intake
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_q <= 1'b0;
    end else begin
      intake_q <= smp_valid;
    end
    intake_data_q <= smp_data;
    intake_time_q <= smp_core_time;
    if (rst) begin
      intake_seq_q <= 16'hFFFF;
    end else if (smp_valid) begin
      intake_seq_q <= smp_seq;
    end
    intake_seq_before_q <= intake_seq_q;
  end

  // Drive inputs half a cycle after the edge, away from the clock
  assign #HALF rst = rst_drive;
  assign #HALF slice_strobe = slice_strobe_drive;
  assign #HALF slice_index = slice_index_drive;
  assign #HALF reload_valid = reload_valid_drive;
  assign #HALF reload_q = reload_q_drive;
  assign #HALF reload_bg = reload_bg_drive;
  assign #HALF reload_seq = reload_seq_drive;
  assign #HALF gyro_scale = gyro_scale_drive;
  assign #HALF half_dt = half_dt_drive;
  assign #HALF smp_valid = accept_pipe[SAMPLE_DELAY-1];
  assign #HALF smp_data = data_pipe[SAMPLE_DELAY-1];
  assign #HALF smp_core_time = sample_time_pipe[SAMPLE_DELAY-1];
  assign #HALF smp_seq = seq_pipe[SAMPLE_DELAY-1];

  // Check, model and drive at every edge
  // Values read here are those of the cycle before this edge.
  always @(posedge clk) begin
    edge_index++;

    if (rst) begin
      model = live_reset();
      model_bias = '0;
      sent_seq = 16'hFFFF;
      in_flight = 1'b0;
      next_accept_edge = 0;
      any_strobe = 1'b0;
      slice_open = 1'b0;
      front_expected = '0;
      front_slice = '0;
      last_word = '0;
      model_ignored = 0;
      model_slices = 0;
      model_reloads = 0;
      reload_waiting = 1'b0;
      rst_seen = 1'b1;
      if (rst_prev && (live_done || reload_ack || warp_commit_take || live_mul_req || gen_mul_req)) begin
        fail("transfer during reset");
      end
    end else begin

      // no unknown control or port output
      if ($isunknown({live_done, reload_ack, reload_count, gen_claim, extrap_req, extrap_done, live_rate_ready, live_mul_req,
                      gen_mul_req, gen_mul_grant, warp_commit_take, strobes_ignored, slices_generated, warp_slice,
                      warp_homography})) begin
        fail("unknown output after reset");
      end

      // outputs right after a reset
      if (rst_seen) begin
        rst_seen = 1'b0;
        if (warp_homography !== '0 || warp_slice !== '0 || live_q !== model.q || live_w !== '0 || reload_count !== '0
            || strobes_ignored !== '0 || slices_generated !== '0 || gen_claim !== 1'b0 || live_mul_req !== 1'b0) begin
          fail("state after reset");
        end
      end

      // strobe sampled at this edge
      if (slice_strobe) begin
        if (!any_strobe || strobe_accepted(edge_index - last_accepted_strobe)) begin
          any_strobe = 1'b1;
          last_accepted_strobe = edge_index;
          slice_open = 1'b1;
          slice_taken = 1'b0;
          slice_edge = edge_index;
          slice_number = slice_index;
          slice_strobe_time = time_count;
          slice_boundary = boundary_plan.exists(edge_index) && boundary_plan[edge_index];
          slice_alternative_set = 1'b0;
          model_slices++;
        end else begin
          model_ignored++;
        end
      end

      // The slice is taken from the model just before the first reload or sample that
      // the late-latch rules leave out, and at the latest at the sample-delay edge.
      // reload taken at the last edge
      // A reload is dropped when a newer sample came in before it was taken
      reload_stale = reload_seq != intake_seq_before_q;
      if (reload_ack && reload_stale) begin
        if (claim_prev) begin
          fail("reload taken while the generator held its claim");
        end
        if (live_q !== model.q) begin
          fail("live_q changed by a reload of an older sample");
        end
      end
      if (reload_ack && !reload_stale) begin
        model_reloads++;
        if (claim_prev) begin
          fail("reload taken while the generator held its claim");
        end
        if (live_q !== reload_q) begin
          fail("live_q after a reload");
        end
        if (slice_open && !slice_taken && !reload_in_slice(edge_index - 1 - slice_edge, SAMPLE_DELAY)) begin
          take_slice();
        end
        if (slice_open && !slice_taken && edge_index - 1 > slice_edge) begin
          reloads_in_window++;
        end
        model.q = reload_q;
        model_bias = reload_bg;
      end

      // sample taken in at the last edge, accepted SAMPLE_DELAY edges before
      if (intake_q) begin
        accept_edge = edge_index - 1 - SAMPLE_DELAY;
        if (slice_open && !slice_taken && !sample_in_slice(accept_edge - slice_edge)) begin
          take_slice();
        end
        model_before = model;
        model = integrate(model, model_bias, intake_data_q, intake_time_q, gyro_scale, half_dt);
        last_accept_edge = accept_edge;
        if (slice_open && slice_boundary && accept_edge == slice_edge) begin
          slice_alternative = model;
          slice_alternative_set = 1'b1;
        end
      end

      if (slice_open && !slice_taken && edge_index - 1 >= intake_edge(slice_edge, SAMPLE_DELAY)) begin
        take_slice();
      end

      // integrated sample
      if (live_done) begin
        passed++;
        if (!in_flight) begin
          fail("live_done with no sample in flight");
        end
        if (live_q !== model.q || live_w !== model.rate || live_core_time !== model.sample_time) begin
          fail($sformatf("live state after a sample: q %h expected %h", live_q, model.q));
        end
        in_flight = 1'b0;
        next_accept_edge = edge_index + 2;
      end

      // expected homographies, once reloads that count for the slice are in
      if (slice_open && edge_index == slice_edge + CHECK_EDGE) begin
        logic [431:0] alternative;
        logic [31:0] elapsed;
        slice_expected = slice_homography(slice_live, photon_time(slice_strobe_time, photon_offset),
                                          warp_a_left, warp_b_left, warp_a_right, warp_b_right, olney_pkg::CYCLES_PER_US);
        elapsed = photon_time(slice_strobe_time, photon_offset) - slice_live.sample_time;
        if (elapsed[31]) begin
          clamped_early++;
        end else if (elapsed > 32'(MAX_EXTRAPOLATION)) begin
          clamped_late++;
        end
        for (int i = 0; i < 18; i++) begin
          if (slice_expected[24*i +: 24] == 24'h7FFFFF || slice_expected[24*i +: 24] == 24'h800000) begin
            saturated_entries++;
          end
        end
        if (slice_boundary) begin
          boundary_checked++;
          if (!slice_alternative_set) begin
            fail("boundary slice without its sample");
          end else begin
            alternative = slice_homography(slice_alternative, photon_time(slice_strobe_time, photon_offset),
                                           warp_a_left, warp_b_left, warp_a_right, warp_b_right, olney_pkg::CYCLES_PER_US);
            if (alternative == slice_expected) begin
              fail("boundary sample does not change the slice");
            end
          end
        end
      end

      // front buffer load exactly at edge 95
      assert (u_gen.load == (slice_open && edge_index == slice_edge + LOAD_EDGE))
        else fail("front buffer load not at edge 95 of an accepted strobe");

      if (warp_homography !== last_word && !(slice_open && edge_index == slice_edge + LOAD_EDGE + 1)) begin
        fail("warp_homography changed outside a load");
      end
      last_word = warp_homography;

      if (slice_open && edge_index == slice_edge + LOAD_EDGE) begin
        if (warp_homography !== front_expected || warp_slice !== front_slice) begin
          fail("outputs changed before edge 95");
        end
      end

      // warp engine samples at edge 96
      if (slice_open && edge_index == slice_edge + ENGINE_EDGE) begin
        if (warp_homography === slice_expected && warp_slice === slice_number) begin
          passed++;
        end else begin
          fail($sformatf("slice at edge %0d: homography %h expected %h", slice_edge, warp_homography, slice_expected));
        end
        front_expected = slice_expected;
        front_slice = slice_number;
        slice_open = 1'b0;
      end

      // generator holds the lanes once it has priority, and ends in time
      if (u_gen.gen_mul_req && u_gen.state_q inside {GEN_ROTATE, GEN_HOMOG} && !gen_mul_grant) begin
        fail("generator refused a lane after taking priority");
      end
      if (u_gen.state_q == GEN_DONE && state_done_prev == 0) begin
        if (edge_index - 1 - slice_edge > done_edge_max) begin
          done_edge_max = edge_index - 1 - slice_edge;
        end
      end
      state_done_prev = u_gen.state_q == GEN_DONE;
      claim_prev = gen_claim;
    end

    rst_prev = rst;

    // drive the next cycle
    slice_strobe_drive <= strobe_plan.exists(edge_index + 1);
    slice_index_drive <= strobe_plan.exists(edge_index + 1) ? 7'(strobe_plan[edge_index + 1]) : 7'($urandom());

    if (sample_plan.exists(edge_index)) begin
      waiting_data.push_back(sample_plan[edge_index]);
    end
    for (int i = SAMPLE_DELAY - 1; i > 0; i--) begin
      accept_pipe[i] <= accept_pipe[i-1];
      data_pipe[i] <= data_pipe[i-1];
      sample_time_pipe[i] <= sample_time_pipe[i-1];
      seq_pipe[i] <= seq_pipe[i-1];
    end
    if (!rst && waiting_data.size() > 0 && !in_flight && edge_index >= next_accept_edge) begin
      accept_pipe[0] <= 1'b1;
      data_pipe[0] <= waiting_data.pop_front();
      sample_time_pipe[0] <= time_count - 32'($urandom_range(0, 3000));
      sent_seq = sent_seq + 16'd1;
      seq_pipe[0] <= sent_seq;
      in_flight = 1'b1;
    end else begin
      accept_pipe[0] <= 1'b0;
    end

    if (reload_ack) begin
      reload_valid_drive <= 1'b0;
      reload_waiting = 1'b0;
    end else if (!rst && reload_plan.exists(edge_index) && !in_flight && !reload_waiting) begin
      reload_waiting = 1'b1;
      reload_valid_drive <= 1'b1;
      reload_stale = $urandom_range(0, 5) == 0;
      reload_seq_drive <= reload_stale ? intake_seq_q - 16'd1 : intake_seq_q;
      for (int i = 0; i < 4; i++) begin
        reload_q_drive[28*i +: 28] <= ($urandom_range(0, 7) == 0) ? random_word() : 28'($signed($urandom_range(0, 1 << 25) - (1 << 24))) + ((i == 0) ? 28'd67108864 : 28'd0);
      end
      for (int i = 0; i < 3; i++) begin
        reload_bg_drive[28*i +: 28] <= ($urandom_range(0, 7) == 0) ? random_word() : 28'($signed($urandom_range(0, 20000) - 10000));
      end
    end

    if (commit_plan.exists(edge_index)) begin
      if (offset_plan.exists(edge_index)) begin
        shadow_offset <= offset_plan[edge_index];
      end else begin
        shadow_offset <= ($urandom_range(0, 7) == 0) ? $urandom() : $urandom_range(0, 300000);
      end
      for (int i = 0; i < 4; i++) begin
        shadow_matrix[i] <= random_matrix($urandom_range(0, 5) == 0);
      end
      commit_pending <= 1'b1;
    end else if (warp_commit_take && commit_pending_before) begin
      commit_pending <= 1'b0;
    end

    if (calibration_plan.exists(edge_index) && !in_flight) begin
      for (int i = 0; i < 3; i++) begin
        gyro_scale_drive[18*i +: 18] <= ($urandom_range(0, 3) == 0) ? 18'($urandom()) : 18'd65536 + 18'($urandom_range(0, 4000)) - 18'd2000;
      end
      half_dt_drive <= ($urandom_range(0, 3) == 0) ? 16'($urandom()) : 16'd16777;
    end

    if (reset_plan.exists(edge_index)) begin
      rst_drive <= 1'b1;
      reset_left = 4;
      resets_done++;
      for (int i = 0; i < SAMPLE_DELAY; i++) begin
        accept_pipe[i] <= 1'b0;
      end
      reload_valid_drive <= 1'b0;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_drive <= 1'b0;
      end
    end

    if (edge_index > WATCHDOG_EDGES) begin
      fail("watchdog");
      $finish;
    end
  end

  // Run
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    edge_index = 0;
    errors = 0;
    passed = 0;
    model_ignored = 0;
    model_slices = 0;
    model_reloads = 0;
    done_edge_max = 0;
    boundary_checked = 0;
    state_done_prev = 0;
    claim_prev = 1'b0;
    reload_waiting = 1'b0;
    rst_seen = 1'b0;
    rst_prev = 1'b1;
    reset_left = 0;
    resets_done = 0;
    clamped_late = 0;
    clamped_early = 0;
    saturated_entries = 0;
    reloads_in_window = 0;
    last_accept_edge = -1000;
    commit_pending = 1'b0;
    reload_valid_drive = 1'b0;
    reload_q_drive = '0;
    reload_bg_drive = '0;
    gyro_scale_drive = {3{18'd65536}};
    half_dt_drive = 16'd16777;
    shadow_offset = '0;
    for (int i = 0; i < SAMPLE_DELAY; i++) begin
      accept_pipe[i] = 1'b0;
    end
    $display("warp_tb: sample delay %0d, core time lag %0d", SAMPLE_DELAY, CORE_TIME_LAG);
    build_plan();
    $display("warp_tb: %0d strobes and %0d samples planned over %0d edges", strobe_plan.size(), sample_plan.size(), plan_end);

    repeat (5) @(posedge clk);
    rst_drive <= 1'b0;

    while (edge_index < plan_end) begin
      @(posedge clk);
      if (edge_index % 20000 == 0) begin
        $display("warp_tb: edge %0d, %0d checks passed, %0d errors", edge_index, passed, errors);
      end
    end

    if (model_ignored != strobes_ignored || model_slices != slices_generated || model_reloads != reload_count) begin
      fail($sformatf("counters: ignored %0d/%0d, slices %0d/%0d, reloads %0d/%0d", strobes_ignored, model_ignored,
                     slices_generated, model_slices, reload_count, model_reloads));
    end
    if (waiting_data.size() != 0 || in_flight) begin
      fail("samples left over");
    end
    $display("warp_tb: %0d slices, %0d ignored strobes, %0d reloads, %0d boundary slices", model_slices, model_ignored,
             model_reloads, boundary_checked);
    $display("warp_tb: %0d resets, %0d slices clamped at zero, %0d at the longest interval, %0d saturated entries",
             resets_done, clamped_early, clamped_late, saturated_entries);
    $display("warp_tb: %0d reloads taken after a strobe and before the sample-delay edge", reloads_in_window);
    if (resets_done == 0 || clamped_early == 0 || clamped_late == 0 || saturated_entries == 0 || reloads_in_window == 0) begin
      fail("a planned case was not reached");
    end
    $display("warp_tb: latest completion at edge %0d of the slice, %0d edges before the load", done_edge_max,
             LOAD_EDGE - done_edge_max);
    $display("warp_tb: %0d passed, %0d failed", passed, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "warp_tb failed");
    end
    $finish;
  end

endmodule
