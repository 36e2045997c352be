// Two-stage pipelined signed multiplier

module mul_pipe #(
  parameter int A_WIDTH = 28,
  parameter int B_WIDTH = 28
) (
  input  logic                              clk,
  input  logic                              enable,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [LOW_WIDTH:0] b_low;
  logic signed [HIGH_WIDTH-1:0] b_high;
  logic signed [A_WIDTH+LOW_WIDTH:0] low_product;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_product;
  logic signed [A_WIDTH+B_WIDTH-1:0] low_wide;
  logic signed [A_WIDTH+B_WIDTH-1:0] high_wide;

  // Split b, low half unsigned
  assign b_low = signed'({1'b0, b[LOW_WIDTH-1:0]});
  assign b_high = b[B_WIDTH-1:LOW_WIDTH];

  // Form partial products
  always_ff @(posedge clk) begin
    if (enable) begin
      low_product <= a * b_low;
      high_product <= a * b_high;
    end
  end

  // Sum the partial products
  assign low_wide = low_product;
  assign high_wide = high_product;

  always_ff @(posedge clk) begin
    if (enable) begin
      product <= (high_wide <<< LOW_WIDTH) + low_wide;
    end
  end

endmodule
