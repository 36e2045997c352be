// MAC lane

module mac_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               gain_mode,
  input  logic               issue,
  input  logic               first,
  input  logic               addend_enable,
  input  logic               last,
  input  logic signed [27:0] operand,
  input  logic signed [27:0] coefficient,
  input  logic signed [27:0] addend,
  output logic signed [27:0] result
);

  localparam logic signed [38:0] ACCUMULATOR_MAX = 39'sd2147483647;
  localparam logic signed [38:0] ACCUMULATOR_MIN = -39'sd2147483648;
  localparam logic signed [32:0] RESULT_MAX = 33'sd134217727;
  localparam logic signed [32:0] RESULT_MIN = -33'sd134217728;

  logic signed [27:0] operand_q;
  logic signed [27:0] coefficient_q;
  logic               valid_0_q;
  logic               first_0_q;
  logic               addend_0_q;
  logic               last_0_q;

  logic signed [41:0] high_product;
  logic signed [42:0] low_product;
  logic signed [41:0] high_q;
  logic signed [42:0] low_q;
  logic               valid_1_q;
  logic               first_1_q;
  logic               addend_1_q;
  logic               last_1_q;

  logic signed [55:0] full_product;
  logic signed [55:0] rounding;
  logic signed [37:0] term;
  logic signed [37:0] term_q;
  logic               valid_2_q;
  logic               first_2_q;
  logic               addend_2_q;
  logic               last_2_q;

  logic signed [31:0] base;
  logic signed [38:0] sum;
  logic signed [31:0] accumulator_q;
  logic               last_3_q;

  logic signed [32:0] rounded;

  // Operand registers
  always_ff @(posedge clk) begin
    if (issue) begin
      operand_q <= operand;
      coefficient_q <= coefficient;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0_q <= 1'b0;
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      last_3_q <= 1'b0;
    end else begin
      valid_0_q <= issue;
      valid_1_q <= valid_0_q;
      valid_2_q <= valid_1_q;
      last_3_q <= valid_2_q & last_2_q;
    end
  end

  always_ff @(posedge clk) begin
    first_0_q <= first;
    addend_0_q <= addend_enable;
    last_0_q <= last;
    first_1_q <= first_0_q;
    addend_1_q <= addend_0_q;
    last_1_q <= last_0_q;
    first_2_q <= first_1_q;
    addend_2_q <= addend_1_q;
    last_2_q <= last_1_q;
  end

  // Product stage 1: two half products
  assign high_product = operand_q * signed'(coefficient_q[27:14]);
  assign low_product = operand_q * signed'({1'b0, coefficient_q[13:0]});

  always_ff @(posedge clk) begin
    if (valid_0_q) begin
      high_q <= high_product;
      low_q <= low_product;
    end
  end

  // Product stage 2: sum, round half up, drop to the accumulator LSB
  // A gain (Q5.22) drops 18 bits and an F entry (Q2.25) 21, so both land on Q5.27.
  assign rounding = gain_mode ? 56'sd131072 : 56'sd1048576;
  assign full_product = (56'(high_q) <<< 14) + 56'(low_q) + rounding;
  assign term = gain_mode ? 38'(full_product >>> 18) : 38'(full_product >>> 21);

  always_ff @(posedge clk) begin
    if (valid_1_q) begin
      term_q <= term;
    end
  end

  // Saturating accumulate
  always_comb begin
    if (!first_2_q) begin
      base = accumulator_q;
    end else if (addend_2_q) begin
      base = 32'(addend) <<< 4;
    end else begin
      base = '0;
    end
  end

  assign sum = 39'(base) + 39'(term_q);

  always_ff @(posedge clk) begin
    if (valid_2_q) begin
      if (sum > ACCUMULATOR_MAX) begin
        accumulator_q <= 32'(ACCUMULATOR_MAX);
      end else if (sum < ACCUMULATOR_MIN) begin
        accumulator_q <= 32'(ACCUMULATOR_MIN);
      end else begin
        accumulator_q <= 32'(sum);
      end
    end
  end

  // Result word
  assign rounded = (33'(accumulator_q) + 33'sd8) >>> 4;

  always_ff @(posedge clk) begin
    if (last_3_q) begin
      if (rounded > RESULT_MAX) begin
        result <= 28'(RESULT_MAX);
      end else if (rounded < RESULT_MIN) begin
        result <= 28'(RESULT_MIN);
      end else begin
        result <= 28'(rounded);
      end
    end
  end

endmodule
