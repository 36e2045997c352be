// Survivor 14 readers' miter

module survivor_14_readers_miter
  import warp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       smp_valid,
  input  logic [127:0]               smp_data,
  input  logic [31:0]                smp_core_time,
  input  logic [15:0]                smp_seq,
  input  logic [53:0]                gyro_scale,
  input  logic [15:0]                half_dt,
  input  logic                       reload_valid,
  input  logic [111:0]               reload_q,
  input  logic [83:0]                reload_bg,
  input  logic [15:0]                reload_seq,
  input  logic                       slice_strobe,
  input  logic [6:0]                 slice_index,
  input  logic [31:0]                core_time,
  input  logic [31:0]                photon_offset,
  input  logic [215:0]               warp_a_left,
  input  logic [215:0]               warp_b_left,
  input  logic [215:0]               warp_a_right,
  input  logic [215:0]               warp_b_right,
  input  logic [LANES*ACC_WIDTH-1:0] gold_acc,
  input  logic [LANES*ACC_WIDTH-1:0] mutant_acc
);

  // steps of live_att that issue, and its states that the proof names
  localparam logic [4:0] STEP_DELTA = 5'd7;
  localparam logic [4:0] STEP_LAST = 5'd20;

  logic started = 1'b0;

  // Outputs of both copies
  // The gold copy drives the original multiplier unit and the mutant copy the mutated one.
  logic                       gold_live_done, mutant_live_done;
  logic                       gold_reload_ack, mutant_reload_ack;
  logic [15:0]                gold_reload_count, mutant_reload_count;
  logic [111:0]               gold_live_q, mutant_live_q;
  logic [83:0]                gold_live_w, mutant_live_w;
  logic [31:0]                gold_live_core_time, mutant_live_core_time;
  logic [431:0]               gold_warp_homography, mutant_warp_homography;
  logic [6:0]                 gold_warp_slice, mutant_warp_slice;
  logic                       gold_warp_commit_take, mutant_warp_commit_take;
  logic [15:0]                gold_strobes_ignored, mutant_strobes_ignored;
  logic [15:0]                gold_slices_generated, mutant_slices_generated;
  logic                       gold_live_rate_ready, mutant_live_rate_ready;
  logic                       gold_gen_claim, mutant_gen_claim;
  logic                       gold_extrap_req, mutant_extrap_req;
  logic [83:0]                gold_extrap_h, mutant_extrap_h;
  logic                       gold_extrap_done, mutant_extrap_done;
  logic [111:0]               gold_extrap_q, mutant_extrap_q;
  logic                       gold_live_mul_req, mutant_live_mul_req;
  logic [LANES*A_WIDTH-1:0]   gold_live_mul_a, mutant_live_mul_a;
  logic [LANES*B_WIDTH-1:0]   gold_live_mul_b, mutant_live_mul_b;
  logic [LANES-1:0]           gold_live_mul_negate, mutant_live_mul_negate;
  logic                       gold_live_mul_first, mutant_live_mul_first;
  logic [LANES*3-1:0]         gold_live_mul_round, mutant_live_mul_round;
  logic                       gold_gen_mul_req, mutant_gen_mul_req;
  logic [3*A_WIDTH-1:0]       gold_gen_mul_a, mutant_gen_mul_a;
  logic [3*B_WIDTH-1:0]       gold_gen_mul_b, mutant_gen_mul_b;
  logic [2:0]                 gold_gen_mul_negate, mutant_gen_mul_negate;
  logic                       gold_gen_mul_first, mutant_gen_mul_first;
  logic [8:0]                 gold_gen_mul_round, mutant_gen_mul_round;
  logic                       gold_gen_mul_grant, mutant_gen_mul_grant;

  logic [LANES-1:0]           issue;
  logic                       first;
  logic [LANES-1:0]           issued [1:3];

  survivor_14_readers gold (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_core_time    (smp_core_time),
    .smp_seq          (smp_seq),
    .gyro_scale       (gyro_scale),
    .half_dt          (half_dt),
    .reload_valid     (reload_valid),
    .reload_q         (reload_q),
    .reload_bg        (reload_bg),
    .reload_seq       (reload_seq),
    .slice_strobe     (slice_strobe),
    .slice_index      (slice_index),
    .core_time        (core_time),
    .photon_offset    (photon_offset),
    .warp_a_left      (warp_a_left),
    .warp_b_left      (warp_b_left),
    .warp_a_right     (warp_a_right),
    .warp_b_right     (warp_b_right),
    .live_done        (gold_live_done),
    .reload_ack       (gold_reload_ack),
    .reload_count     (gold_reload_count),
    .live_q           (gold_live_q),
    .live_w           (gold_live_w),
    .live_core_time   (gold_live_core_time),
    .warp_homography  (gold_warp_homography),
    .warp_slice       (gold_warp_slice),
    .warp_commit_take (gold_warp_commit_take),
    .strobes_ignored  (gold_strobes_ignored),
    .slices_generated (gold_slices_generated),
    .live_rate_ready  (gold_live_rate_ready),
    .gen_claim        (gold_gen_claim),
    .extrap_req       (gold_extrap_req),
    .extrap_h         (gold_extrap_h),
    .extrap_done      (gold_extrap_done),
    .extrap_q         (gold_extrap_q),
    .live_mul_req     (gold_live_mul_req),
    .live_mul_a       (gold_live_mul_a),
    .live_mul_b       (gold_live_mul_b),
    .live_mul_negate  (gold_live_mul_negate),
    .live_mul_first   (gold_live_mul_first),
    .live_mul_round   (gold_live_mul_round),
    .gen_mul_req      (gold_gen_mul_req),
    .gen_mul_a        (gold_gen_mul_a),
    .gen_mul_b        (gold_gen_mul_b),
    .gen_mul_negate   (gold_gen_mul_negate),
    .gen_mul_first    (gold_gen_mul_first),
    .gen_mul_round    (gold_gen_mul_round),
    .gen_mul_grant    (gold_gen_mul_grant),
    .mul_acc          (gold_acc)
  );

  survivor_14_readers mutant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .smp_core_time    (smp_core_time),
    .smp_seq          (smp_seq),
    .gyro_scale       (gyro_scale),
    .half_dt          (half_dt),
    .reload_valid     (reload_valid),
    .reload_q         (reload_q),
    .reload_bg        (reload_bg),
    .reload_seq       (reload_seq),
    .slice_strobe     (slice_strobe),
    .slice_index      (slice_index),
    .core_time        (core_time),
    .photon_offset    (photon_offset),
    .warp_a_left      (warp_a_left),
    .warp_b_left      (warp_b_left),
    .warp_a_right     (warp_a_right),
    .warp_b_right     (warp_b_right),
    .live_done        (mutant_live_done),
    .reload_ack       (mutant_reload_ack),
    .reload_count     (mutant_reload_count),
    .live_q           (mutant_live_q),
    .live_w           (mutant_live_w),
    .live_core_time   (mutant_live_core_time),
    .warp_homography  (mutant_warp_homography),
    .warp_slice       (mutant_warp_slice),
    .warp_commit_take (mutant_warp_commit_take),
    .strobes_ignored  (mutant_strobes_ignored),
    .slices_generated (mutant_slices_generated),
    .live_rate_ready  (mutant_live_rate_ready),
    .gen_claim        (mutant_gen_claim),
    .extrap_req       (mutant_extrap_req),
    .extrap_h         (mutant_extrap_h),
    .extrap_done      (mutant_extrap_done),
    .extrap_q         (mutant_extrap_q),
    .live_mul_req     (mutant_live_mul_req),
    .live_mul_a       (mutant_live_mul_a),
    .live_mul_b       (mutant_live_mul_b),
    .live_mul_negate  (mutant_live_mul_negate),
    .live_mul_first   (mutant_live_mul_first),
    .live_mul_round   (mutant_live_mul_round),
    .gen_mul_req      (mutant_gen_mul_req),
    .gen_mul_a        (mutant_gen_mul_a),
    .gen_mul_b        (mutant_gen_mul_b),
    .gen_mul_negate   (mutant_gen_mul_negate),
    .gen_mul_first    (mutant_gen_mul_first),
    .gen_mul_round    (mutant_gen_mul_round),
    .gen_mul_grant    (mutant_gen_mul_grant),
    .mul_acc          (mutant_acc)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Track each lane's issues for three edges, as the warp_mul4 miter does
  assign issue = gold_live_mul_req ? {LANES{1'b1}} : {1'b0, {3{gold_gen_mul_req}}};
  assign first = gold_live_mul_req ? gold_live_mul_first : gold_gen_mul_first;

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

  // Take the warp_mul4 miter's result
  // A lane's sums of the two units agree in the cycle three edges after an issue on that
  // lane, and are free in every other cycle. Both units power up in one state, so their
  // sums also agree before the first edge.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (!started || issued[3][i]) begin
        assume (gold_acc[ACC_WIDTH*i +: ACC_WIDTH] == mutant_acc[ACC_WIDTH*i +: ACC_WIDTH]);
      end
    end
  end

  // Assert what the warp_mul4 miter assumes
  // Both copies make the same requests and give the same operands on every issued lane,
  // and a product that continues a sum follows an issue on its lane in the previous cycle.
  always_comb begin
    assert (gold_live_mul_req == mutant_live_mul_req);
    assert (gold_gen_mul_req == mutant_gen_mul_req);
    if (gold_live_mul_req) begin
      assert (gold_live_mul_a == mutant_live_mul_a);
      assert (gold_live_mul_b == mutant_live_mul_b);
      assert (gold_live_mul_negate == mutant_live_mul_negate);
      assert (gold_live_mul_first == mutant_live_mul_first);
      assert (gold_live_mul_round == mutant_live_mul_round);
    end else if (gold_gen_mul_req) begin
      assert (gold_gen_mul_a == mutant_gen_mul_a);
      assert (gold_gen_mul_b == mutant_gen_mul_b);
      assert (gold_gen_mul_negate == mutant_gen_mul_negate);
      assert (gold_gen_mul_first == mutant_gen_mul_first);
      assert (gold_gen_mul_round == mutant_gen_mul_round);
    end
    for (int i = 0; i < LANES; i++) begin
      if (!rst && issue[i] && !first) begin
        assert (issued[1][i]);
      end
    end
  end

  // Compare every output that the rest of the core reads
  always_comb begin
    assert (gold_live_done == mutant_live_done);
    assert (gold_reload_ack == mutant_reload_ack);
    assert (gold_reload_count == mutant_reload_count);
    assert (gold_live_q == mutant_live_q);
    assert (gold_live_w == mutant_live_w);
    assert (gold_live_core_time == mutant_live_core_time);
    assert (gold_warp_homography == mutant_warp_homography);
    assert (gold_warp_slice == mutant_warp_slice);
    assert (gold_warp_commit_take == mutant_warp_commit_take);
    assert (gold_strobes_ignored == mutant_strobes_ignored);
    assert (gold_slices_generated == mutant_slices_generated);
    assert (gold_gen_mul_grant == mutant_gen_mul_grant);
  end

  // Keep live_att off the lanes while the generator steps without its grant
  always_comb begin
    if (started && gold.u_warp_gen.state_q inside {GEN_ROTATE, GEN_HOMOG}) begin
      assert (!gold_live_mul_req);
    end
  end

`ifndef SEEN_TO_FAIL
  // Tie each step of live_att to the issues before it
  // An integration issues at steps 0, 3, 7 to 9, 13 and 17, an extrapolation from step 7 on,
  // and every read of a sum comes three steps after an issue.
  function automatic logic live_issue_step(input logic [4:0] step, input logic extrapolation);
    case (step)
      5'd0, 5'd3: return !extrapolation;
      5'd7, 5'd8, 5'd9, 5'd13, 5'd17: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  always_comb begin
    if (started && gold.u_live_att.busy_q) begin
      assert (gold.u_live_att.step_q >= 5'd1 && gold.u_live_att.step_q <= STEP_LAST);
      if (gold.u_live_att.extrap_mode_q) begin
        assert (gold.u_live_att.step_q > STEP_DELTA);
      end
      for (int j = 1; j <= 3; j++) begin
        if (gold.u_live_att.step_q >= 5'(j) && live_issue_step(gold.u_live_att.step_q - 5'(j), gold.u_live_att.extrap_mode_q)) begin
          assert (issued[j] == {LANES{1'b1}});
        end
      end
    end
  end

  // Tie the generator's tags to the issues before them
  always_comb begin
    if (started) begin
      assert (gold.u_warp_gen.state_q <= GEN_DONE);
      assert (gold.u_warp_gen.term_q != 2'd3);
      for (int j = 0; j < 3; j++) begin
        if (gold.u_warp_gen.state_q inside {GEN_IDLE, GEN_DONE}) begin
          assert (!gold.u_warp_gen.tag_q[j].valid);
        end
        if (gold.u_warp_gen.tag_q[j].valid) begin
          assert (issued[j+1][2:0] == 3'b111);
        end
      end
      if ((gold.u_warp_gen.state_q == GEN_ROTATE && gold.u_warp_gen.term_q[0]) ||
          (gold.u_warp_gen.state_q == GEN_HOMOG && gold.u_warp_gen.term_q != 2'd0)) begin
        assert (issued[1][2:0] == 3'b111);
      end
      if (gold.u_warp_gen.state_q inside {GEN_ROTATE, GEN_GAP, GEN_HOMOG, GEN_DRAIN}) begin
        assert (!gold.u_live_att.busy_q);
      end
    end
  end

`endif

`include "registers.svh"

endmodule
