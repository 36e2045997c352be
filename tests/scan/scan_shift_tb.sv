// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CFG_CHAIN = 8;
  localparam int EXTRA_SHIFTS = 64;
  localparam realtime HALF = 5.0ns;
  localparam realtime CFG_PHASE = 2.5ns;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic         imu_ready;
  logic         pose_ready;
  logic [431:0] warp_homography;
  logic [6:0]   warp_slice;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // Hold every other input for shifting
  olney_pwg dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (1'b1),
    .cfg_rst_n       (1'b1),
    .imu_valid       (1'b0),
    .imu_ready       (imu_ready),
    .imu_data        (128'b0),
    .pose_valid      (1'b0),
    .pose_ready      (pose_ready),
    .pose_data       (256'b0),
    .slice_strobe    (1'b0),
    .slice_index     (7'b0),
    .warp_homography (warp_homography),
    .warp_slice      (warp_slice),
    .cfg_req         (1'b0),
    .cfg_we          (1'b0),
    .cfg_addr        (16'b0),
    .cfg_wdata       (32'b0),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run both clocks at 100 MHz
  always #HALF core_clk = !core_clk;
  initial begin
    #CFG_PHASE;
    forever #HALF cfg_clk = !cfg_clk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  int shifts;
  int checked [CHAINS];
  int lost [CHAINS];
  bit done [CHAINS];

  // Read each chain's length and polarity, as traced in the netlist
  initial begin
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT FAIL no +length%0d", chain);
        $error("scan_shift_tb: missing plusarg");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL no +invert%0d", chain);
        $error("scan_shift_tb: missing plusarg");
        $finish;
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    shifts = 2 * longest + EXTRA_SHIFTS;
    $display("scan_shift_tb: %0d shifts on each clock, longest chain %0d", shifts, longest);
  end

  // Shift one chain: a new pseudo-random bit before each rising edge, and
  // after edge k the bit that entered before edge k - length at scan_out
  task automatic shift_chain(int chain, ref logic clock);
    logic [31:0] state = 32'h1 + 32'h9E3779B9 * (chain + 1);
    bit pattern [$];
    int k;

    // Let the clock gates' latches open before the first bit
    repeat (4) @(negedge clock);
    for (k = 0; k < shifts; k++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      pattern.push_back(state[0]);
      scan_in[chain] = state[0];
      @(posedge clock);
      @(negedge clock);
      if (k + 1 >= length[chain] && length[chain] > 0) begin
        logic expected = pattern[k + 1 - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          lost[chain]++;
          if (lost[chain] <= 3) begin
            $display("scan_shift_tb: chain %0d, bit %0d expected %b after %0d shifts, scan_out is %b",
                     chain, k + 1 - length[chain], expected, length[chain], scan_out[chain]);
          end
        end
      end
      if ((k + 1) % 1000 == 0 && chain == 0) begin
        $display("scan_shift_tb: %0d shifts", k + 1);
      end
    end
    $display("scan_shift_tb: chain %0d, %0d flops, %s, %0d bits checked, %0d lost", chain, length[chain],
             invert[chain] ? "inverting" : "not inverting", checked[chain], lost[chain]);
    done[chain] = 1'b1;
  endtask

  // Run every chain at once, each on its own clock
  initial begin
    #1ns;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        if (index == CFG_CHAIN) begin
          shift_chain(index, cfg_clk);
        end else begin
          shift_chain(index, core_clk);
        end
      join_none
    end
    wait (done.and() == 1'b1);
    if (lost.sum() == 0 && checked.sum() > 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d bits lost", lost.sum(), checked.sum());
      $error("scan_shift_tb: bits lost");
    end
    $finish;
  end

endmodule
