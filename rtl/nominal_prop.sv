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
  localparam logic signed [27:0] MINUS_GRAVITY = -28'sd5141509;  // -9.80665 m/s^2 in Q8.19

  // Sign-extend a half-angle word
  function automatic logic [27:0] extend_half_angle(input logic [20:0] word);
    return {{7{word[20]}}, word};
  endfunction

  logic gated_clk;
  logic clock_enable;
  logic start;
  logic start_propagate;
  logic start_inject;
  logic running;
  logic done;
  logic [7:0] step;
  micro_t micro;
  stage_t stage_1;
  stage_t stage_2;
  accumulate_t stage_3;
  write_t stage_4;

  logic [15:0][27:0] working;
  logic [14:0][27:0] error_words;
  logic [2:0][17:0] gyro_scales;
  logic [2:0][17:0] accel_scales;
  logic [2:0][15:0] raw_gyro;
  logic [2:0][15:0] raw_accel;

  logic [2:0][27:0] rate_words;
  logic [2:0][27:0] accel_words;
  logic [2:0][20:0] half_angle_words;
  logic [8:0][27:0] fvt_words;
  logic [8:0][27:0] fvba_words;
  logic [29:0] factor_value;
  logic [15:0] half_dt_latched;
  logic signed [17:0] ftbg_wide;
  logic [27:0] ftbg;
  logic [32:0][27:0] f_entries;

  logic [2:0] rate_enable;
  logic [2:0] accel_enable;
  logic [2:0] half_angle_enable;
  logic [8:0] fvt_enable;
  logic [8:0] fvba_enable;
  logic factor_enable;
  logic half_dt_enable;
  logic [2:0] rate_clk;
  logic [2:0] accel_clk;
  logic [2:0] half_angle_clk;
  logic [8:0] fvt_clk;
  logic [8:0] fvba_clk;
  logic factor_clk;
  logic half_dt_clk;

  logic [A_SOURCES-1:0][27:0] a_sources;
  logic [31:0][29:0] b_sources;
  logic signed [27:0] a_operand;
  logic signed [29:0] b_operand;
  logic signed [57:0] product;

  logic signed [27:0] init_word;
  logic signed [28:0] start_word;
  logic signed [27:0] add_word;
  logic signed [27:0] result;
  logic signed [29:0] factor;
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
    end else if (micro.finish) begin
      running <= 1'b0;
      done <= 1'b1;
    end else begin
      done <= 1'b0;
    end
  end

  // Decode each step a cycle ahead, so the operand selects come straight from registers
  // The step counter runs one ahead of the registered micro-instruction.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      micro <= IDLE;
    end else if (start_propagate) begin
      step <= PROPAGATE_START + 8'd1;
      micro <= program_step(PROPAGATE_START);
    end else if (start_inject) begin
      step <= INJECT_START + 8'd1;
      micro <= program_step(INJECT_START);
    end else if (running && !micro.finish) begin
      step <= step + 8'd1;
      micro <= program_step(step);
    end else begin
      micro <= IDLE;
    end
  end

  // Carry the later fields of each product down the pipeline
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_1 <= '0;
      stage_2 <= '0;
      stage_3 <= '0;
      stage_4 <= '0;
    end else begin
      stage_1.first <= micro.first;
      stage_1.negate <= micro.negate;
      stage_1.init_select <= micro.init_select;
      stage_1.init_negate <= micro.init_negate;
      stage_1.shift_select <= micro.shift_select;
      stage_1.last <= micro.last;
      stage_1.factor <= micro.factor;
      stage_1.add_quat <= micro.add_quat;
      stage_1.quat_index <= micro.quat_index;
      stage_1.dest <= micro.dest;
      stage_2 <= stage_1;
      stage_3.first <= stage_2.first;
      stage_3.negate <= stage_2.negate;
      stage_3.shift_select <= stage_2.shift_select;
      stage_3.last <= stage_2.last;
      stage_3.factor <= stage_2.factor;
      stage_3.add_quat <= stage_2.add_quat;
      stage_3.quat_index <= stage_2.quat_index;
      stage_3.dest <= stage_2.dest;
      stage_4.shift_select <= stage_3.shift_select;
      stage_4.last <= stage_3.last;
      stage_4.factor <= stage_3.factor;
      stage_4.add_quat <= stage_3.add_quat;
      stage_4.quat_index <= stage_3.quat_index;
      stage_4.dest <= stage_3.dest;
    end
  end

  assign np_busy = running;
  assign np_done = done;

  // Hold the working and checkpoint sets
  nominal_state u_state (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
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

  // Decode the write
  assign write = stage_4.last;
  assign dest = stage_4.dest;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      state_write[i] = write && (dest == 6'(i));
    end
    for (int i = 0; i < 3; i++) begin
      rate_enable[i] = start_propagate || (write && dest == DEST_RATE + 6'(i));
      accel_enable[i] = start_propagate || (write && dest == DEST_ACCEL + 6'(i));
      half_angle_enable[i] = write && dest == DEST_HALF_ANGLE + 6'(i);
    end
    for (int i = 0; i < 9; i++) begin
      fvt_enable[i] = write && dest == DEST_FVT + 6'(i);
      fvba_enable[i] = write && dest == DEST_FVBA + 6'(i);
    end
  end

  assign factor_enable = stage_4.factor;
  assign half_dt_enable = running && step == PROPAGATE_START + 8'd1;

  // Gate each scratch and F word by its own write
  // The raw axes wait in the scratch words, shifted left by 12, until their calibration reads them.
  // The half-angle words keep 21 bits, because |w_c half_dt| >>> 24 stays below 2^19 for every input.
  for (genvar i = 0; i < 3; i++) begin : g_vector
    clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (rate_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (rate_clk[i])
    );

    always_ff @(posedge rate_clk[i]) begin
      rate_words[i] <= start_propagate ? {raw_gyro[i], 12'd0} : result;
    end

    clock_gate u_accel_gate (
      .clk         (clk),
      .enable      (accel_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (accel_clk[i])
    );

    always_ff @(posedge accel_clk[i]) begin
      accel_words[i] <= start_propagate ? {raw_accel[i], 12'd0} : result;
    end

    clock_gate u_half_angle_gate (
      .clk         (clk),
      .enable      (half_angle_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (half_angle_clk[i])
    );

    always_ff @(posedge half_angle_clk[i]) begin
      half_angle_words[i] <= result[20:0];
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_matrix
    clock_gate u_fvt_gate (
      .clk         (clk),
      .enable      (fvt_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (fvt_clk[i])
    );

    always_ff @(posedge fvt_clk[i]) begin
      fvt_words[i] <= result;
    end

    clock_gate u_fvba_gate (
      .clk         (clk),
      .enable      (fvba_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (fvba_clk[i])
    );

    always_ff @(posedge fvba_clk[i]) begin
      fvba_words[i] <= result;
    end
  end

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (factor_enable),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor_value <= factor;
  end

  clock_gate u_half_dt_gate (
    .clk         (clk),
    .enable      (half_dt_enable),
    .test_enable (scan_en),
    .gated_clk   (half_dt_clk)
  );

  always_ff @(posedge half_dt_clk) begin
    half_dt_latched <= half_dt;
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
      b_sources[B_HALF_ANGLE + 5'(i)] = {{9{half_angle_words[i][20]}}, half_angle_words[i]};
      b_sources[B_STEP + 5'(i)] = {{2{fvt_words[6 + i][27]}}, fvt_words[6 + i]};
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
    a_operand <= a_sources[micro.a_select];
    b_operand <= b_sources[micro.b_select];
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
    case (stage_2.init_select)
      INIT_ZERO: init_word = '0;
      INIT_ONE: init_word = QUAT_ONE;
      INIT_GRAVITY: init_word = MINUS_GRAVITY;
      4'd3: init_word = '0;
      default: init_word = working[stage_2.init_select];
    endcase
  end

  // Register the start word a stage early, which keeps the state read out of the accumulate path
  always_ff @(posedge gated_clk) begin
    start_word <= stage_2.init_negate ? -29'(init_word) : 29'(init_word);
  end

  assign add_word = stage_4.add_quat ? working[stage_4.quat_index] : '0;

  nominal_accumulator u_accumulator (
    .clk              (gated_clk),
    .product          (product),
    .first            (stage_3.first),
    .negate           (stage_3.negate),
    .start_word       (start_word),
    .accumulate_shift (stage_3.shift_select),
    .round_shift      (stage_4.shift_select),
    .add_word         (add_word),
    .result           (result),
    .factor           (factor)
  );

  // Assemble the F entries
  assign ftbg_wide = (18'sd16 - signed'({2'd0, half_dt_latched})) >>> 5;
  assign ftbg = {{10{ftbg_wide[17]}}, ftbg_wide};

  always_comb begin
    f_entries[0] = F_ONE;
    f_entries[1] = extend_half_angle(half_angle_words[2]);
    f_entries[2] = -extend_half_angle(half_angle_words[1]);
    f_entries[3] = -extend_half_angle(half_angle_words[2]);
    f_entries[4] = F_ONE;
    f_entries[5] = extend_half_angle(half_angle_words[0]);
    f_entries[6] = extend_half_angle(half_angle_words[1]);
    f_entries[7] = -extend_half_angle(half_angle_words[0]);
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
