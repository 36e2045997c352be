// Warp parameter generator

module warp_gen
  import warp_pkg::*;
#(
  parameter int SAMPLE_DELAY = 3,
  parameter int CORE_TIME_LAG = 0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // display timing
  input  logic                       slice_strobe,
  input  logic [6:0]                 slice_index,

  // warp engine
  output logic [431:0]               warp_homography,
  output logic [6:0]                 warp_slice,

  // register file
  input  logic [31:0]                core_time,
  input  logic [31:0]                photon_offset,
  input  logic [215:0]               warp_a_left,
  input  logic [215:0]               warp_b_left,
  input  logic [215:0]               warp_a_right,
  input  logic [215:0]               warp_b_right,
  output logic                       warp_commit_take,
  output logic [15:0]                strobes_ignored,
  output logic [15:0]                slices_generated,

  // live attitude
  input  logic [83:0]                live_w,
  input  logic [31:0]                live_core_time,
  input  logic                       live_rate_ready,
  output logic                       gen_claim,
  output logic                       extrap_req,
  output logic [83:0]                extrap_h,
  input  logic                       extrap_done,
  input  logic [111:0]               extrap_q,

  // shared multipliers
  output logic                       gen_mul_req,
  output logic [3*A_WIDTH-1:0]       gen_mul_a,
  output logic [3*B_WIDTH-1:0]       gen_mul_b,
  output logic [2:0]                 gen_mul_negate,
  output logic                       gen_mul_first,
  output logic [8:0]                 gen_mul_round,
  input  logic                       gen_mul_grant,
  input  logic [LANES*ACC_WIDTH-1:0] mul_acc
);

  // strobe spacing and the load edge, counted from the strobe edge
  localparam logic [7:0] STROBE_SPACING = 8'd128;
  localparam logic [7:0] LOAD_CYCLE = 8'd94;
  localparam logic [7:0] CLAIM_CYCLE = 8'(SAMPLE_DELAY - 1);
  localparam logic [31:0] TIME_CORRECTION = 32'(CORE_TIME_LAG - 1);

  typedef enum logic [2:0] {
    TAG_TIME,
    TAG_RATE,
    TAG_ROTATION,
    TAG_COLUMN,
    TAG_ENTRY
  } tag_kind_t;

  typedef struct packed {
    logic      valid;
    tag_kind_t kind;
    logic      eye;
    logic [1:0] index;
  } tag_t;

  // rotation products per lane (row) and entry: quaternion index of a and of b (doubled), negated
  localparam logic [1:0] ROTATION_A [3][3][2] = '{
    '{'{2'd2, 2'd3}, '{2'd1, 2'd0}, '{2'd1, 2'd0}},
    '{'{2'd1, 2'd0}, '{2'd1, 2'd3}, '{2'd2, 2'd0}},
    '{'{2'd1, 2'd0}, '{2'd2, 2'd0}, '{2'd1, 2'd2}}
  };
  localparam logic [1:0] ROTATION_B [3][3][2] = '{
    '{'{2'd2, 2'd3}, '{2'd2, 2'd3}, '{2'd3, 2'd2}},
    '{'{2'd2, 2'd3}, '{2'd1, 2'd3}, '{2'd3, 2'd1}},
    '{'{2'd3, 2'd2}, '{2'd3, 2'd1}, '{2'd1, 2'd2}}
  };
  localparam logic [1:0] ROTATION_NEGATE [3][3] = '{
    '{2'b11, 2'b10, 2'b00},
    '{2'b00, 2'b11, 2'b10},
    '{2'b10, 2'b00, 2'b11}
  };


  logic                 strobe_q;
  logic [6:0]           index_q;
  logic [7:0]           gap_q;
  logic                 accept;
  logic                 load;
  logic                 gen_clk;
  logic                 gate_enable;
  gen_state_t           state_q;
  logic [3:0]           op_q;
  logic [1:0]           term_q;
  tag_t                 tag_q [3];
  tag_t                 tag_push;
  logic                 issue;
  logic [6:0]           slice_q;
  logic [31:0]          strobe_time_q;
  logic [27:0]          half_time_q;
  logic [27:0]          angle_q [3];
  logic [27:0]          quat [4];
  logic [27:0]          rotation [3][3];
  logic [27:0]          column_q [3];
  logic [23:0]          back [2][9];
  logic [ACC_WIDTH-1:0] acc [3];
  logic [31:0]          elapsed;
  logic [24:0]          cycles;
  logic                 op_entry;
  logic                 op_eye;
  logic [1:0]           op_column;
  logic [23:0]          matrix_a [2][9];
  logic [23:0]          matrix_b [2][9];
  logic                 capture;
  logic                 slice_clk;
  logic                 half_time_clk;
  logic                 angle_clk;
  logic                 column_clk;
  logic [2:0]           rotation_clk;
  logic [5:0]           back_clk;

  // Saturate a signed value to 28 bits
  function automatic logic [27:0] saturate28(input logic signed [33:0] value);
    if (value > 34'sd134217727) begin
      return 28'h7FFFFFF;
    end
    if (value < -34'sd134217728) begin
      return 28'h8000000;
    end
    return value[27:0];
  endfunction

  // Saturate a signed value to 24 bits
  function automatic logic [23:0] saturate24(input logic signed [39:0] value);
    if (value > 40'sd8388607) begin
      return 24'h7FFFFF;
    end
    if (value < -40'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  for (genvar i = 0; i < 3; i++) begin : g_acc
    assign acc[i] = mul_acc[ACC_WIDTH*i +: ACC_WIDTH];
  end

  for (genvar i = 0; i < 4; i++) begin : g_quat
    assign quat[i] = extrap_q[28*i +: 28];
  end

  for (genvar i = 0; i < 9; i++) begin : g_matrix
    assign matrix_a[0][i] = warp_a_left[24*i +: 24];
    assign matrix_a[1][i] = warp_a_right[24*i +: 24];
    assign matrix_b[0][i] = warp_b_left[24*i +: 24];
    assign matrix_b[1][i] = warp_b_right[24*i +: 24];
  end

  // Register the strobe at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_q <= 1'b0;
      index_q <= '0;
    end else begin
      strobe_q <= slice_strobe;
      index_q <= slice_index;
    end
  end

  // Count cycles since the last accepted strobe
  // The count starts full, so the first strobe after reset is accepted.
  assign accept = strobe_q && gap_q[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_q <= STROBE_SPACING;
    end else if (accept) begin
      gap_q <= 8'd1;
    end else if (!gap_q[7]) begin
      gap_q <= gap_q + 8'd1;
    end
  end

  assign warp_commit_take = accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobes_ignored <= '0;
    end else if (strobe_q && !gap_q[7]) begin
      strobes_ignored <= strobes_ignored + 16'd1;
    end
  end

  // Gate the generator while idle
  assign gate_enable = rst || accept || state_q != GEN_IDLE;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gen_clk)
  );

  // Sequence one slice
  always_ff @(posedge gen_clk) begin
    if (rst) begin
      state_q <= GEN_IDLE;
      op_q <= '0;
      term_q <= '0;
    end else if (accept) begin
      state_q <= GEN_START;
    end else begin
      case (state_q)
        GEN_START: begin
          if (gap_q == CLAIM_CYCLE) begin
            state_q <= GEN_TIME;
          end
        end
        GEN_TIME: begin
          if (gen_mul_grant) begin
            state_q <= GEN_TIME_WAIT;
          end
        end
        GEN_TIME_WAIT: begin
          if (tag_q[2].valid) begin
            state_q <= GEN_RATE;
          end
        end
        GEN_RATE: begin
          if (gen_mul_grant) begin
            state_q <= GEN_RATE_WAIT;
          end
        end
        GEN_RATE_WAIT: begin
          if (tag_q[2].valid) begin
            state_q <= GEN_EXTRAP;
          end
        end
        GEN_EXTRAP: begin
          op_q <= '0;
          term_q <= '0;
          if (extrap_done) begin
            state_q <= GEN_ROTATE;
          end
        end
        GEN_ROTATE: begin
          term_q <= {1'b0, !term_q[0]};
          if (term_q[0]) begin
            op_q <= op_q + 4'd1;
            if (op_q == 4'd2) begin
              state_q <= GEN_GAP;
            end
          end
        end
        // Wait one cycle, so that R's last column is written before T reads it.
        GEN_GAP: begin
          op_q <= '0;
          term_q <= '0;
          state_q <= GEN_HOMOG;
        end
        GEN_HOMOG: begin
          if (term_q == 2'd2) begin
            term_q <= '0;
            op_q <= op_q + 4'd1;
            if (op_q == 4'd11) begin
              state_q <= GEN_DRAIN;
            end
          end else begin
            term_q <= term_q + 2'd1;
          end
        end
        GEN_DRAIN: begin
          if (!tag_q[0].valid && !tag_q[1].valid) begin
            state_q <= GEN_DONE;
          end
        end
        GEN_DONE: begin
          if (load) begin
            state_q <= GEN_IDLE;
          end
        end
        default: begin
          state_q <= GEN_IDLE;
        end
      endcase
    end
  end

  // Claim live_att from edge SAMPLE_DELAY, where a sample accepted at the strobe edge reaches
  // it, so that every sample accepted before the strobe is integrated and none after it.
  assign gen_claim = state_q inside {GEN_TIME, GEN_TIME_WAIT, GEN_RATE, GEN_RATE_WAIT, GEN_EXTRAP, GEN_ROTATE, GEN_GAP, GEN_HOMOG, GEN_DRAIN};
  assign extrap_req = state_q == GEN_EXTRAP;

  // Take the strobe time and slice
  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_q <= index_q;
    strobe_time_q <= core_time;
  end

  // Clamp the extrapolation interval
  assign elapsed = strobe_time_q + photon_offset + TIME_CORRECTION - live_core_time;

  always_comb begin
    if (elapsed[31]) begin
      cycles = '0;
    end else if (elapsed[30:25] != '0) begin
      cycles = '1;
    end else begin
      cycles = elapsed[24:0];
    end
  end

  // Decode the homography operation
  // Each eye runs T column 0, T column 1, H column 0, T column 2, H column 1, H column 2,
  // so one T column register serves every H column.
  always_comb begin
    op_eye = op_q >= 4'd6;
    case (op_q)
      4'd0, 4'd6: {op_entry, op_column} = {1'b0, 2'd0};
      4'd1, 4'd7: {op_entry, op_column} = {1'b0, 2'd1};
      4'd2, 4'd8: {op_entry, op_column} = {1'b1, 2'd0};
      4'd3, 4'd9: {op_entry, op_column} = {1'b0, 2'd2};
      4'd4, 4'd10: {op_entry, op_column} = {1'b1, 2'd1};
      default: {op_entry, op_column} = {1'b1, 2'd2};
    endcase
  end

  // Drive the lanes
  assign issue = gen_mul_grant;
  assign gen_mul_req = state_q == GEN_TIME || (state_q == GEN_RATE && live_rate_ready) || state_q == GEN_ROTATE || state_q == GEN_HOMOG;
  assign gen_mul_first = !(state_q inside {GEN_ROTATE, GEN_HOMOG}) || term_q == 2'd0;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      gen_mul_a[A_WIDTH*k +: A_WIDTH] = HALF_TIME_FACTOR;
      gen_mul_b[B_WIDTH*k +: B_WIDTH] = {5'd0, cycles};
      gen_mul_negate[k] = 1'b0;
      gen_mul_round[3*k +: 3] = ROUND_HALF_TIME;
      if (state_q == GEN_RATE) begin
        gen_mul_a[A_WIDTH*k +: A_WIDTH] = live_w[28*k +: 28];
        gen_mul_b[B_WIDTH*k +: B_WIDTH] = {2'd0, half_time_q};
        gen_mul_round[3*k +: 3] = ROUND_EXTRAPOLATION;
      end
      for (int j = 0; j < 3; j++) begin
        for (int m = 0; m < 2; m++) begin
          if (state_q == GEN_ROTATE && op_q[1:0] == 2'(j) && term_q[0] == 1'(m)) begin
            gen_mul_a[A_WIDTH*k +: A_WIDTH] = quat[ROTATION_A[k][j][m]];
            gen_mul_b[B_WIDTH*k +: B_WIDTH] = {quat[ROTATION_B[k][j][m]][27], quat[ROTATION_B[k][j][m]], 1'b0};
            gen_mul_negate[k] = ROTATION_NEGATE[k][j][m];
            gen_mul_round[3*k +: 3] = (m == 0 && j == k) ? ROUND_DIAGONAL : ROUND_QUAT;
          end
        end
        if (state_q == GEN_HOMOG && term_q == 2'(j)) begin
          if (op_entry) begin
            gen_mul_a[A_WIDTH*k +: A_WIDTH] = {{4{matrix_a[op_eye][3*k+j][23]}}, matrix_a[op_eye][3*k+j]};
            gen_mul_b[B_WIDTH*k +: B_WIDTH] = {{2{column_q[j][27]}}, column_q[j]};
            gen_mul_round[3*k +: 3] = ROUND_ENTRY;
          end else begin
            gen_mul_a[A_WIDTH*k +: A_WIDTH] = rotation[k][j];
            gen_mul_round[3*k +: 3] = ROUND_QUAT;
            for (int c = 0; c < 3; c++) begin
              if (op_column == 2'(c)) begin
                gen_mul_b[B_WIDTH*k +: B_WIDTH] = {{6{matrix_b[op_eye][3*j+c][23]}}, matrix_b[op_eye][3*j+c]};
              end
            end
          end
        end
      end
    end
  end

  // Tag the last term of each result
  always_comb begin
    tag_push = '0;
    tag_push.valid = issue && (state_q == GEN_TIME || state_q == GEN_RATE || (state_q == GEN_ROTATE && term_q[0]) || (state_q == GEN_HOMOG && term_q == 2'd2));
    tag_push.eye = op_eye;
    tag_push.index = state_q == GEN_ROTATE ? op_q[1:0] : op_column;
    case (state_q)
      GEN_TIME: tag_push.kind = TAG_TIME;
      GEN_RATE: tag_push.kind = TAG_RATE;
      GEN_ROTATE: tag_push.kind = TAG_ROTATION;
      default: tag_push.kind = op_entry ? TAG_ENTRY : TAG_COLUMN;
    endcase
  end

  always_ff @(posedge gen_clk) begin
    if (rst) begin
      tag_q <= '{'0, '0, '0};
    end else begin
      tag_q <= '{tag_push, tag_q[0], tag_q[1]};
    end
  end

  // Keep each result as its tag comes out
  // The half time, the extrapolation half-angle and T cannot leave their fields, as their
  // operands bound them, so these take plain slices of the sums without saturation.
  assign capture = tag_q[2].valid;

  clock_gate u_half_time_gate (
    .clk         (clk),
    .enable      (capture && tag_q[2].kind == TAG_TIME),
    .test_enable (scan_en),
    .gated_clk   (half_time_clk)
  );

  always_ff @(posedge half_time_clk) begin
    half_time_q <= acc[0][44:17];
  end

  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (capture && tag_q[2].kind == TAG_RATE),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    for (int k = 0; k < 3; k++) begin
      angle_q[k] <= acc[k][56:29];
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_rotation
    clock_gate u_rotation_gate (
      .clk         (clk),
      .enable      (capture && tag_q[2].kind == TAG_ROTATION && tag_q[2].index == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (rotation_clk[j])
    );

    logic [27:0] entry_q [3];

    always_ff @(posedge rotation_clk[j]) begin
      for (int k = 0; k < 3; k++) begin
        entry_q[k] <= saturate28(acc[k][59:26]);
      end
    end

    for (genvar k = 0; k < 3; k++) begin : g_row
      assign rotation[k][j] = entry_q[k];
    end
  end

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (capture && tag_q[2].kind == TAG_COLUMN),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int k = 0; k < 3; k++) begin
      column_q[k] <= acc[k][53:26];
    end
  end

  // Write the back buffer a column at a time
  for (genvar e = 0; e < 2; e++) begin : g_eye
    for (genvar c = 0; c < 3; c++) begin : g_column
      clock_gate u_back_gate (
        .clk         (clk),
        .enable      (capture && tag_q[2].kind == TAG_ENTRY && tag_q[2].eye == 1'(e) && tag_q[2].index == 2'(c)),
        .test_enable (scan_en),
        .gated_clk   (back_clk[3*e+c])
      );

      logic [23:0] entry_q [3];

      always_ff @(posedge back_clk[3*e+c]) begin
        for (int k = 0; k < 3; k++) begin
          entry_q[k] <= saturate24(acc[k][59:20]);
        end
      end

      for (genvar k = 0; k < 3; k++) begin : g_row
        assign back[e][3*k+c] = entry_q[k];
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_angle
    assign extrap_h[28*k +: 28] = angle_q[k];
  end

  // Load the front buffer at edge 95
  assign load = state_q == GEN_DONE && gap_q == LOAD_CYCLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      warp_homography <= '0;
      warp_slice <= '0;
      slices_generated <= '0;
    end else if (load) begin
      for (int e = 0; e < 2; e++) begin
        for (int i = 0; i < 9; i++) begin
          warp_homography[216*e + 24*i +: 24] <= back[e][i];
        end
      end
      warp_slice <= slice_q;
      slices_generated <= slices_generated + 16'd1;
    end
  end

endmodule
