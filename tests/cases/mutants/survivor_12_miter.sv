// Survivor 12 miter

module survivor_12_miter
  import warp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       live_mul_req,
  input  logic [LANES*A_WIDTH-1:0]   live_mul_a,
  input  logic [LANES*B_WIDTH-1:0]   live_mul_b,
  input  logic [LANES-1:0]           live_mul_negate,
  input  logic                       live_mul_first,
  input  logic [LANES*3-1:0]         live_mul_round,
  input  logic                       gen_mul_req,
  input  logic [3*A_WIDTH-1:0]       gen_mul_a,
  input  logic [3*B_WIDTH-1:0]       gen_mul_b,
  input  logic [2:0]                 gen_mul_negate,
  input  logic                       gen_mul_first,
  input  logic [8:0]                 gen_mul_round
);

  logic                       started = 1'b0;
  logic                       past_rst = 1'b0;
  logic [2:0]                 reset_edges = 3'd0;
  logic                       gold_grant;
  logic                       mutant_grant;
  logic [LANES*ACC_WIDTH-1:0] gold_acc;
  logic [LANES*ACC_WIDTH-1:0] mutant_acc;

  warp_mul4 gold (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .live_mul_req    (live_mul_req),
    .live_mul_a      (live_mul_a),
    .live_mul_b      (live_mul_b),
    .live_mul_negate (live_mul_negate),
    .live_mul_first  (live_mul_first),
    .live_mul_round  (live_mul_round),
    .gen_mul_req     (gen_mul_req),
    .gen_mul_a       (gen_mul_a),
    .gen_mul_b       (gen_mul_b),
    .gen_mul_negate  (gen_mul_negate),
    .gen_mul_first   (gen_mul_first),
    .gen_mul_round   (gen_mul_round),
    .gen_mul_grant   (gold_grant),
    .mul_acc         (gold_acc)
  );

  warp_mul4_mutant mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .live_mul_req    (live_mul_req),
    .live_mul_a      (live_mul_a),
    .live_mul_b      (live_mul_b),
    .live_mul_negate (live_mul_negate),
    .live_mul_first  (live_mul_first),
    .live_mul_round  (live_mul_round),
    .gen_mul_req     (gen_mul_req),
    .gen_mul_a       (gen_mul_a),
    .gen_mul_b       (gen_mul_b),
    .gen_mul_negate  (gen_mul_negate),
    .gen_mul_first   (gen_mul_first),
    .gen_mul_round   (gen_mul_round),
    .gen_mul_grant   (mutant_grant),
    .mul_acc         (mutant_acc)
  );

  // Count the cycles of reset, up to four
  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_rst <= rst;
    if (!rst) begin
      reset_edges <= 3'd0;
    end else if (reset_edges != 3'd4) begin
      reset_edges <= reset_edges + 3'd1;
    end
  end

  // Hold scan_en low, the functional mode's value
  always_comb begin
    assume (!scan_en);
  end

  // Hold the reset for at least four edges
  // The Resets section of the interface gives four core_clk edges as the least. The
  // seen-to-fail run drops this assumption and the register invariants.
`ifndef SEEN_TO_FAIL
  always_comb begin
    if (started && !rst && past_rst) begin
      assume (reset_edges == 3'd4);
    end
  end
`endif

  // Compare the outputs in every step
  always_comb begin
    assert (gold_grant == mutant_grant);
    assert (gold_acc == mutant_acc);
  end

  // Match every register; lane 3's part_valid may differ only after the first reset edge
  always_comb begin
    if (!started) begin
      assume (gold.g_lane[3].u_lane.part_valid == mutant.g_lane[3].u_lane.part_valid);
    end
  end

`ifndef SEEN_TO_FAIL
  always_comb begin
    if (reset_edges != 3'd1) begin
      assert (gold.g_lane[3].u_lane.part_valid == mutant.g_lane[3].u_lane.part_valid);
    end
    assert (reset_edges == 3'd0 || reset_edges == 3'd4 || rst);
  end
`endif

`include "registers.svh"

endmodule
