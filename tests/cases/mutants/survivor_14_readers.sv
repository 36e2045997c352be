// Readers of the warp multipliers

module survivor_14_readers
  import warp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // inputs from the rest of the core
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

  // outputs to the rest of the core
  output logic                       live_done,
  output logic                       reload_ack,
  output logic [15:0]                reload_count,
  output logic [111:0]               live_q,
  output logic [83:0]                live_w,
  output logic [31:0]                live_core_time,
  output logic [431:0]               warp_homography,
  output logic [6:0]                 warp_slice,
  output logic                       warp_commit_take,
  output logic [15:0]                strobes_ignored,
  output logic [15:0]                slices_generated,

  // signals between the readers
  output logic                       live_rate_ready,
  output logic                       gen_claim,
  output logic                       extrap_req,
  output logic [83:0]                extrap_h,
  output logic                       extrap_done,
  output logic [111:0]               extrap_q,

  // multiplier side
  output logic                       live_mul_req,
  output logic [LANES*A_WIDTH-1:0]   live_mul_a,
  output logic [LANES*B_WIDTH-1:0]   live_mul_b,
  output logic [LANES-1:0]           live_mul_negate,
  output logic                       live_mul_first,
  output logic [LANES*3-1:0]         live_mul_round,
  output logic                       gen_mul_req,
  output logic [3*A_WIDTH-1:0]       gen_mul_a,
  output logic [3*B_WIDTH-1:0]       gen_mul_b,
  output logic [2:0]                 gen_mul_negate,
  output logic                       gen_mul_first,
  output logic [8:0]                 gen_mul_round,
  output logic                       gen_mul_grant,
  input  logic [LANES*ACC_WIDTH-1:0] mul_acc
);

  live_att u_live_att (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_core_time   (smp_core_time),
    .smp_seq         (smp_seq),
    .live_done       (live_done),
    .gyro_scale      (gyro_scale),
    .half_dt         (half_dt),
    .reload_valid    (reload_valid),
    .reload_q        (reload_q),
    .reload_bg       (reload_bg),
    .reload_seq      (reload_seq),
    .reload_ack      (reload_ack),
    .reload_count    (reload_count),
    .live_q          (live_q),
    .live_w          (live_w),
    .live_core_time  (live_core_time),
    .live_rate_ready (live_rate_ready),
    .gen_claim       (gen_claim),
    .extrap_req      (extrap_req),
    .extrap_h        (extrap_h),
    .extrap_done     (extrap_done),
    .extrap_q        (extrap_q),
    .live_mul_req    (live_mul_req),
    .live_mul_a      (live_mul_a),
    .live_mul_b      (live_mul_b),
    .live_mul_negate (live_mul_negate),
    .live_mul_first  (live_mul_first),
    .live_mul_round  (live_mul_round),
    .mul_acc         (mul_acc)
  );

  // Take the grant from the multiplier unit as the core wires it
  // Its sums are left unconnected, so the lanes drop out of the proof model and mul_acc
  // stays a free input of each copy.
  warp_mul4 u_warp_mul4 (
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
    .gen_mul_grant   (gen_mul_grant),
    .mul_acc         ()
  );

  warp_gen u_warp_gen (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slice_strobe     (slice_strobe),
    .slice_index      (slice_index),
    .warp_homography  (warp_homography),
    .warp_slice       (warp_slice),
    .core_time        (core_time),
    .photon_offset    (photon_offset),
    .warp_a_left      (warp_a_left),
    .warp_b_left      (warp_b_left),
    .warp_a_right     (warp_a_right),
    .warp_b_right     (warp_b_right),
    .warp_commit_take (warp_commit_take),
    .strobes_ignored  (strobes_ignored),
    .slices_generated (slices_generated),
    .live_w           (live_w),
    .live_core_time   (live_core_time),
    .live_rate_ready  (live_rate_ready),
    .gen_claim        (gen_claim),
    .extrap_req       (extrap_req),
    .extrap_h         (extrap_h),
    .extrap_done      (extrap_done),
    .extrap_q         (extrap_q),
    .gen_mul_req      (gen_mul_req),
    .gen_mul_a        (gen_mul_a),
    .gen_mul_b        (gen_mul_b),
    .gen_mul_negate   (gen_mul_negate),
    .gen_mul_first    (gen_mul_first),
    .gen_mul_round    (gen_mul_round),
    .gen_mul_grant    (gen_mul_grant),
    .mul_acc          (mul_acc)
  );

endmodule
