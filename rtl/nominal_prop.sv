// Nominal state propagation

module nominal_prop
  import olney_pkg::*;
  import nominal_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         np_start,
  input  logic [2:0]   np_op,
  input  logic [127:0] np_sample,
  input  logic [447:0] np_load_state,
  input  logic [419:0] mu_dx,
  input  logic [53:0]  gyro_scale,
  input  logic [53:0]  accel_scale,
  input  logic [15:0]  half_dt,
  output logic         np_busy,
  output logic         np_done,
  output logic [447:0] np_state,
  output logic [923:0] np_f
);

  localparam logic signed [27:0] QUAT_ONE = 28'sd67108864;
  localparam logic signed [27:0] F_ONE = 28'sd33554432;
  localparam logic signed [27:0] MINUS_GRAVITY = -28'sd5141564;
  localparam logic signed [27:0] WORD_MIN = -28'sd134217728;
  localparam logic signed [27:0] WORD_MAX = 28'sd134217727;

  // Negate with saturation
  function automatic logic [27:0] negate_word(input logic [27:0] word);
    if (word == WORD_MIN) begin
      return WORD_MAX;
    end
    return -word;
  endfunction

  logic gated_clk;
  logic clock_enable;
  logic start;
  logic start_propagate;
  logic start_inject;
  logic running;
  logic done;
  logic [7:0] step;
  logic [5:1] stage_valid;
  logic [5:1][7:0] stage_step;
  micro_t micro_issue;
  micro_t micro_accumulate;
  micro_t micro_round;
  micro_t micro_write;

  logic [15:0][27:0] working;
  logic [14:0][27:0] error_words;
  logic [2:0][17:0] gyro_scales;
  logic [2:0][17:0] accel_scales;
  logic [2:0][15:0] raw_gyro;
  logic [2:0][15:0] raw_accel;

  logic [2:0][27:0] rate_words;
  logic [2:0][27:0] accel_words;
  logic [2:0][27:0] step_words;
  logic [2:0][27:0] half_angle_words;
  logic [8:0][27:0] fvt_words;
  logic [8:0][27:0] fvba_words;
  logic [15:0] half_dt_latched;
  logic signed [17:0] ftbg_wide;
  logic [27:0] ftbg;
  logic [32:0][27:0] f_entries;

  logic [A_SOURCES-1:0][27:0] a_sources;
  logic [31:0][29:0] b_sources;
  logic signed [27:0] a_operand;
  logic signed [29:0] b_operand;
  logic signed [57:0] product;

  logic signed [27:0] init_word;
  logic signed [27:0] add_word;
  logic signed [27:0] result;
  logic signed [29:0] factor_value;
  logic write;
  logic [5:0] dest;
  logic [15:0] state_write;

  // Gate the clock
  assign clock_enable = rst | np_start | running | done;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode the operation
  assign start = np_start & ~running;
  assign start_propagate = start & (np_op == NP_PROPAGATE);
  assign start_inject = start & (np_op == NP_INJECT);

  // Step through the program
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
    end else if (start_propagate || start_inject) begin
      running <= 1'b1;
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b1;
    end else if (running && micro_issue.finish) begin
      running <= 1'b0;
      done <= 1'b1;
    end else begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_propagate) begin
      step <= PROPAGATE_START;
    end else if (start_inject) begin
      step <= INJECT_START;
    end else if (running) begin
      step <= step + 8'd1;
    end
  end

  // Keep the step of every product for each later stage, so each stage decodes its own fields
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], running};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_step <= {stage_step[4:1], step};
  end

  assign micro_issue = running ? program_step(step) : IDLE;
  assign micro_accumulate = stage_valid[3] ? program_step(stage_step[3]) : IDLE;
  assign micro_round = stage_valid[4] ? program_step(stage_step[4]) : IDLE;
  assign micro_write = stage_valid[5] ? program_step(stage_step[5]) : IDLE;

  assign np_busy = running;
  assign np_done = done;

  // Hold the working and checkpoint sets
  nominal_state u_state (
    .clk          (gated_clk),
    .rst          (rst),
    .swap         (start && (np_op == NP_SWAP)),
    .copy         (start && (np_op == NP_COPY)),
    .load         (start && (np_op == NP_LOAD)),
    .clear        (start && (np_op == NP_RESET_STATE)),
    .load_state   (np_load_state),
    .write_enable (state_write),
    .write_data   (result),
    .working      (np_state)
  );

  assign working = np_state;
  assign error_words = mu_dx;
  assign gyro_scales = gyro_scale;
  assign accel_scales = accel_scale;

  // Split the raw axes, x first
  assign raw_gyro[0] = np_sample[95:80];
  assign raw_gyro[1] = np_sample[79:64];
  assign raw_gyro[2] = np_sample[63:48];
  assign raw_accel[0] = np_sample[47:32];
  assign raw_accel[1] = np_sample[31:16];
  assign raw_accel[2] = np_sample[15:0];

  // Write the scratch and F words
  assign write = micro_write.last;
  assign dest = micro_write.dest;

  // The raw axes wait in the scratch words, shifted left by 12, until their calibration reads them
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (start_propagate) begin
        rate_words[i] <= {raw_gyro[i], 12'd0};
        accel_words[i] <= {raw_accel[i], 12'd0};
      end else begin
        if (write && dest == DEST_RATE + 6'(i)) begin
          rate_words[i] <= result;
        end
        if (write && dest == DEST_ACCEL + 6'(i)) begin
          accel_words[i] <= result;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (write && dest == DEST_STEP + 6'(i)) begin
        step_words[i] <= result;
      end
      if (write && dest == DEST_HALF_ANGLE + 6'(i)) begin
        half_angle_words[i] <= result;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 9; i++) begin
      if (write && dest == DEST_FVT + 6'(i)) begin
        fvt_words[i] <= result;
      end
      if (write && dest == DEST_FVBA + 6'(i)) begin
        fvba_words[i] <= result;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (running && step == PROPAGATE_START) begin
      half_dt_latched <= half_dt;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      state_write[i] = write && (dest == 6'(i));
    end
  end

  // Select operand A
  always_comb begin
    a_sources = '0;
    for (int i = 0; i < 3; i++) begin
      a_sources[A_RATE + 6'(i)] = rate_words[i];
      a_sources[A_ACCEL + 6'(i)] = accel_words[i];
      a_sources[A_VELOCITY + 6'(i)] = working[4 + i];
    end
    for (int i = 0; i < 4; i++) begin
      a_sources[A_QUAT + 6'(i)] = working[i];
    end
    for (int i = 0; i < 9; i++) begin
      a_sources[A_ROTATION + 6'(i)] = fvba_words[i];
    end
    for (int i = 0; i < 15; i++) begin
      a_sources[A_ERROR + 6'(i)] = error_words[i];
    end
  end

  // Select operand B
  always_comb begin
    b_sources = '0;
    for (int i = 0; i < 3; i++) begin
      b_sources[B_GYRO_SCALE + 5'(i)] = 30'({gyro_scales[i], 9'd0});
      b_sources[B_ACCEL_SCALE + 5'(i)] = 30'({accel_scales[i], 7'd0});
      b_sources[B_QUAT_DOUBLE + 5'(i)] = {working[1 + i][27], working[1 + i], 1'b0};
      b_sources[B_ACCEL + 5'(i)] = {{2{accel_words[i][27]}}, accel_words[i]};
      b_sources[B_RATE + 5'(i)] = {{2{rate_words[i][27]}}, rate_words[i]};
      b_sources[B_HALF_ANGLE + 5'(i)] = {{2{half_angle_words[i][27]}}, half_angle_words[i]};
      b_sources[B_STEP + 5'(i)] = {{2{step_words[i][27]}}, step_words[i]};
    end
    b_sources[B_HALF_DT] = 30'(half_dt_latched);
    b_sources[B_HALF_DT_4] = 30'({half_dt_latched, 2'd0});
    b_sources[B_HALF_DT_8] = 30'({half_dt_latched, 3'd0});
    b_sources[B_HALF_DT_1024] = 30'({half_dt_latched, 10'd0});
    b_sources[B_FACTOR] = factor_value;
    b_sources[B_UNSCALE_THETA] = 30'd1 << 23;
    b_sources[B_UNSCALE_VELOCITY] = 30'd1 << 20;
    b_sources[B_UNSCALE_POSITION] = 30'd1 << 15;
    b_sources[B_UNSCALE_GYRO_BIAS] = 30'd1 << 17;
    b_sources[B_UNSCALE_ACCEL_BIAS] = 30'd1 << 18;
  end

  always_ff @(posedge gated_clk) begin
    a_operand <= a_sources[micro_issue.a_select];
    b_operand <= b_sources[micro_issue.b_select];
  end

  // Multiply
  mul_pipe #(
    .A_WIDTH (28),
    .B_WIDTH (30)
  ) u_multiplier (
    .clk     (gated_clk),
    .enable  (1'b1),
    .a       (a_operand),
    .b       (b_operand),
    .product (product)
  );

  // Select the start and added words
  always_comb begin
    case (micro_accumulate.init_select)
      INIT_ZERO: init_word = '0;
      INIT_ONE: init_word = QUAT_ONE;
      INIT_GRAVITY: init_word = MINUS_GRAVITY;
      4'd3: init_word = '0;
      default: init_word = working[micro_accumulate.init_select];
    endcase
  end

  assign add_word = micro_write.add_quat ? working[micro_write.quat_index] : '0;

  nominal_accumulator u_accumulator (
    .clk              (gated_clk),
    .product          (product),
    .accumulate       (micro_accumulate.issue),
    .first            (micro_accumulate.first),
    .negate           (micro_accumulate.negate),
    .init_word        (init_word),
    .init_negate      (micro_accumulate.init_negate),
    .accumulate_shift (micro_accumulate.shift_select),
    .round            (micro_round.last),
    .round_shift      (micro_round.shift_select),
    .factor           (micro_round.factor),
    .add_word         (add_word),
    .result           (result),
    .factor_value     (factor_value)
  );

  // Assemble the F entries
  assign ftbg_wide = (18'sd16 - signed'({2'd0, half_dt_latched})) >>> 5;
  assign ftbg = {{10{ftbg_wide[17]}}, ftbg_wide};

  always_comb begin
    f_entries[0] = F_ONE;
    f_entries[1] = half_angle_words[2];
    f_entries[2] = negate_word(half_angle_words[1]);
    f_entries[3] = negate_word(half_angle_words[2]);
    f_entries[4] = F_ONE;
    f_entries[5] = half_angle_words[0];
    f_entries[6] = half_angle_words[1];
    f_entries[7] = negate_word(half_angle_words[0]);
    f_entries[8] = F_ONE;
    for (int i = 0; i < 3; i++) begin
      f_entries[9 + i] = ftbg;
      f_entries[30 + i] = {12'd0, half_dt_latched};
    end
    for (int i = 0; i < 9; i++) begin
      f_entries[12 + i] = fvt_words[i];
      f_entries[21 + i] = fvba_words[i];
    end
  end

  assign np_f = f_entries;

endmodule
