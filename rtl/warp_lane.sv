// Warp multiplier lane

module warp_lane
  import warp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 issue,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  input  logic                 negate,
  input  logic                 first,
  input  logic [2:0]           round,
  output logic                 busy,
  output logic [ACC_WIDTH-1:0] acc
);

  localparam int HALF = B_WIDTH / 2;
  localparam int PART = A_WIDTH + HALF;

  logic                 operand_valid;
  logic [A_WIDTH-1:0]   a_q;
  logic [B_WIDTH-1:0]   b_q;
  logic                 negate_q;
  logic                 first_q;
  logic [2:0]           round_q;
  logic                 part_valid;
  logic [PART-1:0]      low_q;
  logic [PART-1:0]      high_q;
  logic                 part_negate_q;
  logic                 part_first_q;
  logic [2:0]           part_round_q;
  logic signed [A_WIDTH-1:0] a_signed;
  logic signed [HALF:0]       b_low;
  logic signed [HALF-1:0]     b_high;
  logic signed [PART-1:0]     low_product;
  logic signed [PART-1:0]     high_product;
  logic [ACC_WIDTH-1:0] bias;
  logic [ACC_WIDTH-1:0] base;
  logic [ACC_WIDTH-1:0] high_term;
  logic [ACC_WIDTH-1:0] low_term;
  logic [ACC_WIDTH-1:0] carry;

  // Register the operands
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    negate_q <= negate;
    first_q <= first;
    round_q <= round;
  end

  // Multiply by both halves of b
  // The low half is unsigned and the high half signed, so each product fits PART bits.
  assign a_signed = a_q;
  assign b_low = {1'b0, b_q[HALF-1:0]};
  assign b_high = b_q[B_WIDTH-1:HALF];
  assign low_product = a_signed * b_low;
  assign high_product = a_signed * b_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    low_q <= low_product;
    high_q <= high_product;
    part_negate_q <= negate_q;
    part_first_q <= first_q;
    part_round_q <= round_q;
  end

  assign busy = operand_valid || part_valid;

  // Decode the rounding constant
  always_comb begin
    bias = '0;
    case (part_round_q)
      ROUND_RATE: bias[4] = 1'b1;
      ROUND_HALF_TIME: bias[16] = 1'b1;
      ROUND_ENTRY: bias[19] = 1'b1;
      ROUND_INTEGRATION: bias[23] = 1'b1;
      ROUND_QUAT: bias[25] = 1'b1;
      ROUND_EXTRAPOLATION: bias[28] = 1'b1;
      ROUND_DIAGONAL: begin
        bias[52] = 1'b1;
        bias[25] = 1'b1;
      end
      default: bias = '0;
    endcase
  end

  // Accumulate the signed product
  // A negated product is added as both inverted halves plus two. The accumulator loads in
  // every cycle, because each user reads it exactly three cycles after its last issue.
  assign base = part_first_q ? bias : acc;
  assign high_term = {{(ACC_WIDTH-PART-HALF){high_q[PART-1]}}, high_q, {HALF{1'b0}}} ^ {ACC_WIDTH{part_negate_q}};
  assign low_term = {{(ACC_WIDTH-PART){low_q[PART-1]}}, low_q} ^ {ACC_WIDTH{part_negate_q}};
  assign carry = {{(ACC_WIDTH-2){1'b0}}, part_negate_q, 1'b0};

  always_ff @(posedge clk) begin
    acc <= base + high_term + low_term + carry;
  end

endmodule
