// Reciprocal by seed table and Newton-Raphson steps

module reciprocal (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [27:0] value,
  output logic        done,
  output logic [4:0]  exponent,
  output logic [27:0] result
);

  localparam int NEWTON_STEPS = 2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_NORMALIZE,
    STATE_SEED,
    STATE_ERROR,
    STATE_CORRECT,
    STATE_DONE
  } state_t;

  // Seed: 1/m at the middle of each of 64 intervals of [1,2), 10 bits
  function automatic logic [63:0][9:0] seed_table();
    logic [63:0][9:0] table_entries;
    for (int index = 0; index < 64; index++) begin
      int divisor;
      divisor = 129 + 2 * index;
      table_entries[index] = 10'((262144 + divisor) / (2 * divisor));
    end
    return table_entries;
  endfunction

  localparam logic [63:0][9:0] SEED = seed_table();

  state_t      state_q;
  logic [27:0] mantissa_q;
  logic [4:0]  exponent_q;
  logic [27:0] estimate_q;
  logic        step_q;
  logic        multiplying_q;
  logic [4:0]  count_q;
  logic [27:0] multiplicand_q;
  logic [27:0] high_q;
  logic [27:0] low_q;
  logic [28:0] partial;
  logic [55:0] product;
  logic [29:0] rounded;
  logic [27:0] error;
  logic        multiply_done;

  // Shift-and-add multiplier, one multiplier bit per cycle
  assign partial = {1'b0, high_q} + (low_q[0] ? {1'b0, multiplicand_q} : 29'd0);
  assign product = {high_q, low_q};
  assign rounded = 30'((product + 56'd67108864) >> 27);
  assign error = 28'(30'd268435456 - rounded);
  assign multiply_done = multiplying_q & (count_q == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      multiplying_q <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (start) begin
            state_q <= STATE_NORMALIZE;
          end
        end

        STATE_NORMALIZE: begin
          if (mantissa_q[27]) begin
            state_q <= STATE_SEED;
          end
        end

        STATE_SEED: begin
          multiplying_q <= 1'b1;
          state_q <= STATE_ERROR;
        end

        STATE_ERROR: begin
          if (multiply_done) begin
            state_q <= STATE_CORRECT;
          end
        end

        STATE_CORRECT: begin
          if (multiply_done) begin
            if (step_q == 1'(NEWTON_STEPS - 1)) begin
              multiplying_q <= 1'b0;
              state_q <= STATE_DONE;
            end else begin
              state_q <= STATE_ERROR;
            end
          end
        end

        default: begin
          done <= 1'b1;
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Normalize, seed, then m r and r (2 - m r) in turn
  always_ff @(posedge clk) begin
    case (state_q)
      STATE_IDLE: begin
        if (start) begin
          mantissa_q <= value;
          exponent_q <= 5'd27;
          step_q <= 1'b0;
        end
      end

      // A zero value would never normalize; the caller starts only on a positive one.
      STATE_NORMALIZE: begin
        if (!mantissa_q[27]) begin
          mantissa_q <= mantissa_q << 1;
          exponent_q <= exponent_q - 5'd1;
        end
      end

      STATE_SEED: begin
        estimate_q <= 28'(SEED[mantissa_q[26:21]]) << 17;
        multiplicand_q <= mantissa_q;
        low_q <= 28'(SEED[mantissa_q[26:21]]) << 17;
        high_q <= '0;
        count_q <= 5'd28;
      end

      STATE_ERROR: begin
        if (multiply_done) begin
          multiplicand_q <= estimate_q;
          low_q <= error;
          high_q <= '0;
          count_q <= 5'd28;
        end else begin
          high_q <= partial[28:1];
          low_q <= {partial[0], low_q[27:1]};
          count_q <= count_q - 5'd1;
        end
      end

      STATE_CORRECT: begin
        if (multiply_done) begin
          estimate_q <= rounded[27:0];
          multiplicand_q <= mantissa_q;
          low_q <= rounded[27:0];
          high_q <= '0;
          count_q <= 5'd28;
          step_q <= 1'b1;
        end else begin
          high_q <= partial[28:1];
          low_q <= {partial[0], low_q[27:1]};
          count_q <= count_q - 5'd1;
        end
      end

      default: begin
      end
    endcase
  end

  assign exponent = exponent_q;
  assign result = estimate_q;

endmodule
