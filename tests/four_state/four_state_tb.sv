// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime CORE_HALF = 0.5208ns;
  localparam realtime CFG_HALF = 5.0ns;
  localparam realtime CFG_PHASE = 1.37ns;
  localparam int RESET_EDGES = 4;
  localparam int LOAD_EDGE = 96;
  localparam logic [6:0] SLICE = 7'd37;
  localparam logic [31:0] ID_VALUE = 32'h4F504731;
  localparam int WATCHDOG_CORE_EDGES = 3000;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         imu_valid = 1'b0;
  logic         imu_ready;
  logic [127:0] imu_data = '0;
  logic         pose_valid = 1'b0;
  logic         pose_ready;
  logic [255:0] pose_data = '0;
  logic         slice_strobe = 1'b0;
  logic [6:0]   slice_index = '0;
  logic [431:0] warp_homography;
  logic [6:0]   warp_slice;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  olney_pwg dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .imu_valid       (imu_valid),
    .imu_ready       (imu_ready),
    .imu_data        (imu_data),
    .pose_valid      (pose_valid),
    .pose_ready      (pose_ready),
    .pose_data       (pose_data),
    .slice_strobe    (slice_strobe),
    .slice_index     (slice_index),
    .warp_homography (warp_homography),
    .warp_slice      (warp_slice),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run the clocks apart
  always #CORE_HALF core_clk = !core_clk;
  initial begin
    #CFG_PHASE;
    forever #CFG_HALF cfg_clk = !cfg_clk;
  end

  int core_edge;
  int cfg_edge;
  int core_reset_edge = -1;
  int cfg_reset_edge = -1;
  int strobe_edge = -1;
  int errors;
  int checks;
  bit core_watch;
  bit cfg_watch;
  bit data_watch;
  bit core_reset_done;
  bit cfg_reset_done;
  bit slice_checked;
  bit read_done;

  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge cfg_clk) cfg_edge <= cfg_edge + 1;

  // Report a miss, at most a few of each kind
  int reported [string];
  function automatic void miss(string name, string text);
    errors++;
    if (!reported.exists(name)) begin
      reported[name] = 0;
    end
    reported[name]++;
    if (reported[name] <= 3) begin
      $display("four_state_tb: %0.3f ns: %s %s", $realtime, name, text);
    end
  endfunction

  // Apply both resets for their minimum length, from the same instant
  initial begin
    repeat (3) @(negedge core_clk);
    $display("four_state_tb: asserting both resets at %0.3f ns", $realtime);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (RESET_EDGES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("four_state_tb: core reset released after %0d core_clk edges", RESET_EDGES);
        core_reset_done = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        $display("four_state_tb: register-port reset released after %0d cfg_clk edges", RESET_EDGES);
        cfg_reset_done = 1'b1;
      end
    join
  end

  // Find edge E of each domain, the first one that samples its pin low
  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edge < 0) begin
      core_reset_edge <= core_edge;
    end
    if (core_reset_edge >= 0 && core_edge == core_reset_edge + 3) begin
      core_watch <= 1'b1;
    end
  end
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && cfg_reset_edge < 0) begin
      cfg_reset_edge <= cfg_edge;
    end
    if (cfg_reset_edge >= 0 && cfg_edge == cfg_reset_edge + 3) begin
      cfg_watch <= 1'b1;
    end
  end

  // Check core control outputs from edge E+3 on, between edges
  always @(negedge core_clk) begin
    if (core_watch) begin
      checks++;
      if ($isunknown(imu_ready)) miss("imu_ready", "is unknown after the core reset edge");
      if ($isunknown(pose_ready)) miss("pose_ready", "is unknown after the core reset edge");
      if ($isunknown(warp_slice)) miss("warp_slice", "is unknown after the core reset edge");
    end
    if (data_watch) begin
      checks++;
      if ($isunknown(warp_homography)) begin
        miss("warp_homography", $sformatf("has %0d unknown bits after a slice load", count_unknown(warp_homography)));
      end
    end
  end

  // Check the acknowledge from its edge E+3 on, and the read data while it is high
  always @(negedge cfg_clk) begin
    if (cfg_watch) begin
      checks++;
      if ($isunknown(cfg_ack)) miss("cfg_ack", "is unknown after the register-port reset edge");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) miss("cfg_rdata", "is unknown while cfg_ack is high");
    end
  end

  function automatic int count_unknown(logic [431:0] value);
    int count = 0;
    for (int i = 0; i < 432; i++) begin
      if ($isunknown(value[i])) count++;
    end
    return count;
  endfunction

  // Read the ID register over the register port
  initial begin
    wait (cfg_reset_done && core_reset_done);
    repeat (4) @(negedge cfg_clk);
    $display("four_state_tb: reading ID");
    cfg_addr = 16'h0000;
    cfg_we = 1'b0;
    cfg_req = 1'b1;
    @(negedge cfg_clk iff cfg_ack === 1'b1);
    if (cfg_rdata !== ID_VALUE) begin
      miss("cfg_rdata", $sformatf("reads ID as %h, expected %h", cfg_rdata, ID_VALUE));
    end else begin
      $display("four_state_tb: ID read as %h", cfg_rdata);
    end
    cfg_req = 1'b0;
    @(negedge cfg_clk iff cfg_ack === 1'b0);
    read_done = 1'b1;
  end

  // Offer one inertial sample, then strobe a slice
  initial begin
    wait (core_reset_done);
    repeat (8) @(negedge core_clk);
    imu_data = {32'd1000, 16'sd200, -16'sd150, 16'sd75, 16'sd40, -16'sd30, 16'sd10030};
    imu_valid = 1'b1;
    @(posedge core_clk iff imu_ready === 1'b1);
    @(negedge core_clk);
    imu_valid = 1'b0;
    $display("four_state_tb: sample accepted at core edge %0d", core_edge - 1);
    repeat (40) @(negedge core_clk);
    slice_index = SLICE;
    slice_strobe = 1'b1;
    @(posedge core_clk);
    strobe_edge = core_edge;
    @(negedge core_clk);
    slice_strobe = 1'b0;
    slice_index = '0;
    $display("four_state_tb: strobe for slice %0d at core edge %0d", SLICE, strobe_edge);
    repeat (LOAD_EDGE) @(posedge core_clk);
    @(negedge core_clk);
    data_watch = 1'b1;
    if (warp_slice !== SLICE) begin
      miss("warp_slice", $sformatf("is %0d after the load edge, expected %0d", warp_slice, SLICE));
    end
    $display("four_state_tb: slice loaded, checking the homographies");
    repeat (40) @(negedge core_clk);
    slice_checked = 1'b1;
  end

  // Report the verdict
  initial begin
    wait (slice_checked && read_done);
    $display("four_state_tb: %0d checks, %0d misses", checks, errors);
    if (errors == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL %0d misses", errors);
      $error("four_state_tb: unknown outputs");
    end
    $finish;
  end

  // Stop a hung run
  always @(posedge core_clk) begin
    if (core_edge > WATCHDOG_CORE_EDGES) begin
      $display("FOUR STATE FAIL watchdog at core edge %0d", core_edge);
      $error("four_state_tb: watchdog");
      $finish;
    end
  end

endmodule
