// Inertial sample ring

module sample_ring (
  input  logic         clk,
  input  logic         rst,

  // write port from imu_in
  input  logic         ring_we,
  input  logic [9:0]   ring_waddr,
  input  logic [127:0] ring_wdata,

  // read port F
  input  logic         fr_req,
  input  logic [9:0]   fr_addr,
  output logic         fr_gnt,
  output logic         fr_rvalid,
  output logic [127:0] fr_rdata,

  // read port P
  input  logic         pr_req,
  input  logic [9:0]   pr_addr,
  output logic         pr_gnt,
  output logic         pr_rvalid,
  output logic [127:0] pr_rdata
);

  logic [9:0]   address;
  logic [3:0]   row_enable;
  logic [127:0] read_data [4];
  logic         read_f;
  logic         read_p;
  logic [1:0]   read_row;
  logic [127:0] read_register;

  // Grant by priority: write, F, P
  assign fr_gnt = fr_req && !ring_we;
  assign pr_gnt = pr_req && !ring_we && !fr_req;

  always_comb begin
    if (ring_we) begin
      address = ring_waddr;
    end
    else if (fr_req) begin
      address = fr_addr;
    end
    else begin
      address = pr_addr;
    end
  end

  // Enable the addressed row only
  always_comb begin
    row_enable = '0;
    row_enable[address[9:8]] = ring_we || fr_req || pr_req;
  end

  // Memories, two macros wide and four deep
  sram_256x64 u_ring_mem_0_0 (
    .clk        (clk),
    .enable     (row_enable[0]),
    .write      (ring_we),
    .address    (address[7:0]),
    .write_data (ring_wdata[63:0]),
    .read_data  (read_data[0][63:0])
  );

  sram_256x64 u_ring_mem_0_1 (
    .clk        (clk),
    .enable     (row_enable[0]),
    .write      (ring_we),
    .address    (address[7:0]),
    .write_data (ring_wdata[127:64]),
    .read_data  (read_data[0][127:64])
  );

  sram_256x64 u_ring_mem_1_0 (
    .clk        (clk),
    .enable     (row_enable[1]),
    .write      (ring_we),
    .address    (address[7:0]),
    .write_data (ring_wdata[63:0]),
    .read_data  (read_data[1][63:0])
  );

  sram_256x64 u_ring_mem_1_1 (
    .clk        (clk),
    .enable     (row_enable[1]),
    .write      (ring_we),
    .address    (address[7:0]),
    .write_data (ring_wdata[127:64]),
    .read_data  (read_data[1][127:64])
  );

  sram_256x64 u_ring_mem_2_0 (
    .clk        (clk),
    .enable     (row_enable[2]),
    .write      (ring_we),
    .address    (address[7:0]),
    .write_data (ring_wdata[63:0]),
    .read_data  (read_data[2][63:0])
  );

  sram_256x64 u_ring_mem_2_1 (
    .clk        (clk),
    .enable     (row_enable[2]),
    .write      (ring_we),
    .address    (address[7:0]),
    .write_data (ring_wdata[127:64]),
    .read_data  (read_data[2][127:64])
  );

  sram_256x64 u_ring_mem_3_0 (
    .clk        (clk),
    .enable     (row_enable[3]),
    .write      (ring_we),
    .address    (address[7:0]),
    .write_data (ring_wdata[63:0]),
    .read_data  (read_data[3][63:0])
  );

  sram_256x64 u_ring_mem_3_1 (
    .clk        (clk),
    .enable     (row_enable[3]),
    .write      (ring_we),
    .address    (address[7:0]),
    .write_data (ring_wdata[127:64]),
    .read_data  (read_data[3][127:64])
  );

  // Register the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_f <= 1'b0;
      read_p <= 1'b0;
      fr_rvalid <= 1'b0;
      pr_rvalid <= 1'b0;
    end
    else begin
      read_f <= fr_gnt;
      read_p <= pr_gnt;
      fr_rvalid <= read_f;
      pr_rvalid <= read_p;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= address[9:8];
  end

  always_ff @(posedge clk) begin
    if (read_f || read_p) begin
      read_register <= read_data[read_row];
    end
  end

  assign fr_rdata = read_register;
  assign pr_rdata = read_register;

endmodule
