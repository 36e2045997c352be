// Register map for the testbench
package tb_register_pkg;

  // read-only registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_FILTER_SEQ = 16'h0002;
  localparam logic [15:0] ADDR_MEAS_APPLIED = 16'h0003;
  localparam logic [15:0] ADDR_MEAS_DROPPED = 16'h0004;
  localparam logic [15:0] ADDR_STROBE_IGNORED = 16'h0005;
  localparam logic [15:0] ADDR_RELOADS = 16'h0006;
  localparam logic [15:0] ADDR_COMMIT = 16'h0007;
  localparam logic [15:0] ADDR_CONFIG = 16'h0008;

  // filter set
  localparam logic [15:0] ADDR_GYRO_SCALE = 16'h0010;
  localparam logic [15:0] ADDR_ACCEL_SCALE = 16'h0013;
  localparam logic [15:0] ADDR_HALF_DT = 16'h0016;
  localparam logic [15:0] ADDR_Q_GYRO = 16'h0017;
  localparam logic [15:0] ADDR_Q_ACCEL = 16'h0018;
  localparam logic [15:0] ADDR_Q_GBIAS = 16'h0019;
  localparam logic [15:0] ADDR_Q_ABIAS = 16'h001A;
  localparam logic [15:0] ADDR_R_POS = 16'h001B;
  localparam logic [15:0] ADDR_R_ATT = 16'h001C;

  // warp set
  localparam logic [15:0] ADDR_PHOTON_OFFSET = 16'h0020;
  localparam logic [15:0] ADDR_A_LEFT = 16'h0040;
  localparam logic [15:0] ADDR_B_LEFT = 16'h0049;
  localparam logic [15:0] ADDR_A_RIGHT = 16'h0052;
  localparam logic [15:0] ADDR_B_RIGHT = 16'h005B;

  // state readback
  localparam logic [15:0] ADDR_FILTER_STATE = 16'h0100;
  localparam logic [15:0] ADDR_LIVE_Q = 16'h0110;

  // fixed values
  localparam logic [31:0] ID_VALUE = 32'h4F504731;
  localparam logic [31:0] SCALE_ONE = 32'd65536;
  localparam logic [31:0] HALF_DT_RESET = 32'd16777;
  localparam logic [31:0] ENTRY_ONE = 32'h0010_0000;
  localparam logic [31:0] QUAT_ONE = 32'h0400_0000;

  // commit bits
  localparam logic [31:0] COMMIT_WARP = 32'h1;
  localparam logic [31:0] COMMIT_FILTER = 32'h2;

  // status bits
  localparam int STATUS_CAUGHT_UP = 0;
  localparam int STATUS_REPLAY = 1;
  localparam int STATUS_MEAS_PENDING = 2;
  localparam int STATUS_WARP_PENDING = 3;
  localparam int STATUS_FILTER_PENDING = 4;

  // Width mask of a writable register, zero for the rest
  function automatic logic [31:0] write_mask(input logic [15:0] address);
    if (address >= ADDR_GYRO_SCALE && address <= ADDR_GYRO_SCALE + 5) begin
      return 32'h0003_FFFF;
    end
    if (address == ADDR_HALF_DT) begin
      return 32'h0000_FFFF;
    end
    if (address >= ADDR_Q_GYRO && address <= ADDR_R_ATT) begin
      return 32'h0FFF_FFFF;
    end
    if (address == ADDR_PHOTON_OFFSET) begin
      return 32'hFFFF_FFFF;
    end
    if (address >= ADDR_A_LEFT && address <= ADDR_B_RIGHT + 8) begin
      return 32'h00FF_FFFF;
    end
    return 32'h0;
  endfunction

  // Matrix entry address
  function automatic logic [15:0] matrix_address(input int matrix, input int entry);
    return ADDR_A_LEFT + 16'(9 * matrix + entry);
  endfunction

endpackage
