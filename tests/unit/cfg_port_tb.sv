// Register port crossing testbench

module cfg_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CFG_HALF = 5.0ns;
  localparam realtime CORE_HALF = 0.521ns;
  localparam realtime CORE_PERIOD = 2 * CORE_HALF;
  localparam int WORDS = 8;
  localparam logic [31:0] POISON = 32'hBAD0_0000;

  logic        cfg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_mode = 1'b0;

  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        cfg_rst;
  logic        cfg_rst_early;
  logic        core_rst;
  logic        core_rst_early;
  logic        cfg_rst_core;
  logic        cfg_rst_core_early;

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // Clocks
  always #CFG_HALF cfg_clk = !cfg_clk;

  initial begin
    #0.3ns;
    forever #CORE_HALF core_clk = !core_clk;
  end

  // Reset synchronizers as the top level connects them
  reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_early (cfg_rst_early),
    .rst       (cfg_rst)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  reset_sync u_cfg_core_reset (
    .clk       (core_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_early (cfg_rst_core_early),
    .rst       (cfg_rst_core)
  );

  cfg_port dut (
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

  // Core-side register model
  // Read data taken in reset is poisoned, so that an acknowledge with reset data shows.
  logic [31:0] registers [WORDS];

  function automatic logic [31:0] reset_value(int index);
    return 32'hA5A5_0000 + 32'(index);
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < WORDS; i++) begin
        registers[i] <= reset_value(i);
      end
      reg_rdata <= POISON;
    end else if (reg_req) begin
      if (reg_we) begin
        registers[reg_addr[2:0]] <= reg_wdata;
        reg_rdata <= '0;
      end else begin
        reg_rdata <= registers[reg_addr[2:0]];
      end
    end
  end

  // Access monitor
  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] result;
    bit          reset_before;
    realtime     stamp;
  } access_t;

  access_t performed [$];
  bit      reset_seen;
  bit      reset_in_flight;
  bit      reset_in_acknowledge;
  int      retried_count;
  int      held_count;
  bit      transfer_acknowledged;
  int      passed;
  int      failed;

  task automatic fail(string message);
    failed++;
    $error("%0t: %s", $realtime, message);
  endtask

  always @(posedge core_clk) begin
    access_t entry;
    if (core_rst && (dut.issue_q || dut.capture_q)) begin
      reset_in_flight = 1'b1;
    end
    if (core_rst && dut.acknowledge_q) begin
      reset_in_acknowledge = 1'b1;
    end
    if (core_rst) begin
      reset_seen = 1'b1;
    end else if (reg_req) begin
      entry.write = reg_we;
      entry.address = reg_addr;
      entry.data = reg_wdata;
      entry.result = reg_we ? '0 : registers[reg_addr[2:0]];
      entry.reset_before = reset_seen;
      entry.stamp = $realtime;
      performed.push_back(entry);
      reset_seen = 1'b0;
      if (transfer_acknowledged) begin
        fail($sformatf("access to %h performed after its acknowledge", reg_addr));
      end
    end
  end

  // Protocol assertions, once the power-on reset has acted
  bit checking = 1'b0;

  no_ack_from_core_reset : assert property (@(posedge core_clk) disable iff (!checking)
    $rose(dut.acknowledge_q) |-> !$past(core_rst))
    else fail("acknowledge raised while the core is in reset");

  no_ack_in_cfg_reset : assert property (@(posedge cfg_clk) disable iff (!checking)
    cfg_rst |-> !cfg_ack)
    else fail("cfg_ack high at a cfg reset edge");

  ack_held_for_request : assert property (@(posedge cfg_clk) disable iff (!checking || cfg_rst_early)
    $fell(cfg_ack) |-> $past(!cfg_req, 2))
    else fail("cfg_ack fell before the request");

  read_data_stable : assert property (@(posedge cfg_clk) disable iff (!checking)
    cfg_ack && $past(cfg_ack) |-> $stable(cfg_rdata))
    else fail("cfg_rdata changed under cfg_ack");

  single_request_pulse : assert property (@(posedge core_clk) disable iff (!checking)
    reg_req |=> !reg_req)
    else fail("reg_req longer than one cycle");

  // Master
  bit      abort_transfer;
  bit      last_aborted;

  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int cycles;
    @(posedge cfg_clk);
    #1ns;
    performed.delete();
    reset_seen = 1'b0;
    reset_in_flight = 1'b0;
    reset_in_acknowledge = 1'b0;
    transfer_acknowledged = 1'b0;
    last_aborted = 1'b0;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 0;
    read_data = 'x;

    // Scramble the bus once the port has sampled the request
    @(posedge cfg_clk);
    #1ns;
    cfg_we = $urandom_range(1);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;

    // Wait for the acknowledge
    forever begin
      @(posedge cfg_clk);
      if (abort_transfer) begin
        last_aborted = 1'b1;
        break;
      end
      if (cfg_ack) begin
        read_data = cfg_rdata;
        transfer_acknowledged = 1'b1;
        break;
      end
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("no acknowledge for %h", address));
        break;
      end
    end

    if (last_aborted) begin
      return;
    end

    // Close the handshake and scramble the bus
    #1ns;
    cfg_req = 1'b0;
    cfg_we = $urandom_range(1);
    cfg_addr = 16'($urandom);
    cfg_wdata = $urandom;
    cycles = 0;
    while (cfg_ack) begin
      @(posedge cfg_clk);
      cycles++;
      if (cycles > 200) begin
        fail("acknowledge stuck high");
        break;
      end
    end
  endtask

  // Check one acknowledged transfer against the monitor
  task automatic check_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [31:0] read_data, input string label);
    access_t last;
    int errors;
    errors = failed;
    if (last_aborted) begin
      return;
    end
    if (performed.size() == 0) begin
      fail($sformatf("%s: acknowledged without an access", label));
    end else begin
      last = performed[performed.size() - 1];
      if (last.write !== write || last.address !== address || (write && last.data !== data)) begin
        fail($sformatf("%s: performed %b %h %h, expected %b %h %h", label, last.write, last.address, last.data,
                       write, address, data));
      end
      if (!write && read_data !== last.result) begin
        fail($sformatf("%s: read %h, register held %h", label, read_data, last.result));
      end
      for (int i = 1; i < performed.size(); i++) begin
        if (!performed[i].reset_before) begin
          fail($sformatf("%s: access repeated without a core reset", label));
        end
      end
    end
    if (failed == errors) begin
      passed++;
    end
  endtask

  // Drive a reset pin low for a number of its clock's rising edges
  task automatic pulse_core_reset(int edges);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #0.2ns;
    core_rst_n = 1'b1;
  endtask

  // The master drops its request with the cfg reset and returns just after edge R+2.
  task automatic pulse_cfg_reset(int edges);
    abort_transfer = 1'b1;
    cfg_rst_n = 1'b0;
    #0.1ns;
    cfg_req = 1'b0;
    repeat (edges) @(posedge cfg_clk);
    #1.3ns;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge cfg_clk);
  endtask

  // Check the edges at which a synchronized reset rises and falls
  task automatic check_reset_edges(string name, ref logic clk, ref logic pin, ref logic early, ref logic late);
    pin = 1'b0;
    @(posedge clk);
    #0.01ns;
    if (early !== 1'b0 || late !== 1'b0) begin
      fail($sformatf("%s: after edge E early %b late %b", name, early, late));
    end
    @(posedge clk);
    #0.01ns;
    if (early !== 1'b1 || late !== 1'b0) begin
      fail($sformatf("%s: after edge E+1 early %b late %b", name, early, late));
    end
    @(posedge clk);
    #0.01ns;
    if (late !== 1'b1) begin
      fail($sformatf("%s: not in reset after edge E+2", name));
    end
    repeat (2) @(posedge clk);
    #0.05ns;
    pin = 1'b1;
    @(posedge clk);
    #0.01ns;
    if (early !== 1'b1 || late !== 1'b1) begin
      fail($sformatf("%s: after edge R early %b late %b", name, early, late));
    end
    @(posedge clk);
    #0.01ns;
    if (early !== 1'b0 || late !== 1'b1) begin
      fail($sformatf("%s: after edge R+1 early %b late %b", name, early, late));
    end
    @(posedge clk);
    #0.01ns;
    if (late !== 1'b0) begin
      fail($sformatf("%s: still in reset after edge R+2", name));
    end
  endtask

  logic [31:0] expected [WORDS];
  logic [31:0] read_data;
  logic [31:0] write_data;
  logic [15:0] address;
  bit          write;
  int          failures_before;
  realtime     first_edge;

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog");
    $finish;
  end

  initial begin
    abort_transfer = 1'b0;
    passed = 0;
    failed = 0;

    // Reset both domains
    $display("cfg_port_tb: power-on reset");
    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (2) @(posedge cfg_clk);
    #1.1ns;
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
    if (cfg_ack !== 1'b0 || $isunknown(cfg_rdata) || reg_req !== 1'b0) begin
      fail("outputs unknown after reset");
    end
    for (int i = 0; i < WORDS; i++) begin
      expected[i] = reset_value(i);
    end

    // Check reset edges and scan bypass
    $display("cfg_port_tb: reset synchronizer edges");
    #0.07ns;
    check_reset_edges("core", core_clk, core_rst_n, core_rst_early, core_rst);
    #0.07ns;
    check_reset_edges("cfg", cfg_clk, cfg_rst_n, cfg_rst_early, cfg_rst);
    repeat (6) @(posedge cfg_clk);
    scan_mode = 1'b1;
    #1ns;
    core_rst_n = 1'b0;
    #0.01ns;
    if (core_rst !== 1'b1 || core_rst_early !== 1'b1) begin
      fail("scan mode does not bypass the synchronizer");
    end
    core_rst_n = 1'b1;
    #0.01ns;
    if (core_rst !== 1'b0 || core_rst_early !== 1'b0) begin
      fail("scan mode bypass does not release");
    end
    scan_mode = 1'b0;
    repeat (4) @(posedge cfg_clk);
    for (int i = 0; i < WORDS; i++) begin
      expected[i] = reset_value(i);
    end
    if (failed == 0) begin
      passed++;
    end

    // Plain traffic
    $display("cfg_port_tb: plain traffic");
    for (int n = 0; n < 64; n++) begin
      write = $urandom_range(1);
      address = 16'($urandom_range(WORDS - 1));
      write_data = $urandom;
      transfer(write, address, write_data, read_data);
      check_transfer(write, address, write_data, read_data, "plain");
      if (write) begin
        expected[address] = write_data;
      end else if (read_data !== expected[address]) begin
        fail($sformatf("plain: read %h from %h, expected %h", read_data, address, expected[address]));
      end
    end

    // Core reset in each core cycle of a transfer, at several phases
    $display("cfg_port_tb: core reset in each cycle of a transfer");
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 96; k++) begin
        realtime offset;
        offset = k * CORE_PERIOD + p * 0.25ns + 0.137ns;
        write = (k + p) % 2;
        address = 16'($urandom_range(WORDS - 1));
        write_data = $urandom;
        fork
          transfer(write, address, write_data, read_data);
          begin
            @(posedge cfg_clk);
            #1ns;
            #offset;
            pulse_core_reset(4);
          end
        join
        check_transfer(write, address, write_data, read_data, $sformatf("core reset p%0d k%0d", p, k));
        retried_count += reset_in_flight;
        held_count += reset_in_acknowledge;
        repeat (3) @(posedge cfg_clk);

        // Read back in the first cycles after the reset
        transfer(1'b0, address, '0, read_data);
        check_transfer(1'b0, address, '0, read_data, $sformatf("read after core reset p%0d k%0d", p, k));
      end
    end

    $display("cfg_port_tb: %0d transfers restarted, %0d acknowledges held through a core reset", retried_count,
             held_count);

    // Request that arrives during a core reset
    $display("cfg_port_tb: request during core reset");
    for (int n = 0; n < 8; n++) begin
      address = 16'($urandom_range(WORDS - 1));
      core_rst_n = 1'b0;
      fork
        transfer(1'b0, address, '0, read_data);
        begin
          repeat (3 + n) @(posedge cfg_clk);
          #(0.2ns + n * 0.13ns);
          if (cfg_ack !== 1'b0 || performed.size() != 0) begin
            fail("request served during core reset");
          end
          core_rst_n = 1'b1;
          @(posedge core_clk);
          first_edge = $realtime;
        end
      join
      check_transfer(1'b0, address, '0, read_data, "request during core reset");
      if (performed.size() != 1 || performed[0].stamp - (first_edge + 4 * CORE_PERIOD) > 0.01ns
          || performed[0].stamp - (first_edge + 4 * CORE_PERIOD) < -0.01ns) begin
        fail($sformatf("waiting access not started at the first functional edge (%0t, release edge %0t)",
                       performed.size() ? performed[0].stamp : 0.0, first_edge));
      end
    end

    // Cfg reset in each core cycle of a transfer
    $display("cfg_port_tb: cfg reset in mid-transfer");
    for (int k = 0; k < 96; k += 2) begin
      realtime offset;
      offset = k * CORE_PERIOD + 0.311ns;
      write = k % 4 == 0;
      address = 16'($urandom_range(WORDS - 1));
      write_data = $urandom;
      fork
        transfer(write, address, write_data, read_data);
        begin
          @(posedge cfg_clk);
          #1ns;
          #offset;
          pulse_cfg_reset(4);
        end
      join
      check_transfer(write, address, write_data, read_data, $sformatf("cfg reset k%0d", k));
      abort_transfer = 1'b0;

      // Access in the first cycle after the cfg reset ends
      failures_before = failed;
      address = 16'($urandom_range(WORDS - 1));
      #0.5ns;
      performed.delete();
      reset_seen = 1'b0;
      transfer_acknowledged = 1'b0;
      last_aborted = 1'b0;
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = address;
      @(posedge cfg_clk);
      #0.01ns;
      if (cfg_rst !== 1'b0 || dut.request_q !== 1'b1) begin
        fail("request not taken at the first functional cfg edge");
      end
      while (!cfg_ack) begin
        @(posedge cfg_clk);
      end
      read_data = cfg_rdata;
      transfer_acknowledged = 1'b1;
      #1ns;
      cfg_req = 1'b0;
      while (cfg_ack) begin
        @(posedge cfg_clk);
      end
      check_transfer(1'b0, address, '0, read_data, $sformatf("first access after cfg reset k%0d", k));
      if (failed != failures_before) begin
        $display("cfg_port_tb: first access after cfg reset failed at k%0d", k);
      end
    end

    // Both resets together
    $display("cfg_port_tb: both resets together");
    for (int k = 0; k < 96; k += 3) begin
      realtime offset;
      offset = k * CORE_PERIOD + 0.577ns;
      write = k % 2;
      address = 16'($urandom_range(WORDS - 1));
      write_data = $urandom;
      fork
        transfer(write, address, write_data, read_data);
        begin
          @(posedge cfg_clk);
          #1ns;
          #offset;
          fork
            pulse_cfg_reset(4);
            pulse_core_reset(4);
          join
        end
      join
      check_transfer(write, address, write_data, read_data, $sformatf("both resets k%0d", k));
      abort_transfer = 1'b0;
      repeat (2) @(posedge cfg_clk);
      transfer(1'b0, address, '0, read_data);
      check_transfer(1'b0, address, '0, read_data, $sformatf("read after both resets k%0d", k));
    end

    $display("cfg_port_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("cfg_port_tb: failed");
    end
    $finish;
  end

endmodule
