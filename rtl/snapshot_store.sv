// Snapshot store

module snapshot_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         ss_req,
  input  logic         ss_we,
  input  logic [7:0]   ss_row,
  input  logic [511:0] ss_wdata,
  output logic         ss_rvalid,
  output logic [511:0] ss_rdata
);

  logic [511:0] read_data;
  logic         reading;

  // Memories, one row of 512 bits across four macros
  sram_256x128 u_snap_mem_0 (
    .clk        (clk),
    .enable     (ss_req),
    .write      (ss_we),
    .address    (ss_row),
    .write_data (ss_wdata[127:0]),
    .read_data  (read_data[127:0])
  );

  sram_256x128 u_snap_mem_1 (
    .clk        (clk),
    .enable     (ss_req),
    .write      (ss_we),
    .address    (ss_row),
    .write_data (ss_wdata[255:128]),
    .read_data  (read_data[255:128])
  );

  sram_256x128 u_snap_mem_2 (
    .clk        (clk),
    .enable     (ss_req),
    .write      (ss_we),
    .address    (ss_row),
    .write_data (ss_wdata[383:256]),
    .read_data  (read_data[383:256])
  );

  sram_256x128 u_snap_mem_3 (
    .clk        (clk),
    .enable     (ss_req),
    .write      (ss_we),
    .address    (ss_row),
    .write_data (ss_wdata[511:384]),
    .read_data  (read_data[511:384])
  );

  // Register the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      ss_rvalid <= 1'b0;
    end
    else begin
      reading <= ss_req && !ss_we;
      ss_rvalid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      ss_rdata <= read_data;
    end
  end

endmodule
