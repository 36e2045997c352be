// Survivor 14 miter

module survivor_14_miter
  import warp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       live_mul_req,
  input  logic                       gen_mul_req,
  input  logic [LANES*A_WIDTH-1:0]   gold_live_a,
  input  logic [LANES*B_WIDTH-1:0]   gold_live_b,
  input  logic [LANES-1:0]           gold_live_negate,
  input  logic                       gold_live_first,
  input  logic [LANES*3-1:0]         gold_live_round,
  input  logic [3*A_WIDTH-1:0]       gold_gen_a,
  input  logic [3*B_WIDTH-1:0]       gold_gen_b,
  input  logic [2:0]                 gold_gen_negate,
  input  logic                       gold_gen_first,
  input  logic [8:0]                 gold_gen_round,
  input  logic [LANES*A_WIDTH-1:0]   mutant_live_a,
  input  logic [LANES*B_WIDTH-1:0]   mutant_live_b,
  input  logic [LANES-1:0]           mutant_live_negate,
  input  logic                       mutant_live_first,
  input  logic [LANES*3-1:0]         mutant_live_round,
  input  logic [3*A_WIDTH-1:0]       mutant_gen_a,
  input  logic [3*B_WIDTH-1:0]       mutant_gen_b,
  input  logic [2:0]                 mutant_gen_negate,
  input  logic                       mutant_gen_first,
  input  logic [8:0]                 mutant_gen_round
);

  logic                       started = 1'b0;
  logic                       gold_grant;
  logic                       mutant_grant;
  logic [LANES*ACC_WIDTH-1:0] gold_acc;
  logic [LANES*ACC_WIDTH-1:0] mutant_acc;
  logic [LANES-1:0]           issue;
  logic                       first;
  logic [LANES-1:0]           issued [1:3];

  warp_mul4 gold (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .live_mul_req    (live_mul_req),
    .live_mul_a      (gold_live_a),
    .live_mul_b      (gold_live_b),
    .live_mul_negate (gold_live_negate),
    .live_mul_first  (gold_live_first),
    .live_mul_round  (gold_live_round),
    .gen_mul_req     (gen_mul_req),
    .gen_mul_a       (gold_gen_a),
    .gen_mul_b       (gold_gen_b),
    .gen_mul_negate  (gold_gen_negate),
    .gen_mul_first   (gold_gen_first),
    .gen_mul_round   (gold_gen_round),
    .gen_mul_grant   (gold_grant),
    .mul_acc         (gold_acc)
  );

  warp_mul4_mutant mutant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .live_mul_req    (live_mul_req),
    .live_mul_a      (mutant_live_a),
    .live_mul_b      (mutant_live_b),
    .live_mul_negate (mutant_live_negate),
    .live_mul_first  (mutant_live_first),
    .live_mul_round  (mutant_live_round),
    .gen_mul_req     (gen_mul_req),
    .gen_mul_a       (mutant_gen_a),
    .gen_mul_b       (mutant_gen_b),
    .gen_mul_negate  (mutant_gen_negate),
    .gen_mul_first   (mutant_gen_first),
    .gen_mul_round   (mutant_gen_round),
    .gen_mul_grant   (mutant_grant),
    .mul_acc         (mutant_acc)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Track each lane's issues for three edges
  // live_att issues on all four lanes, the generator on lanes 0 to 2, and a lane's sum
  // is read three edges after its issue.
  assign issue = live_mul_req ? {LANES{1'b1}} : {1'b0, {3{gen_mul_req}}};
  assign first = live_mul_req ? gold_live_first : gold_gen_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued[1] <= '0;
      issued[2] <= '0;
      issued[3] <= '0;
    end else begin
      issued[1] <= issue;
      issued[2] <= issued[1];
      issued[3] <= issued[2];
    end
  end

  // Hold scan_en low and start in reset
  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
  end

  // Take the readers' side of the lanes, which the readers' own proof asserts
  // Both units see the same requests and the same operands on every issued lane, and a
  // product that continues a sum is issued on its lane in the cycle after the previous one.
  always_comb begin
    if (live_mul_req) begin
      assume (gold_live_a == mutant_live_a);
      assume (gold_live_b == mutant_live_b);
      assume (gold_live_negate == mutant_live_negate);
      assume (gold_live_first == mutant_live_first);
      assume (gold_live_round == mutant_live_round);
    end else if (gen_mul_req) begin
      assume (gold_gen_a == mutant_gen_a);
      assume (gold_gen_b == mutant_gen_b);
      assume (gold_gen_negate == mutant_gen_negate);
      assume (gold_gen_first == mutant_gen_first);
      assume (gold_gen_round == mutant_gen_round);
    end
`ifndef SEEN_TO_FAIL
    for (int i = 0; i < LANES; i++) begin
      if (!rst && issue[i] && !first) begin
        assume (issued[1][i]);
      end
    end
`endif
  end

  // Compare the grant always and each lane's sum where it is read
  always_comb begin
    assert (gold_grant == mutant_grant);
    for (int i = 0; i < LANES; i++) begin
      if (issued[3][i]) begin
        assert (gold_acc[ACC_WIDTH*i +: ACC_WIDTH] == mutant_acc[ACC_WIDTH*i +: ACC_WIDTH]);
      end
    end
  end

`ifndef SEEN_TO_FAIL
  // Match each lane's stages while they hold an issued product
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always_comb begin
      if (started) begin
        assert (issued[1][i] == gold.g_lane[i].u_lane.operand_valid);
        assert (issued[2][i] == gold.g_lane[i].u_lane.part_valid);
        if (issued[1][i]) begin
          assert (gold.g_lane[i].u_lane.a_q == mutant.g_lane[i].u_lane.a_q);
          assert (gold.g_lane[i].u_lane.b_q == mutant.g_lane[i].u_lane.b_q);
          assert (gold.g_lane[i].u_lane.negate_q == mutant.g_lane[i].u_lane.negate_q);
          assert (gold.g_lane[i].u_lane.first_q == mutant.g_lane[i].u_lane.first_q);
          assert (gold.g_lane[i].u_lane.round_q == mutant.g_lane[i].u_lane.round_q);
          if (!gold.g_lane[i].u_lane.first_q) begin
            assert (issued[2][i]);
          end
        end
        if (issued[2][i]) begin
          assert (gold.g_lane[i].u_lane.low_q == mutant.g_lane[i].u_lane.low_q);
          assert (gold.g_lane[i].u_lane.high_q == mutant.g_lane[i].u_lane.high_q);
          assert (gold.g_lane[i].u_lane.part_negate_q == mutant.g_lane[i].u_lane.part_negate_q);
          assert (gold.g_lane[i].u_lane.part_first_q == mutant.g_lane[i].u_lane.part_first_q);
          assert (gold.g_lane[i].u_lane.part_round_q == mutant.g_lane[i].u_lane.part_round_q);
          if (!gold.g_lane[i].u_lane.part_first_q) begin
            assert (issued[3][i]);
          end
        end
      end
    end
  end
`endif

`include "registers.svh"

endmodule
