// Register file

module reg_file #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  input  logic          filter_commit_take,
  input  logic          warp_commit_take,
  output logic          filter_commit_pending,
  output logic          warp_commit_pending,

  input  logic [15:0]   newest_seq,
  input  logic [15:0]   filter_seq,
  input  logic [15:0]   checkpoint_seq,
  input  logic          caught_up,
  input  logic          replay_active,
  input  logic          meas_pending,
  input  logic [15:0]   applied_count,
  input  logic [15:0]   last_target_seq,
  input  logic [15:0]   dropped_window,
  input  logic [15:0]   dropped_order,
  input  logic [15:0]   strobes_ignored,
  input  logic [15:0]   slices_generated,
  input  logic [15:0]   reload_count,
  input  logic [447:0]  filter_state,
  input  logic [111:0]  live_q,

  output logic [53:0]   gyro_scale,
  output logic [53:0]   accel_scale,
  output logic [15:0]   half_dt,
  output logic [419:0]  q_diag,
  output logic [27:0]   r_pos,
  output logic [27:0]   r_att,
  output logic [31:0]   photon_offset,
  output logic [215:0]  warp_a_left,
  output logic [215:0]  warp_b_left,
  output logic [215:0]  warp_a_right,
  output logic [215:0]  warp_b_right
);

  // Addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_FILTER_SEQ = 16'h0002;
  localparam logic [15:0] ADDR_MEAS_APPLIED = 16'h0003;
  localparam logic [15:0] ADDR_MEAS_DROPPED = 16'h0004;
  localparam logic [15:0] ADDR_STROBE_IGNORED = 16'h0005;
  localparam logic [15:0] ADDR_RELOADS = 16'h0006;
  localparam logic [15:0] ADDR_COMMIT = 16'h0007;
  localparam logic [15:0] ADDR_CONFIG = 16'h0008;
  localparam logic [15:0] ADDR_GYRO_SCALE = 16'h0010;
  localparam logic [15:0] ADDR_ACCEL_SCALE = 16'h0013;
  localparam logic [15:0] ADDR_HALF_DT = 16'h0016;
  localparam logic [15:0] ADDR_NOISE = 16'h0017;
  localparam logic [15:0] ADDR_PHOTON_OFFSET = 16'h0020;
  localparam logic [15:0] ADDR_MATRIX = 16'h0040;
  localparam logic [15:0] ADDR_FILTER_STATE = 16'h0100;
  localparam logic [15:0] ADDR_LIVE_Q = 16'h0110;

  // Reset values
  localparam logic [31:0] ID_VALUE = 32'h4F504731;
  localparam logic [17:0] SCALE_ONE = 18'd65536;
  localparam logic [15:0] HALF_DT_RESET = 16'd16777;
  localparam logic [23:0] ENTRY_ONE = 24'h100000;

  // Noise reset values, as in the reference model
  localparam logic [27:0] Q_GYRO_RESET = 28'd1;
  localparam logic [27:0] Q_ACCEL_RESET = 28'd1;
  localparam logic [27:0] Q_GBIAS_RESET = 28'd1;
  localparam logic [27:0] Q_ABIAS_RESET = 28'd1;
  localparam logic [27:0] R_POS_RESET = 28'd2147;
  localparam logic [27:0] R_ATT_RESET = 28'd8590;

  localparam int NOISE_WORDS = 6;
  localparam int MATRIX_WORDS = 36;

  logic [17:0] gyro_scale_shadow [3];
  logic [17:0] accel_scale_shadow [3];
  logic [15:0] half_dt_shadow;
  logic [27:0] noise_shadow [NOISE_WORDS];
  logic [31:0] photon_offset_shadow;
  logic [23:0] matrix_shadow [MATRIX_WORDS];

  logic [17:0] gyro_scale_active [3];
  logic [17:0] accel_scale_active [3];
  logic [15:0] half_dt_active;
  logic [27:0] noise_active [NOISE_WORDS];
  logic [31:0] photon_offset_active;
  logic [23:0] matrix_active [MATRIX_WORDS];

  logic        write;
  logic        filter_pending_q;
  logic        warp_pending_q;
  logic        warp_pending_before_q;
  logic        filter_take;
  logic        warp_take;
  logic [31:0] read_value;

  assign write = reg_req && reg_we;

  // Write the shadow registers
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        gyro_scale_shadow[i] <= SCALE_ONE;
        accel_scale_shadow[i] <= SCALE_ONE;
      end
      half_dt_shadow <= HALF_DT_RESET;
      noise_shadow[0] <= Q_GYRO_RESET;
      noise_shadow[1] <= Q_ACCEL_RESET;
      noise_shadow[2] <= Q_GBIAS_RESET;
      noise_shadow[3] <= Q_ABIAS_RESET;
      noise_shadow[4] <= R_POS_RESET;
      noise_shadow[5] <= R_ATT_RESET;
      photon_offset_shadow <= '0;
      for (int i = 0; i < MATRIX_WORDS; i++) begin
        matrix_shadow[i] <= (i % 9 == 0 || i % 9 == 4 || i % 9 == 8) ? ENTRY_ONE : '0;
      end
    end else if (write) begin
      for (int i = 0; i < 3; i++) begin
        if (reg_addr == ADDR_GYRO_SCALE + 16'(i)) begin
          gyro_scale_shadow[i] <= reg_wdata[17:0];
        end
        if (reg_addr == ADDR_ACCEL_SCALE + 16'(i)) begin
          accel_scale_shadow[i] <= reg_wdata[17:0];
        end
      end
      if (reg_addr == ADDR_HALF_DT) begin
        half_dt_shadow <= reg_wdata[15:0];
      end
      for (int i = 0; i < NOISE_WORDS; i++) begin
        if (reg_addr == ADDR_NOISE + 16'(i)) begin
          noise_shadow[i] <= reg_wdata[27:0];
        end
      end
      if (reg_addr == ADDR_PHOTON_OFFSET) begin
        photon_offset_shadow <= reg_wdata;
      end
      for (int i = 0; i < MATRIX_WORDS; i++) begin
        if (reg_addr == ADDR_MATRIX + 16'(i)) begin
          matrix_shadow[i] <= reg_wdata[23:0];
        end
      end
    end
  end

  // Take a warp commit only if it was pending before the strobe edge
  assign filter_take = filter_commit_take && filter_pending_q;
  assign warp_take = warp_commit_take && warp_pending_before_q;

  // Track pending commits
  always_ff @(posedge clk) begin
    if (rst) begin
      filter_pending_q <= 1'b0;
      warp_pending_q <= 1'b0;
      warp_pending_before_q <= 1'b0;
    end else begin
      if (write && reg_addr == ADDR_COMMIT && reg_wdata[1]) begin
        filter_pending_q <= 1'b1;
      end else if (filter_take) begin
        filter_pending_q <= 1'b0;
      end
      if (write && reg_addr == ADDR_COMMIT && reg_wdata[0]) begin
        warp_pending_q <= 1'b1;
      end else if (warp_take) begin
        warp_pending_q <= 1'b0;
      end
      warp_pending_before_q <= warp_pending_q;
    end
  end

  assign filter_commit_pending = filter_pending_q;
  assign warp_commit_pending = warp_pending_q;

  // Copy the filter set on its commit
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        gyro_scale_active[i] <= SCALE_ONE;
        accel_scale_active[i] <= SCALE_ONE;
      end
      half_dt_active <= HALF_DT_RESET;
      noise_active[0] <= Q_GYRO_RESET;
      noise_active[1] <= Q_ACCEL_RESET;
      noise_active[2] <= Q_GBIAS_RESET;
      noise_active[3] <= Q_ABIAS_RESET;
      noise_active[4] <= R_POS_RESET;
      noise_active[5] <= R_ATT_RESET;
    end else if (filter_take) begin
      gyro_scale_active <= gyro_scale_shadow;
      accel_scale_active <= accel_scale_shadow;
      half_dt_active <= half_dt_shadow;
      noise_active <= noise_shadow;
    end
  end

  // Copy the warp set on its commit
  always_ff @(posedge clk) begin
    if (rst) begin
      photon_offset_active <= '0;
      for (int i = 0; i < MATRIX_WORDS; i++) begin
        matrix_active[i] <= (i % 9 == 0 || i % 9 == 4 || i % 9 == 8) ? ENTRY_ONE : '0;
      end
    end else if (warp_take) begin
      photon_offset_active <= photon_offset_shadow;
      matrix_active <= matrix_shadow;
    end
  end

  // Pack the active sets
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      gyro_scale[18*i +: 18] = gyro_scale_active[i];
      accel_scale[18*i +: 18] = accel_scale_active[i];
    end
    for (int i = 0; i < 3; i++) begin
      q_diag[28*i +: 28] = noise_active[0];
      q_diag[28*(i+3) +: 28] = noise_active[1];
      q_diag[28*(i+6) +: 28] = '0;
      q_diag[28*(i+9) +: 28] = noise_active[2];
      q_diag[28*(i+12) +: 28] = noise_active[3];
    end
    for (int i = 0; i < 9; i++) begin
      warp_a_left[24*i +: 24] = matrix_active[i];
      warp_b_left[24*i +: 24] = matrix_active[i+9];
      warp_a_right[24*i +: 24] = matrix_active[i+18];
      warp_b_right[24*i +: 24] = matrix_active[i+27];
    end
  end

  assign half_dt = half_dt_active;
  assign r_pos = noise_active[4];
  assign r_att = noise_active[5];
  assign photon_offset = photon_offset_active;

  // Select the read data
  always_comb begin
    read_value = '0;
    if (reg_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (reg_addr == ADDR_STATUS) begin
      read_value = {newest_seq, 11'd0, filter_pending_q, warp_pending_q, meas_pending, replay_active, caught_up};
    end
    if (reg_addr == ADDR_FILTER_SEQ) begin
      read_value = {checkpoint_seq, filter_seq};
    end
    if (reg_addr == ADDR_MEAS_APPLIED) begin
      read_value = {last_target_seq, applied_count};
    end
    if (reg_addr == ADDR_MEAS_DROPPED) begin
      read_value = {dropped_order, dropped_window};
    end
    if (reg_addr == ADDR_STROBE_IGNORED) begin
      read_value = {slices_generated, strobes_ignored};
    end
    if (reg_addr == ADDR_RELOADS) begin
      read_value = {16'd0, reload_count};
    end
    if (reg_addr == ADDR_COMMIT) begin
      read_value = {30'd0, filter_pending_q, warp_pending_q};
    end
    if (reg_addr == ADDR_CONFIG) begin
      read_value = 32'(LANES);
    end
    for (int i = 0; i < 3; i++) begin
      if (reg_addr == ADDR_GYRO_SCALE + 16'(i)) begin
        read_value = {14'd0, gyro_scale_shadow[i]};
      end
      if (reg_addr == ADDR_ACCEL_SCALE + 16'(i)) begin
        read_value = {14'd0, accel_scale_shadow[i]};
      end
    end
    if (reg_addr == ADDR_HALF_DT) begin
      read_value = {16'd0, half_dt_shadow};
    end
    for (int i = 0; i < NOISE_WORDS; i++) begin
      if (reg_addr == ADDR_NOISE + 16'(i)) begin
        read_value = {4'd0, noise_shadow[i]};
      end
    end
    if (reg_addr == ADDR_PHOTON_OFFSET) begin
      read_value = photon_offset_shadow;
    end
    for (int i = 0; i < MATRIX_WORDS; i++) begin
      if (reg_addr == ADDR_MATRIX + 16'(i)) begin
        read_value = {8'd0, matrix_shadow[i]};
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (reg_addr == ADDR_FILTER_STATE + 16'(i)) begin
        read_value = 32'(signed'(filter_state[28*i +: 28]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (reg_addr == ADDR_LIVE_Q + 16'(i)) begin
        read_value = 32'(signed'(live_q[28*i +: 28]));
      end
    end
  end

  // Register the read data, zero for a write
  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_rdata <= reg_we ? '0 : read_value;
    end
  end

endmodule
