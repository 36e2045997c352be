// Live attitude

module live_att
  import warp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // forwarded sample
  input  logic                       smp_valid,
  input  logic [127:0]               smp_data,
  input  logic [31:0]                smp_core_time,
  input  logic [15:0]                smp_seq,
  output logic                       live_done,

  // active calibration
  input  logic [53:0]                gyro_scale,
  input  logic [15:0]                half_dt,

  // reload from the filter
  input  logic                       reload_valid,
  input  logic [111:0]               reload_q,
  input  logic [83:0]                reload_bg,
  input  logic [15:0]                reload_seq,
  output logic                       reload_ack,
  output logic [15:0]                reload_count,

  // live state
  output logic [111:0]               live_q,
  output logic [83:0]                live_w,
  output logic [31:0]                live_core_time,
  output logic                       live_rate_ready,

  // generator
  input  logic                       gen_claim,
  input  logic                       extrap_req,
  input  logic [83:0]                extrap_h,
  output logic                       extrap_done,
  output logic [111:0]               extrap_q,

  // shared multipliers
  output logic                       live_mul_req,
  output logic [LANES*A_WIDTH-1:0]   live_mul_a,
  output logic [LANES*B_WIDTH-1:0]   live_mul_b,
  output logic [LANES-1:0]           live_mul_negate,
  output logic                       live_mul_first,
  output logic [LANES*3-1:0]         live_mul_round,
  input  logic [LANES*ACC_WIDTH-1:0] mul_acc
);

  // steps of one integration; an extrapolation starts at STEP_DELTA
  localparam logic [4:0] STEP_RATE = 5'd0;
  localparam logic [4:0] STEP_HALF = 5'd3;
  localparam logic [4:0] STEP_ANGLE = 5'd6;
  localparam logic [4:0] STEP_DELTA = 5'd7;
  localparam logic [4:0] STEP_SUM = 5'd12;
  localparam logic [4:0] STEP_NORM = 5'd13;
  localparam logic [4:0] STEP_FACTOR = 5'd16;
  localparam logic [4:0] STEP_SCALE = 5'd17;
  localparam logic [4:0] STEP_LAST = 5'd20;

  // delta products per lane (w, x, y, z): q index, h index, negated
  localparam logic [1:0] DELTA_Q [4][3] = '{'{2'd1, 2'd2, 2'd3}, '{2'd0, 2'd2, 2'd3}, '{2'd0, 2'd3, 2'd1}, '{2'd0, 2'd1, 2'd2}};
  localparam logic [1:0] DELTA_H [4][3] = '{'{2'd0, 2'd1, 2'd2}, '{2'd0, 2'd2, 2'd1}, '{2'd1, 2'd0, 2'd2}, '{2'd2, 2'd1, 2'd0}};
  localparam logic [2:0] DELTA_NEGATE [4] = '{3'b111, 3'b100, 3'b100, 3'b100};

  localparam logic signed [31:0] THREE = 32'sd201326592;

  logic                       pending_q;
  logic [47:0]                gyro_q;
  logic [31:0]                sample_time_q;
  logic [15:0]                half_dt_q;
  logic                       busy_q;
  logic [4:0]                 step_q;
  logic                       extrap_mode_q;
  logic [27:0]                gyro_bias_q [3];
  logic [27:0]                rate_q [3];
  logic [27:0]                half_q [3];
  logic [27:0]                quat_q [4];
  logic [27:0]                q1_q [4];
  logic [29:0]                factor_q;

  logic                       start_integrate;
  logic                       start_extrap;
  logic                       reload_take;
  logic                       reload_apply;
  logic [15:0]                latest_seq_q;
  logic                       active;
  logic                       extrap_mode;
  logic [4:0]                 step;
  logic [1:0]                 delta_index;
  logic                       issue_rate;
  logic                       issue_half;
  logic                       issue_delta;
  logic                       issue_norm;
  logic                       issue_scale;
  logic [ACC_WIDTH-1:0]       acc [LANES];
  logic [27:0]                rate_next [3];
  logic [27:0]                half_next [3];
  logic [27:0]                angle [3];
  logic [27:0]                quat_next [4];
  logic [27:0]                result [4];
  logic [57:0]                norm_sum;
  logic signed [31:0]         factor_wide;
  logic                       write_rate;
  logic                       write_half;
  logic                       write_sum;
  logic                       write_factor;
  logic                       write_result;
  logic                       intake_clk;
  logic                       rate_clk;
  logic                       half_clk;
  logic                       q1_clk;
  logic                       factor_clk;
  logic                       quat_clk;
  logic                       bias_clk;
  logic                       time_clk;

  // Saturate a signed value to 28 bits
  function automatic logic [27:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd134217727) begin
      return 28'h7FFFFFF;
    end
    if (value < -34'sd134217728) begin
      return 28'h8000000;
    end
    return value[27:0];
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : g_acc
    assign acc[i] = mul_acc[ACC_WIDTH*i +: ACC_WIDTH];
  end

  // Hold the newest sample until it starts
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else if (smp_valid) begin
      pending_q <= 1'b1;
    end else if (start_integrate) begin
      pending_q <= 1'b0;
    end
  end

  // Track the number of the newest sample taken in
  always_ff @(posedge clk) begin
    if (rst) begin
      latest_seq_q <= 16'hFFFF;
    end else if (smp_valid) begin
      latest_seq_q <= smp_seq;
    end
  end

  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    gyro_q <= smp_data[95:48];
    sample_time_q <= smp_core_time;
  end

  // Choose the next operation
  // A sample waits while the generator holds its claim, and an extrapolation request
  // only comes while the claim is held.
  assign start_extrap = !busy_q && extrap_req;
  assign start_integrate = !busy_q && pending_q && !gen_claim;
  assign reload_take = reload_valid && !reload_ack && !busy_q && !pending_q && !gen_claim;

  // Apply a reload only when it carries the newest integrated sample
  // A reload that lost the race with a newer sample is answered and dropped, because
  // applying it would erase that sample from the live attitude.
  assign reload_apply = reload_take && reload_seq == latest_seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      step_q <= '0;
      extrap_mode_q <= 1'b0;
    end else if (start_extrap) begin
      busy_q <= 1'b1;
      step_q <= STEP_DELTA + 5'd1;
      extrap_mode_q <= 1'b1;
    end else if (start_integrate) begin
      busy_q <= 1'b1;
      step_q <= STEP_RATE + 5'd1;
      extrap_mode_q <= 1'b0;
    end else if (busy_q) begin
      if (step_q == STEP_LAST) begin
        busy_q <= 1'b0;
      end
      step_q <= step_q + 5'd1;
    end
  end

  assign active = busy_q || start_extrap || start_integrate;
  assign extrap_mode = busy_q ? extrap_mode_q : start_extrap;

  always_comb begin
    if (busy_q) begin
      step = step_q;
    end else if (start_extrap) begin
      step = STEP_DELTA;
    end else begin
      step = STEP_RATE;
    end
  end

  assign issue_rate = active && step == STEP_RATE;
  assign issue_half = active && step == STEP_HALF;
  assign issue_delta = active && step >= STEP_DELTA && step <= STEP_DELTA + 5'd2;
  assign issue_norm = active && step == STEP_NORM;
  assign issue_scale = active && step == STEP_SCALE;
  assign delta_index = 2'(step - STEP_DELTA);

  // Derive each step's values from the lanes
  // The rate times half_dt stays within 44 bits, so the half-angle is a plain slice.
  for (genvar i = 0; i < 3; i++) begin : g_axis
    assign rate_next[i] = saturate(34'(signed'(acc[i+1][36:5])) - 34'(signed'(gyro_bias_q[i])));
    assign half_next[i] = acc[i+1][51:24];
    assign angle[i] = extrap_mode ? extrap_h[28*i +: 28] : half_q[i];
  end

  for (genvar i = 0; i < LANES; i++) begin : g_component
    assign quat_next[i] = saturate(34'(signed'(quat_q[i])) + 34'(signed'(saturate(acc[i][59:26]))));
    assign result[i] = saturate(acc[i][59:26]);
  end

  assign norm_sum = acc[0][57:0] + acc[1][57:0] + acc[2][57:0] + acc[3][57:0];
  assign factor_wide = THREE - signed'({1'b0, norm_sum[56:26]});

  // Drive the lanes
  assign live_mul_req = issue_rate || issue_half || issue_delta || issue_norm || issue_scale;
  assign live_mul_first = !issue_delta || step == STEP_DELTA;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      live_mul_a[A_WIDTH*i +: A_WIDTH] = q1_q[i];
      live_mul_b[B_WIDTH*i +: B_WIDTH] = {{2{q1_q[i][27]}}, q1_q[i]};
      live_mul_negate[i] = 1'b0;
      live_mul_round[3*i +: 3] = ROUND_QUAT;
      if (issue_rate && i > 0) begin
        live_mul_a[A_WIDTH*i +: A_WIDTH] = {{12{gyro_q[16*(3-i)+15]}}, gyro_q[16*(3-i) +: 16]};
        live_mul_b[B_WIDTH*i +: B_WIDTH] = {12'd0, gyro_scale[18*(i-1) +: 18]};
        live_mul_round[3*i +: 3] = ROUND_RATE;
      end
      if (issue_half && i > 0) begin
        live_mul_a[A_WIDTH*i +: A_WIDTH] = rate_next[i-1];
        live_mul_b[B_WIDTH*i +: B_WIDTH] = {14'd0, half_dt_q};
        live_mul_round[3*i +: 3] = ROUND_INTEGRATION;
      end
      for (int k = 0; k < 3; k++) begin
        if (issue_delta && delta_index == 2'(k)) begin
          live_mul_a[A_WIDTH*i +: A_WIDTH] = quat_q[DELTA_Q[i][k]];
          live_mul_b[B_WIDTH*i +: B_WIDTH] = {{2{angle[DELTA_H[i][k]][27]}}, angle[DELTA_H[i][k]]};
          live_mul_negate[i] = DELTA_NEGATE[i][k];
        end
      end
      if (issue_norm && i > 0) begin
        live_mul_round[3*i +: 3] = ROUND_NONE;
      end
      if (issue_scale) begin
        live_mul_b[B_WIDTH*i +: B_WIDTH] = factor_q;
      end
    end
  end

  // Keep each step's result
  assign write_rate = active && !extrap_mode && step == STEP_HALF;
  assign write_half = active && !extrap_mode && step == STEP_ANGLE;
  assign write_sum = active && step == STEP_SUM;
  assign write_factor = active && step == STEP_FACTOR;
  assign write_result = busy_q && !extrap_mode_q && step_q == STEP_LAST;

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rst || write_rate),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (rst) begin
      rate_q <= '{28'd0, 28'd0, 28'd0};
    end else begin
      rate_q <= rate_next;
    end
  end

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (write_half),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_q <= half_next;
  end

  // The extrapolated quaternion is kept in q1_q, which no step reads again before the
  // generator has formed its rotation.
  clock_gate u_q1_gate (
    .clk         (clk),
    .enable      (write_sum || extrap_done),
    .test_enable (scan_en),
    .gated_clk   (q1_clk)
  );

  always_ff @(posedge q1_clk) begin
    q1_q <= write_sum ? quat_next : result;
  end

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (write_factor),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_q <= factor_wide[30:1];
  end

  // Write the live attitude
  clock_gate u_quat_gate (
    .clk         (clk),
    .enable      (rst || reload_apply || write_result),
    .test_enable (scan_en),
    .gated_clk   (quat_clk)
  );

  always_ff @(posedge quat_clk) begin
    if (rst) begin
      quat_q <= '{28'd67108864, 28'd0, 28'd0, 28'd0};
    end else if (reload_apply) begin
      for (int i = 0; i < 4; i++) begin
        quat_q[i] <= reload_q[28*i +: 28];
      end
    end else begin
      quat_q <= result;
    end
  end

  clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (rst || reload_apply),
    .test_enable (scan_en),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_clk) begin
    if (rst) begin
      gyro_bias_q <= '{28'd0, 28'd0, 28'd0};
    end else begin
      for (int i = 0; i < 3; i++) begin
        gyro_bias_q[i] <= reload_bg[28*i +: 28];
      end
    end
  end

  clock_gate u_time_gate (
    .clk         (clk),
    .enable      (rst || start_integrate),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (rst) begin
      live_core_time <= '0;
    end else begin
      live_core_time <= sample_time_q;
    end
  end

  // Keep the half step of the rate step's filter set
  // The half-angle step comes three edges after the rate step has read GYRO_SCALE, and a
  // filter commit can be taken between them, so both steps must use values read at one edge.
  always_ff @(posedge time_clk) begin
    half_dt_q <= half_dt;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_done <= 1'b0;
    end else begin
      live_done <= write_result;
    end
  end

  // Answer and count reloads
  always_ff @(posedge clk) begin
    if (rst) begin
      reload_ack <= 1'b0;
      reload_count <= '0;
    end else begin
      reload_ack <= reload_take;
      if (reload_apply) begin
        reload_count <= reload_count + 16'd1;
      end
    end
  end

  // Present the state
  assign extrap_done = busy_q && extrap_mode_q && step_q == STEP_LAST;
  assign live_rate_ready = !(busy_q && !extrap_mode_q && step_q <= STEP_HALF);

  for (genvar i = 0; i < 4; i++) begin : g_quat
    assign live_q[28*i +: 28] = quat_q[i];
    assign extrap_q[28*i +: 28] = q1_q[i];
  end

  for (genvar i = 0; i < 3; i++) begin : g_rate
    assign live_w[28*i +: 28] = rate_q[i];
  end

endmodule
