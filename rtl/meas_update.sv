// Measurement update

module meas_update (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              mu_start,
  output logic              mu_done,
  input  logic [95:0]       pm_pos,
  input  logic [127:0]      pm_quat,
  input  logic [16*28-1:0]  np_state,
  input  logic [27:0]       r_pos,
  input  logic [27:0]       r_att,
  output logic [15*28-1:0]  mu_dx,
  output logic              mm_read_req,
  output logic [3:0]        mm_read_row,
  output logic [3:0]        mm_read_col,
  input  logic              mm_read_valid,
  input  logic [27:0]       mm_read_data,
  output logic              mm_gain_write,
  output logic [3:0]        mm_gain_index,
  output logic [27:0]       mm_gain_data,
  output logic              mm_rank_start,
  input  logic              mm_rank_done
);

  localparam logic signed [63:0] WORD_MAX = 64'sd134217727;
  localparam logic signed [63:0] WORD_MIN = -64'sd134217728;

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_POSITION,
    STATE_QUATERNION_ISSUE,
    STATE_QUATERNION_MULTIPLY,
    STATE_QUATERNION_STORE,
    STATE_DIAGONAL_REQUEST,
    STATE_DIAGONAL_WAIT,
    STATE_DIAGONAL_CHECK,
    STATE_RECIPROCAL,
    STATE_WORD_REQUEST,
    STATE_WORD_WAIT,
    STATE_GAIN_MULTIPLY,
    STATE_GAIN_STORE,
    STATE_GAIN_WRITE,
    STATE_DX_MULTIPLY,
    STATE_DX_STORE,
    STATE_RANK,
    STATE_RANK_WAIT,
    STATE_NEXT,
    STATE_DONE
  } state_t;

  logic gated_clk;

  state_t                   state_q;
  logic [2:0]               step_q;
  logic [3:0]               index_q;
  logic [5:0][27:0]         z_q;
  logic [14:0][27:0]        dx_q;
  logic signed [27:0]       innovation_q;
  logic signed [28:0]       variance_q;
  logic signed [27:0]       gain_q;
  logic signed [57:0]       sum_q;
  logic                     negative_q;

  // multiplier
  logic                     multiply_start;
  logic signed [28:0]       multiply_a;
  logic signed [28:0]       multiply_b;
  logic                     multiplying_q;
  logic [3:0]               multiply_count_q;
  logic signed [28:0]       multiplicand_q;
  logic signed [30:0]       high_q;
  logic [29:0]              low_q;
  logic                     previous_q;
  logic signed [30:0]       booth_term;
  logic signed [30:0]       booth_sum;
  logic signed [57:0]       product;
  logic                     multiply_done;

  // reciprocal
  logic                     reciprocal_start;
  logic                     reciprocal_done;
  logic [4:0]               reciprocal_exponent;
  logic [27:0]              reciprocal_value;

  // datapath
  logic [3:0]               state_index;
  logic signed [27:0]       state_dx;
  logic signed [28:0]       innovation;
  logic signed [27:0]       noise;
  logic [1:0]               quaternion_n;
  logic [1:0]               quaternion_m;
  logic                     quaternion_negative;
  logic signed [31:0]       pose_component;
  logic signed [32:0]       pose_rounded;
  logic signed [27:0]       pose_word;
  logic signed [32:0]       position_difference;
  logic signed [27:0]       position_error;
  logic [5:0]               shift;
  logic signed [57:0]       shifted;
  logic signed [57:0]       rounded;
  logic signed [58:0]       dx_sum;
  logic signed [27:0]       rounded_word;
  logic signed [27:0]       dx_word;
  logic signed [27:0]       negative_gain;
  logic signed [57:0]       signed_product;

  // Clock gate, open while an update runs and for its done pulse
  clock_gate u_gate (
    .clk         (clk),
    .enable      ((state_q != STATE_IDLE) | mu_start | mu_done | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // State of step t: position x, y, z then attitude x, y, z
  always_comb begin
    case (step_q)
      3'd0: {state_index, state_dx} = {4'd6, dx_q[6]};
      3'd1: {state_index, state_dx} = {4'd7, dx_q[7]};
      3'd2: {state_index, state_dx} = {4'd8, dx_q[8]};
      3'd3: {state_index, state_dx} = {4'd0, dx_q[0]};
      3'd4: {state_index, state_dx} = {4'd1, dx_q[1]};
      default: {state_index, state_dx} = {4'd2, dx_q[2]};
    endcase
  end

  assign noise = (step_q < 3'd3) ? signed'(r_pos) : signed'(r_att);
  assign innovation = 29'(signed'(z_q[0])) - 29'(state_dx);

  // Products of 2 vec(n^-1 m): scalar part first for the hemisphere
  always_comb begin
    case (index_q)
      4'd0: {quaternion_n, quaternion_m, quaternion_negative} = {2'd0, 2'd0, 1'b0};
      4'd1: {quaternion_n, quaternion_m, quaternion_negative} = {2'd1, 2'd1, 1'b0};
      4'd2: {quaternion_n, quaternion_m, quaternion_negative} = {2'd2, 2'd2, 1'b0};
      4'd3: {quaternion_n, quaternion_m, quaternion_negative} = {2'd3, 2'd3, 1'b0};
      4'd4: {quaternion_n, quaternion_m, quaternion_negative} = {2'd0, 2'd1, 1'b0};
      4'd5: {quaternion_n, quaternion_m, quaternion_negative} = {2'd1, 2'd0, 1'b1};
      4'd6: {quaternion_n, quaternion_m, quaternion_negative} = {2'd2, 2'd3, 1'b1};
      4'd7: {quaternion_n, quaternion_m, quaternion_negative} = {2'd3, 2'd2, 1'b0};
      4'd8: {quaternion_n, quaternion_m, quaternion_negative} = {2'd0, 2'd2, 1'b0};
      4'd9: {quaternion_n, quaternion_m, quaternion_negative} = {2'd2, 2'd0, 1'b1};
      4'd10: {quaternion_n, quaternion_m, quaternion_negative} = {2'd3, 2'd1, 1'b1};
      4'd11: {quaternion_n, quaternion_m, quaternion_negative} = {2'd1, 2'd3, 1'b0};
      4'd12: {quaternion_n, quaternion_m, quaternion_negative} = {2'd0, 2'd3, 1'b0};
      4'd13: {quaternion_n, quaternion_m, quaternion_negative} = {2'd3, 2'd0, 1'b1};
      4'd14: {quaternion_n, quaternion_m, quaternion_negative} = {2'd1, 2'd2, 1'b1};
      default: {quaternion_n, quaternion_m, quaternion_negative} = {2'd2, 2'd1, 1'b0};
    endcase
  end

  // Pose quaternion component, Q1.30 to Q1.26
  assign pose_component = signed'(pm_quat[32 * quaternion_m +: 32]);
  assign pose_rounded = (33'(pose_component) + 33'sd8) >>> 4;

  always_comb begin
    if (pose_rounded > 33'(WORD_MAX)) begin
      pose_word = 28'(WORD_MAX);
    end else if (pose_rounded < 33'(WORD_MIN)) begin
      pose_word = 28'(WORD_MIN);
    end else begin
      pose_word = 28'(pose_rounded);
    end
  end

  // Position error in scaled Q4.23
  always_comb begin
    case (index_q[1:0])
      2'd0: position_difference = 33'(signed'(pm_pos[31:0])) - 33'(signed'(np_state[28 * 7 +: 28]));
      2'd1: position_difference = 33'(signed'(pm_pos[63:32])) - 33'(signed'(np_state[28 * 8 +: 28]));
      default: position_difference = 33'(signed'(pm_pos[95:64])) - 33'(signed'(np_state[28 * 9 +: 28]));
    endcase
  end

  always_comb begin
    if (position_difference > 33'(WORD_MAX >>> 11)) begin
      position_error = 28'(WORD_MAX);
    end else if (position_difference < 33'(WORD_MIN >>> 11)) begin
      position_error = 28'(WORD_MIN);
    end else begin
      position_error = 28'(position_difference <<< 11);
    end
  end

  // Operands of the next product
  always_comb begin
    multiply_start = 1'b0;
    multiply_a = 29'(signed'(mm_read_data));
    multiply_b = signed'({1'b0, reciprocal_value});
    case (state_q)
      STATE_QUATERNION_ISSUE: begin
        multiply_start = 1'b1;
        multiply_a = 29'(signed'(np_state[28 * quaternion_n +: 28]));
        multiply_b = 29'(pose_word);
      end
      STATE_WORD_WAIT: begin
        multiply_start = mm_read_valid;
      end
      STATE_GAIN_WRITE: begin
        multiply_start = 1'b1;
        multiply_a = 29'(gain_q);
        multiply_b = 29'(innovation_q);
      end
      default: begin
      end
    endcase
  end

  // Radix-4 Booth multiplier, two multiplier bits per cycle
  always_comb begin
    case ({low_q[1:0], previous_q})
      3'b001, 3'b010: booth_term = 31'(multiplicand_q);
      3'b011: booth_term = 31'(multiplicand_q) <<< 1;
      3'b100: booth_term = -(31'(multiplicand_q) <<< 1);
      3'b101, 3'b110: booth_term = -31'(multiplicand_q);
      default: booth_term = '0;
    endcase
  end

  assign booth_sum = high_q + booth_term;
  assign product = 58'(signed'({high_q, low_q}));
  assign multiply_done = multiplying_q & (multiply_count_q == 4'd0);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      multiplying_q <= 1'b0;
    end else if (multiply_start) begin
      multiplying_q <= 1'b1;
    end else if (multiply_done) begin
      multiplying_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (multiply_start) begin
      multiplicand_q <= multiply_a;
      high_q <= '0;
      low_q <= 30'(multiply_b);
      previous_q <= 1'b0;
      multiply_count_q <= 4'd15;
    end else if (multiplying_q && !multiply_done) begin
      high_q <= 31'(booth_sum >>> 2);
      low_q <= {booth_sum[1:0], low_q[29:2]};
      previous_q <= low_q[1];
      multiply_count_q <= multiply_count_q - 4'd1;
    end
  end

  // Round half up at the step's binary point, then saturate
  always_comb begin
    case (state_q)
      STATE_GAIN_STORE: shift = 6'(reciprocal_exponent) + 6'd5;
      STATE_DX_STORE: shift = 6'd22;
      default: shift = 6'd23;
    endcase
  end

  assign shifted = sum_q >>> (shift - 6'd1);
  assign rounded = (shifted + 58'sd1) >>> 1;
  assign dx_sum = 59'(rounded) + 59'(signed'(dx_q[0]));

  always_comb begin
    if (rounded > 58'(WORD_MAX)) begin
      rounded_word = 28'(WORD_MAX);
    end else if (rounded < 58'(WORD_MIN)) begin
      rounded_word = 28'(WORD_MIN);
    end else begin
      rounded_word = 28'(rounded);
    end
    if (dx_sum > 59'(WORD_MAX)) begin
      dx_word = 28'(WORD_MAX);
    end else if (dx_sum < 59'(WORD_MIN)) begin
      dx_word = 28'(WORD_MIN);
    end else begin
      dx_word = 28'(dx_sum);
    end
    if (gain_q == 28'(WORD_MIN)) begin
      negative_gain = 28'(WORD_MAX);
    end else begin
      negative_gain = -gain_q;
    end
  end

  // Product with its sign; attitude terms flip with the hemisphere
  assign signed_product = (quaternion_negative ^ (negative_q & (index_q > 4'd3))) ? -product : product;

  // Sequence
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      mu_done <= 1'b0;
      mm_read_req <= 1'b0;
      mm_gain_write <= 1'b0;
      mm_rank_start <= 1'b0;
      reciprocal_start <= 1'b0;
    end else begin
      mu_done <= 1'b0;
      mm_read_req <= 1'b0;
      mm_gain_write <= 1'b0;
      mm_rank_start <= 1'b0;
      reciprocal_start <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (mu_start) begin
            state_q <= STATE_POSITION;
          end
        end

        STATE_POSITION: begin
          if (index_q == 4'd2) begin
            state_q <= STATE_QUATERNION_ISSUE;
          end
        end

        STATE_QUATERNION_ISSUE: begin
          state_q <= STATE_QUATERNION_MULTIPLY;
        end

        STATE_QUATERNION_MULTIPLY: begin
          if (multiply_done) begin
            state_q <= (index_q[1:0] == 2'd3) ? STATE_QUATERNION_STORE : STATE_QUATERNION_ISSUE;
          end
        end

        STATE_QUATERNION_STORE: begin
          state_q <= (index_q == 4'd15) ? STATE_DIAGONAL_REQUEST : STATE_QUATERNION_ISSUE;
        end

        STATE_DIAGONAL_REQUEST: begin
          mm_read_req <= 1'b1;
          state_q <= STATE_DIAGONAL_WAIT;
        end

        STATE_DIAGONAL_WAIT: begin
          if (mm_read_valid) begin
            state_q <= STATE_DIAGONAL_CHECK;
          end
        end

        STATE_DIAGONAL_CHECK: begin
          if (variance_q > 29'sd0) begin
            reciprocal_start <= 1'b1;
            state_q <= STATE_RECIPROCAL;
          end else begin
            state_q <= STATE_NEXT;
          end
        end

        STATE_RECIPROCAL: begin
          if (reciprocal_done) begin
            state_q <= STATE_WORD_REQUEST;
          end
        end

        STATE_WORD_REQUEST: begin
          mm_read_req <= 1'b1;
          state_q <= STATE_WORD_WAIT;
        end

        STATE_WORD_WAIT: begin
          if (mm_read_valid) begin
            state_q <= STATE_GAIN_MULTIPLY;
          end
        end

        STATE_GAIN_MULTIPLY: begin
          if (multiply_done) begin
            state_q <= STATE_GAIN_STORE;
          end
        end

        STATE_GAIN_STORE: begin
          state_q <= STATE_GAIN_WRITE;
        end

        STATE_GAIN_WRITE: begin
          mm_gain_write <= 1'b1;
          state_q <= STATE_DX_MULTIPLY;
        end

        STATE_DX_MULTIPLY: begin
          if (multiply_done) begin
            state_q <= STATE_DX_STORE;
          end
        end

        STATE_DX_STORE: begin
          state_q <= (index_q == 4'd14) ? STATE_RANK : STATE_WORD_REQUEST;
        end

        STATE_RANK: begin
          mm_rank_start <= 1'b1;
          state_q <= STATE_RANK_WAIT;
        end

        STATE_RANK_WAIT: begin
          if (mm_rank_done) begin
            state_q <= STATE_NEXT;
          end
        end

        STATE_NEXT: begin
          state_q <= (step_q == 3'd5) ? STATE_DONE : STATE_DIAGONAL_REQUEST;
        end

        default: begin
          mu_done <= 1'b1;
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Datapath registers
  always_ff @(posedge gated_clk) begin
    case (state_q)
      STATE_IDLE: begin
        index_q <= '0;
        step_q <= '0;
        negative_q <= 1'b0;
        if (mu_start) begin
          dx_q <= '0;
        end
      end

      STATE_POSITION: begin
        z_q <= {position_error, z_q[5:1]};
        index_q <= (index_q == 4'd2) ? 4'd0 : index_q + 4'd1;
      end

      STATE_QUATERNION_MULTIPLY: begin
        if (multiply_done) begin
          if (index_q[1:0] == 2'd0) begin
            sum_q <= signed_product;
          end else begin
            sum_q <= sum_q + signed_product;
          end
          if (index_q[1:0] != 2'd3) begin
            index_q <= index_q + 4'd1;
          end
        end
      end

      STATE_QUATERNION_STORE: begin
        if (index_q == 4'd3) begin
          negative_q <= sum_q[57];
        end else begin
          z_q <= {rounded_word, z_q[5:1]};
        end
        index_q <= index_q + 4'd1;
      end

      STATE_DIAGONAL_REQUEST: begin
        mm_read_row <= state_index;
        mm_read_col <= state_index;
        index_q <= '0;
      end

      STATE_DIAGONAL_WAIT: begin
        if (mm_read_valid) begin
          variance_q <= 29'(signed'(mm_read_data)) + 29'(noise);
          if (innovation > 29'(WORD_MAX)) begin
            innovation_q <= 28'(WORD_MAX);
          end else if (innovation < 29'(WORD_MIN)) begin
            innovation_q <= 28'(WORD_MIN);
          end else begin
            innovation_q <= 28'(innovation);
          end
        end
      end

      STATE_WORD_REQUEST: begin
        mm_read_row <= state_index;
        mm_read_col <= index_q;
      end

      STATE_GAIN_MULTIPLY: begin
        if (multiply_done) begin
          sum_q <= product;
        end
      end

      STATE_GAIN_STORE: begin
        gain_q <= rounded_word;
      end

      STATE_GAIN_WRITE: begin
        mm_gain_index <= index_q;
        mm_gain_data <= negative_gain;
      end

      STATE_DX_MULTIPLY: begin
        if (multiply_done) begin
          sum_q <= product;
        end
      end

      STATE_DX_STORE: begin
        dx_q <= {dx_word, dx_q[14:1]};
        index_q <= index_q + 4'd1;
      end

      STATE_NEXT: begin
        z_q <= {28'd0, z_q[5:1]};
        step_q <= step_q + 3'd1;
      end

      default: begin
      end
    endcase
  end

  // Reciprocal of the innovation variance
  reciprocal u_reciprocal (
    .clk      (gated_clk),
    .rst      (rst),
    .start    (reciprocal_start),
    .value    (variance_q[27:0]),
    .done     (reciprocal_done),
    .exponent (reciprocal_exponent),
    .result   (reciprocal_value)
  );

  assign mu_dx = dx_q;

endmodule
