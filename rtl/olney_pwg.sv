// Olney-PWG top level

module olney_pwg
  import olney_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // inertial samples
  input  logic         imu_valid,
  output logic         imu_ready,
  input  logic [127:0] imu_data,

  // pose measurements
  input  logic         pose_valid,
  output logic         pose_ready,
  input  logic [255:0] pose_data,

  // display timing
  input  logic         slice_strobe,
  input  logic [6:0]   slice_index,

  // warp engine
  output logic [431:0] warp_homography,
  output logic [6:0]   warp_slice,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_rst;
  logic core_rst_early;
  logic cfg_rst;
  logic cfg_rst_early;
  logic cfg_rst_core;
  logic cfg_rst_core_early;

  // sample path
  logic         ring_we;
  logic [9:0]   ring_waddr;
  logic [127:0] ring_wdata;
  logic         smp_valid;
  logic [127:0] smp_data;
  logic [15:0]  smp_seq;
  logic [31:0]  smp_core_time;
  logic         live_done;
  logic [15:0]  newest_seq;
  logic [15:0]  oldest_seq;
  logic         have_sample;
  logic [15:0]  oldest_needed_seq;
  logic         sample_offered;
  logic [31:0]  core_time;

  // ring read ports
  logic         fr_req;
  logic [9:0]   fr_addr;
  logic         fr_gnt;
  logic         fr_rvalid;
  logic [127:0] fr_rdata;
  logic         pr_req;
  logic [9:0]   pr_addr;
  logic         pr_gnt;
  logic         pr_rvalid;
  logic [127:0] pr_rdata;

  // head measurement
  logic         pm_pending;
  logic         pm_search;
  logic         pm_take;
  logic         pm_valid;
  logic         pm_found;
  logic [15:0]  pm_target_seq;
  logic [31:0]  pm_target_stamp;
  logic [95:0]  pm_pos;
  logic [127:0] pm_quat;
  logic [31:0]  pm_stamp;

  // nominal state
  logic         np_start;
  logic [2:0]   np_op;
  logic [127:0] np_sample;
  logic         np_busy;
  logic         np_done;
  logic [447:0] np_state;
  logic [447:0] np_load_state;
  logic [923:0] np_f;

  // covariance
  logic         mc_start;
  logic [3:0]   mc_op;
  logic         mc_busy;
  logic         mc_done;
  logic         st_valid;
  logic [27:0]  st_data;
  logic         st_ready;
  logic         st_in_valid;
  logic [27:0]  st_in_data;
  logic         st_in_ready;

  // measurement update
  logic         mu_start;
  logic         mu_done;
  logic [419:0] mu_dx;
  logic         mm_read_req;
  logic [3:0]   mm_read_row;
  logic [3:0]   mm_read_col;
  logic         mm_read_valid;
  logic [27:0]  mm_read_data;
  logic         mm_gain_write;
  logic [3:0]   mm_gain_index;
  logic [27:0]  mm_gain_data;
  logic         mm_rank_start;
  logic         mm_rank_done;

  // snapshots
  logic         ss_req;
  logic         ss_we;
  logic [7:0]   ss_row;
  logic [511:0] ss_wdata;
  logic         ss_rvalid;
  logic [511:0] ss_rdata;

  // live attitude
  logic         reload_valid;
  logic [111:0] reload_q;
  logic [83:0]  reload_bg;
  logic [15:0]  reload_seq;
  logic         reload_ack;
  logic [15:0]  reload_count;
  logic [111:0] live_q;
  logic [83:0]  live_w;
  logic [31:0]  live_core_time;
  logic         live_rate_ready;

  // generator and shared multipliers
  logic         gen_claim;
  logic         extrap_req;
  logic [83:0]  extrap_h;
  logic         extrap_done;
  logic [111:0] extrap_q;
  logic         live_mul_req;
  logic [4*warp_pkg::A_WIDTH-1:0] live_mul_a;
  logic [4*warp_pkg::B_WIDTH-1:0] live_mul_b;
  logic [3:0]   live_mul_negate;
  logic         live_mul_first;
  logic [11:0]  live_mul_round;
  logic         gen_mul_req;
  logic [3*warp_pkg::A_WIDTH-1:0] gen_mul_a;
  logic [3*warp_pkg::B_WIDTH-1:0] gen_mul_b;
  logic [2:0]   gen_mul_negate;
  logic         gen_mul_first;
  logic [8:0]   gen_mul_round;
  logic         gen_mul_grant;
  logic [4*warp_pkg::ACC_WIDTH-1:0] mul_acc;

  // register file
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         filter_commit_take;
  logic         warp_commit_take;
  logic         filter_commit_pending;
  logic         warp_commit_pending;
  logic [15:0]  filter_seq;
  logic [15:0]  checkpoint_seq;
  logic         caught_up;
  logic         replay_active;
  logic         meas_pending;
  logic [15:0]  applied_count;
  logic [15:0]  last_target_seq;
  logic [15:0]  dropped_window;
  logic [15:0]  dropped_order;
  logic [15:0]  strobes_ignored;
  logic [15:0]  slices_generated;
  logic [53:0]  gyro_scale;
  logic [53:0]  accel_scale;
  logic [15:0]  half_dt;
  logic [419:0] q_diag;
  logic [27:0]  r_pos;
  logic [27:0]  r_att;
  logic [31:0]  photon_offset;
  logic [215:0] warp_a_left;
  logic [215:0] warp_b_left;
  logic [215:0] warp_a_right;
  logic [215:0] warp_b_right;

  // Synchronize each reset in its own clock
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_early (cfg_rst_early),
    .rst       (cfg_rst)
  );

  // The cfg reset also clears the core-side half of the register port.
  reset_sync u_cfg_reset_core (
    .clk       (core_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_early (cfg_rst_core_early),
    .rst       (cfg_rst_core)
  );

  // West: inertial samples
  imu_in u_imu_in (
    .clk               (core_clk),
    .rst               (core_rst),
    .rst_early         (core_rst_early),
    .imu_valid         (imu_valid),
    .imu_data          (imu_data),
    .imu_ready         (imu_ready),
    .ring_we           (ring_we),
    .ring_waddr        (ring_waddr),
    .ring_wdata        (ring_wdata),
    .smp_valid         (smp_valid),
    .smp_data          (smp_data),
    .smp_seq           (smp_seq),
    .smp_core_time     (smp_core_time),
    .live_done         (live_done),
    .newest_seq        (newest_seq),
    .oldest_seq        (oldest_seq),
    .have_sample       (have_sample),
    .oldest_needed_seq (oldest_needed_seq),
    .sample_offered    (sample_offered),
    .core_time         (core_time)
  );

  sample_ring u_sample_ring (
    .clk        (core_clk),
    .rst        (core_rst),
    .ring_we    (ring_we),
    .ring_waddr (ring_waddr),
    .ring_wdata (ring_wdata),
    .fr_req     (fr_req),
    .fr_addr    (fr_addr),
    .fr_gnt     (fr_gnt),
    .fr_rvalid  (fr_rvalid),
    .fr_rdata   (fr_rdata),
    .pr_req     (pr_req),
    .pr_addr    (pr_addr),
    .pr_gnt     (pr_gnt),
    .pr_rvalid  (pr_rvalid),
    .pr_rdata   (pr_rdata)
  );

  // West: pose measurements
  pose_in u_pose_in (
    .clk             (core_clk),
    .rst             (core_rst),
    .rst_early       (core_rst_early),
    .pose_valid      (pose_valid),
    .pose_data       (pose_data),
    .pose_ready      (pose_ready),
    .newest_seq      (newest_seq),
    .oldest_seq      (oldest_seq),
    .have_sample     (have_sample),
    .pr_req          (pr_req),
    .pr_addr         (pr_addr),
    .pr_gnt          (pr_gnt),
    .pr_rvalid       (pr_rvalid),
    .pr_rdata        (pr_rdata),
    .pm_pending      (pm_pending),
    .pm_search       (pm_search),
    .pm_take         (pm_take),
    .pm_valid        (pm_valid),
    .pm_found        (pm_found),
    .pm_target_seq   (pm_target_seq),
    .pm_target_stamp (pm_target_stamp),
    .pm_pos          (pm_pos),
    .pm_quat         (pm_quat),
    .pm_stamp        (pm_stamp)
  );

  // Centre: filter sequencer
  filter_ctrl u_filter_ctrl (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .newest_seq            (newest_seq),
    .oldest_seq            (oldest_seq),
    .oldest_needed_seq     (oldest_needed_seq),
    .sample_offered        (sample_offered),
    .fr_req                (fr_req),
    .fr_addr               (fr_addr),
    .fr_gnt                (fr_gnt),
    .fr_rvalid             (fr_rvalid),
    .fr_rdata              (fr_rdata),
    .pm_pending            (pm_pending),
    .pm_search             (pm_search),
    .pm_take               (pm_take),
    .pm_valid              (pm_valid),
    .pm_found              (pm_found),
    .pm_target_seq         (pm_target_seq),
    .pm_target_stamp       (pm_target_stamp),
    .pm_stamp              (pm_stamp),
    .np_start              (np_start),
    .np_op                 (np_op),
    .np_sample             (np_sample),
    .np_busy               (np_busy),
    .np_done               (np_done),
    .np_state              (np_state),
    .np_load_state         (np_load_state),
    .mc_start              (mc_start),
    .mc_op                 (mc_op),
    .mc_busy               (mc_busy),
    .mc_done               (mc_done),
    .st_valid              (st_valid),
    .st_data               (st_data),
    .st_ready              (st_ready),
    .st_in_valid           (st_in_valid),
    .st_in_data            (st_in_data),
    .st_in_ready           (st_in_ready),
    .mu_start              (mu_start),
    .mu_done               (mu_done),
    .ss_req                (ss_req),
    .ss_we                 (ss_we),
    .ss_row                (ss_row),
    .ss_wdata              (ss_wdata),
    .ss_rvalid             (ss_rvalid),
    .ss_rdata              (ss_rdata),
    .reload_valid          (reload_valid),
    .reload_q              (reload_q),
    .reload_bg             (reload_bg),
    .reload_seq            (reload_seq),
    .reload_ack            (reload_ack),
    .filter_commit_pending (filter_commit_pending),
    .filter_commit_take    (filter_commit_take),
    .filter_seq            (filter_seq),
    .checkpoint_seq        (checkpoint_seq),
    .caught_up             (caught_up),
    .replay_active         (replay_active),
    .meas_pending          (meas_pending),
    .applied_count         (applied_count),
    .last_target_seq       (last_target_seq),
    .dropped_window        (dropped_window),
    .dropped_order         (dropped_order)
  );

  // Centre: nominal state and F
  nominal_prop u_nominal_prop (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .np_start      (np_start),
    .np_op         (np_op),
    .np_sample     (np_sample),
    .np_load_state (np_load_state),
    .mu_dx         (mu_dx),
    .gyro_scale    (gyro_scale),
    .accel_scale   (accel_scale),
    .half_dt       (half_dt),
    .np_busy       (np_busy),
    .np_done       (np_done),
    .np_state      (np_state),
    .np_f          (np_f)
  );

  // Centre: covariance engine
  mac_engine #(
    .LANES (LANES)
  ) u_mac_engine (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .mc_start      (mc_start),
    .mc_op         (mc_op),
    .mc_busy       (mc_busy),
    .mc_done       (mc_done),
    .np_f          (np_f),
    .q_diag        (q_diag),
    .st_out_valid  (st_valid),
    .st_out_ready  (st_ready),
    .st_out_data   (st_data),
    .st_in_valid   (st_in_valid),
    .st_in_ready   (st_in_ready),
    .st_in_data    (st_in_data),
    .mm_read_req   (mm_read_req),
    .mm_read_row   (mm_read_row),
    .mm_read_col   (mm_read_col),
    .mm_read_valid (mm_read_valid),
    .mm_read_data  (mm_read_data),
    .mm_gain_write (mm_gain_write),
    .mm_gain_index (mm_gain_index),
    .mm_gain_data  (mm_gain_data),
    .mm_rank_start (mm_rank_start),
    .mm_rank_done  (mm_rank_done)
  );

  // Centre: measurement update
  meas_update u_meas_update (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .mu_start      (mu_start),
    .mu_done       (mu_done),
    .pm_pos        (pm_pos),
    .pm_quat       (pm_quat),
    .np_state      (np_state),
    .r_pos         (r_pos),
    .r_att         (r_att),
    .mu_dx         (mu_dx),
    .mm_read_req   (mm_read_req),
    .mm_read_row   (mm_read_row),
    .mm_read_col   (mm_read_col),
    .mm_read_valid (mm_read_valid),
    .mm_read_data  (mm_read_data),
    .mm_gain_write (mm_gain_write),
    .mm_gain_index (mm_gain_index),
    .mm_gain_data  (mm_gain_data),
    .mm_rank_start (mm_rank_start),
    .mm_rank_done  (mm_rank_done)
  );

  // Centre north: snapshots
  snapshot_store u_snapshot_store (
    .clk       (core_clk),
    .rst       (core_rst),
    .ss_req    (ss_req),
    .ss_we     (ss_we),
    .ss_row    (ss_row),
    .ss_wdata  (ss_wdata),
    .ss_rvalid (ss_rvalid),
    .ss_rdata  (ss_rdata)
  );

  // East: live attitude
  live_att u_live_att (
    .clk             (core_clk),
    .rst             (core_rst),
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

  // East: shared multipliers
  warp_mul4 u_warp_mul4 (
    .clk             (core_clk),
    .rst             (core_rst),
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
    .mul_acc         (mul_acc)
  );

  // East: homographies and output registers
  warp_gen u_warp_gen (
    .clk              (core_clk),
    .rst              (core_rst),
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

  // North: register port and register file
  cfg_port u_cfg_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .cfg_rst_early (cfg_rst_early),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .cfg_rst_core  (cfg_rst_core),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata)
  );

  reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .reg_req               (reg_req),
    .reg_we                (reg_we),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_rdata             (reg_rdata),
    .filter_commit_take    (filter_commit_take),
    .warp_commit_take      (warp_commit_take),
    .filter_commit_pending (filter_commit_pending),
    .warp_commit_pending   (warp_commit_pending),
    .newest_seq            (newest_seq),
    .filter_seq            (filter_seq),
    .checkpoint_seq        (checkpoint_seq),
    .caught_up             (caught_up),
    .replay_active         (replay_active),
    .meas_pending          (meas_pending),
    .applied_count         (applied_count),
    .last_target_seq       (last_target_seq),
    .dropped_window        (dropped_window),
    .dropped_order         (dropped_order),
    .strobes_ignored       (strobes_ignored),
    .slices_generated      (slices_generated),
    .reload_count          (reload_count),
    .filter_state          (np_state),
    .live_q                (live_q),
    .gyro_scale            (gyro_scale),
    .accel_scale           (accel_scale),
    .half_dt               (half_dt),
    .q_diag                (q_diag),
    .r_pos                 (r_pos),
    .r_att                 (r_att),
    .photon_offset         (photon_offset),
    .warp_a_left           (warp_a_left),
    .warp_b_left           (warp_b_left),
    .warp_a_right          (warp_a_right),
    .warp_b_right          (warp_b_right)
  );

  // The flow stitches the chains and drives these after placement.
  assign scan_out = '0;

endmodule
