// Register port crossing

module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_early,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        cfg_rst_core,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        request_q;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] write_data_q;
  logic        acknowledge_synced;

  logic        request_synced;
  logic        issue_q;
  logic        capture_q;
  logic        acknowledge_q;
  logic [31:0] read_hold_q;
  logic        idle;
  logic        start;

  // Register the request at the port
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  // Hold address and data while the request is high
  always_ff @(posedge cfg_clk) begin
    if (!request_q) begin
      write_q <= cfg_we;
      address_q <= cfg_addr;
      write_data_q <= cfg_wdata;
    end
  end

  // Synchronize the request into core_clk
  sync_2ff u_request_sync (
    .clk (core_clk),
    .rst (cfg_rst_core),
    .d   (request_q),
    .q   (request_synced)
  );

  assign idle = !issue_q && !capture_q && !acknowledge_q;
  assign start = idle && request_synced && !core_rst;

  // Sample the held access under the synchronized request
  always_ff @(posedge core_clk) begin
    if (start) begin
      reg_we <= write_q;
      reg_addr <= address_q;
      reg_wdata <= write_data_q;
    end
  end

  // Step the core-side handshake
  // The core reset never clears this state, so an acknowledge is never cut short.
  // An access that meets a core reset before its acknowledge is dropped and started
  // again after the reset, because the register file ignored it or lost it. A core
  // reset lasts at least two edges, so checking it at the capture edge also covers
  // the issue edge.
  always_ff @(posedge core_clk) begin
    if (cfg_rst_core) begin
      issue_q <= 1'b0;
      capture_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      issue_q <= start;
      capture_q <= issue_q;
      if (capture_q && !core_rst) begin
        acknowledge_q <= 1'b1;
      end else if (!request_synced) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  assign reg_req = issue_q;

  // Hold the read data for the acknowledge
  always_ff @(posedge core_clk) begin
    if (capture_q) begin
      read_hold_q <= reg_rdata;
    end
  end

  // Synchronize the acknowledge into cfg_clk
  sync_2ff u_acknowledge_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (acknowledge_q),
    .q   (acknowledge_synced)
  );

  // Register the acknowledge at the port
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_early) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= acknowledge_synced;
    end
  end

  // Capture the read data with the rising acknowledge
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_rdata <= '0;
    end else if (acknowledge_synced) begin
      cfg_rdata <= read_hold_q;
    end
  end

endmodule
