// Shared warp multipliers

module warp_mul4
  import warp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // live attitude, four lanes
  input  logic                       live_mul_req,
  input  logic [LANES*A_WIDTH-1:0]   live_mul_a,
  input  logic [LANES*B_WIDTH-1:0]   live_mul_b,
  input  logic [LANES-1:0]           live_mul_negate,
  input  logic                       live_mul_first,
  input  logic [LANES*3-1:0]         live_mul_round,

  // generator, lanes 0 to 2
  input  logic                       gen_mul_req,
  input  logic [3*A_WIDTH-1:0]       gen_mul_a,
  input  logic [3*B_WIDTH-1:0]       gen_mul_b,
  input  logic [2:0]                 gen_mul_negate,
  input  logic                       gen_mul_first,
  input  logic [8:0]                 gen_mul_round,
  output logic                       gen_mul_grant,

  output logic [LANES*ACC_WIDTH-1:0] mul_acc
);

  logic                     lane_clk;
  logic                     gate_enable;
  logic [LANES-1:0]         lane_busy;
  logic [LANES-1:0]         issue;
  logic [LANES*A_WIDTH-1:0] a;
  logic [LANES*B_WIDTH-1:0] b;
  logic [LANES-1:0]         negate;
  logic                     first;
  logic [LANES*3-1:0]       round;

  // Give live_att priority
  // live_att never waits, and the generator repeats a refused request in the next cycle.
  assign gen_mul_grant = gen_mul_req && !live_mul_req;

  always_comb begin
    if (live_mul_req) begin
      issue = {LANES{1'b1}};
      a = live_mul_a;
      b = live_mul_b;
      negate = live_mul_negate;
      first = live_mul_first;
      round = live_mul_round;
    end else begin
      issue = {1'b0, {3{gen_mul_req}}};
      a = {{A_WIDTH{1'b0}}, gen_mul_a};
      b = {{B_WIDTH{1'b0}}, gen_mul_b};
      negate = {1'b0, gen_mul_negate};
      first = gen_mul_first;
      round = {3'd0, gen_mul_round};
    end
  end

  // Gate the lanes while idle
  assign gate_enable = rst || live_mul_req || gen_mul_req || (|lane_busy);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    warp_lane u_lane (
      .clk    (lane_clk),
      .rst    (rst),
      .issue  (issue[i]),
      .a      (a[A_WIDTH*i +: A_WIDTH]),
      .b      (b[B_WIDTH*i +: B_WIDTH]),
      .negate (negate[i]),
      .first  (first),
      .round  (round[3*i +: 3]),
      .busy   (lane_busy[i]),
      .acc    (mul_acc[ACC_WIDTH*i +: ACC_WIDTH])
    );
  end

endmodule
