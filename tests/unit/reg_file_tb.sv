// Register file testbench

module reg_file_tb;

  import nominal_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF = 0.521ns;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [15:0]   reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic [31:0]   reg_rdata;
  logic          filter_commit_take = 1'b0;
  logic          warp_commit_take = 1'b0;
  logic          filter_commit_pending;
  logic          warp_commit_pending;

  logic [15:0]   newest_seq;
  logic [15:0]   filter_seq;
  logic [15:0]   checkpoint_seq;
  logic          caught_up;
  logic          replay_active;
  logic          meas_pending;
  logic [15:0]   applied_count;
  logic [15:0]   last_target_seq;
  logic [15:0]   dropped_window;
  logic [15:0]   dropped_order;
  logic [15:0]   strobes_ignored;
  logic [15:0]   slices_generated;
  logic [15:0]   reload_count;
  logic [447:0]  filter_state;
  logic [111:0]  live_q;

  logic [53:0]   gyro_scale;
  logic [53:0]   accel_scale;
  logic [15:0]   half_dt;
  logic [419:0]  q_diag;
  logic [27:0]   r_pos;
  logic [27:0]   r_att;
  logic [31:0]   photon_offset;
  logic [215:0]  warp_a_left;
  logic [215:0]  warp_b_left;
  logic [215:0]  warp_a_right;
  logic [215:0]  warp_b_right;

  always #HALF clk = !clk;

  reg_file dut (.*);

  // Reference model, keyed by word address
  logic [31:0] shadow [int];
  logic [31:0] active [int];
  bit          filter_pending;
  bit          warp_pending;
  longint      warp_pending_edge;
  longint      edge_count;
  int          passed;
  int          failed;

  task automatic fail(string message);
    failed++;
    $error("%0t: %s", $realtime, message);
  endtask

  function automatic logic [31:0] field_mask(int address);
    if (address >= 'h10 && address <= 'h15) begin
      return 32'h0003_FFFF;
    end
    if (address == 'h16) begin
      return 32'h0000_FFFF;
    end
    if (address >= 'h17 && address <= 'h1C) begin
      return 32'h0FFF_FFFF;
    end
    if (address == 'h20) begin
      return 32'hFFFF_FFFF;
    end
    if (address >= 'h40 && address <= 'h63) begin
      return 32'h00FF_FFFF;
    end
    return 32'h0;
  endfunction

  function automatic bit is_filter(int address);
    return address >= 'h10 && address <= 'h1C;
  endfunction

  function automatic bit is_warp(int address);
    return address == 'h20 || (address >= 'h40 && address <= 'h63);
  endfunction

  // Reset values from the register map
  function automatic logic [31:0] reset_value(int address);
    int entry;
    if (address >= 'h10 && address <= 'h15) begin
      return 65536;
    end
    if (address == 'h16) begin
      return 16777;
    end
    if (address >= 'h40 && address <= 'h63) begin
      entry = (address - 'h40) % 9;
      return (entry == 0 || entry == 4 || entry == 8) ? 32'h0010_0000 : 32'h0;
    end
    return 32'h0;
  endfunction

  // Noise defaults from the reference model
  localparam logic [31:0] NOISE_RESET [6] = '{32'(Q_GYRO_DEFAULT), 32'(Q_ACCEL_DEFAULT), 32'(Q_GYRO_BIAS_DEFAULT),
                                              32'(Q_ACCEL_BIAS_DEFAULT), 32'(R_POSITION_DEFAULT),
                                              32'(R_ATTITUDE_DEFAULT)};

  task automatic reset_reference();
    for (int address = 'h10; address <= 'h63; address++) begin
      if (field_mask(address) != 0) begin
        shadow[address] = reset_value(address);
        active[address] = reset_value(address);
      end
    end
    for (int i = 0; i < 6; i++) begin
      shadow['h17 + i] = NOISE_RESET[i];
      active['h17 + i] = NOISE_RESET[i];
    end
    filter_pending = 1'b0;
    warp_pending = 1'b0;
  endtask

  function automatic logic [31:0] sign_extend(logic [27:0] value);
    return {{4{value[27]}}, value};
  endfunction

  function automatic logic [31:0] read_reference(int address);
    if (address == 'h0000) begin
      return 32'h4F504731;
    end
    if (address == 'h0001) begin
      return {newest_seq, 11'd0, filter_pending, warp_pending, meas_pending, replay_active, caught_up};
    end
    if (address == 'h0002) begin
      return {checkpoint_seq, filter_seq};
    end
    if (address == 'h0003) begin
      return {last_target_seq, applied_count};
    end
    if (address == 'h0004) begin
      return {dropped_order, dropped_window};
    end
    if (address == 'h0005) begin
      return {slices_generated, strobes_ignored};
    end
    if (address == 'h0006) begin
      return {16'd0, reload_count};
    end
    if (address == 'h0007) begin
      return {30'd0, filter_pending, warp_pending};
    end
    if (address == 'h0008) begin
      return 32'd4;
    end
    if (field_mask(address) != 0) begin
      return shadow[address];
    end
    if (address >= 'h0100 && address <= 'h010F) begin
      return sign_extend(filter_state[28*(address - 'h100) +: 28]);
    end
    if (address >= 'h0110 && address <= 'h0113) begin
      return sign_extend(live_q[28*(address - 'h110) +: 28]);
    end
    return 32'h0;
  endfunction

  // Compare the active outputs with the reference
  task automatic check_outputs(string label);
    logic [419:0] q_expected;
    for (int i = 0; i < 3; i++) begin
      if (gyro_scale[18*i +: 18] !== active['h10 + i][17:0]) begin
        fail($sformatf("%s: gyro_scale[%0d] %h", label, i, gyro_scale[18*i +: 18]));
      end
      if (accel_scale[18*i +: 18] !== active['h13 + i][17:0]) begin
        fail($sformatf("%s: accel_scale[%0d] %h", label, i, accel_scale[18*i +: 18]));
      end
    end
    if (half_dt !== active['h16][15:0]) begin
      fail($sformatf("%s: half_dt %h", label, half_dt));
    end
    for (int row = 0; row < 15; row++) begin
      case (row / 3)
        0: q_expected[28*row +: 28] = active['h17][27:0];
        1: q_expected[28*row +: 28] = active['h18][27:0];
        2: q_expected[28*row +: 28] = '0;
        3: q_expected[28*row +: 28] = active['h19][27:0];
        default: q_expected[28*row +: 28] = active['h1A][27:0];
      endcase
    end
    if (q_diag !== q_expected) begin
      fail($sformatf("%s: q_diag", label));
    end
    if (r_pos !== active['h1B][27:0] || r_att !== active['h1C][27:0]) begin
      fail($sformatf("%s: r_pos %h r_att %h", label, r_pos, r_att));
    end
    if (photon_offset !== active['h20]) begin
      fail($sformatf("%s: photon_offset %h", label, photon_offset));
    end
    for (int i = 0; i < 9; i++) begin
      if (warp_a_left[24*i +: 24] !== active['h40 + i][23:0] || warp_b_left[24*i +: 24] !== active['h49 + i][23:0]
          || warp_a_right[24*i +: 24] !== active['h52 + i][23:0]
          || warp_b_right[24*i +: 24] !== active['h5B + i][23:0]) begin
        fail($sformatf("%s: matrix entry %0d", label, i));
      end
    end
    if (filter_commit_pending !== filter_pending || warp_commit_pending !== warp_pending) begin
      fail($sformatf("%s: pending %b %b", label, filter_commit_pending, warp_commit_pending));
    end
  endtask

  // Randomize the status inputs
  task automatic randomize_status();
    newest_seq = 16'($urandom);
    filter_seq = 16'($urandom);
    checkpoint_seq = 16'($urandom);
    caught_up = 1'($urandom);
    replay_active = 1'($urandom);
    meas_pending = 1'($urandom);
    applied_count = 16'($urandom);
    last_target_seq = 16'($urandom);
    dropped_window = 16'($urandom);
    dropped_order = 16'($urandom);
    strobes_ignored = 16'($urandom);
    slices_generated = 16'($urandom);
    reload_count = 16'($urandom);
    for (int i = 0; i < 14; i++) begin
      filter_state[32*i +: 32] = $urandom;
    end
    for (int i = 0; i < 4; i++) begin
      live_q[28*i +: 28] = 28'($urandom);
    end
  endtask

  // Run one clock cycle from a falling edge to the next: drive, update the reference at
  // the rising edge, then check
  task automatic step(input bit request, input bit write, input int address, input logic [31:0] data,
                      input bit filter_take, input bit warp_take, input bit reset, input string label);
    logic [31:0] expected_read;
    bit          take_filter;
    bit          take_warp;
    logic [31:0] shadow_before [int];

    randomize_status();
    rst = reset;
    reg_req = request;
    reg_we = write;
    reg_addr = 16'(address);
    reg_wdata = data;
    filter_commit_take = filter_take;
    warp_commit_take = warp_take;
    @(posedge clk);
    edge_count++;
    expected_read = write ? 32'h0 : read_reference(address);

    if (reset) begin
      reset_reference();
    end else begin
      take_filter = filter_take && filter_pending;
      take_warp = warp_take && warp_pending && warp_pending_edge < edge_count - 1;
      shadow_before = shadow;
      if (request && write && field_mask(address) != 0) begin
        shadow[address] = data & field_mask(address);
      end
      foreach (shadow_before[a]) begin
        if ((take_filter && is_filter(a)) || (take_warp && is_warp(a))) begin
          active[a] = shadow_before[a];
        end
      end
      if (request && write && address == 'h7 && data[1]) begin
        filter_pending = 1'b1;
      end else if (take_filter) begin
        filter_pending = 1'b0;
      end
      if (request && write && address == 'h7 && data[0]) begin
        if (!warp_pending || take_warp) begin
          warp_pending_edge = edge_count;
        end
        warp_pending = 1'b1;
      end else if (take_warp) begin
        warp_pending = 1'b0;
      end
    end

    @(negedge clk);
    if (request && !reset && reg_rdata !== expected_read) begin
      fail($sformatf("%s: read %h from %h, expected %h", label, reg_rdata, address, expected_read));
    end
    check_outputs(label);
  endtask

  function automatic int random_address();
    case ($urandom_range(9))
      0: return $urandom_range('h0, 'h7);
      1: return $urandom_range('h8, 'h3F);
      2, 3, 4: return $urandom_range('h10, 'h20);
      5, 6: return $urandom_range('h40, 'h63);
      7: return $urandom_range('h64, 'h113);
      8: return $urandom_range('h114, 'hFFFF);
      default: return int'({8'($urandom_range(1, 'hFF)), 8'($urandom_range('h0, 'h63))});
    endcase
  endfunction

  // Check that the warp set is exactly one of two snapshots
  function automatic int warp_set_matches(logic [31:0] snapshot [int]);
    foreach (snapshot[a]) begin
      if (is_warp(a) && active[a] !== snapshot[a]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  logic [31:0] old_set [int];
  logic [31:0] new_set [int];
  logic [31:0] value;
  int          errors;
  int          strobe_phase;
  bit          committed;
  bit          last_warp_take;
  longint      commit_edge;

  // Watchdog
  initial begin
    #1ms;
    fail("watchdog");
    $finish;
  end

  initial begin
    passed = 0;
    failed = 0;
    edge_count = 0;
    warp_pending_edge = 0;
    randomize_status();
    @(negedge clk);

    // Reset and read every mapped register
    $display("reg_file_tb: reset values");
    errors = failed;
    reset_reference();
    repeat (4) step(1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b1, "reset");
    for (int address = 0; address <= 'h113; address++) begin
      step(1'b1, 1'b0, address, 0, 1'b0, 1'b0, 1'b0, "reset read");
    end
    if (failed == errors) begin
      passed++;
    end

    // Known values for the reference, checked once
    errors = failed;
    step(1'b1, 1'b0, 'h16, 0, 1'b0, 1'b0, 1'b0, "half_dt");
    if (reg_rdata !== 32'd16777) begin
      fail("HALF_DT reset value");
    end
    step(1'b1, 1'b0, 'h44, 0, 1'b0, 1'b0, 1'b0, "identity");
    if (reg_rdata !== 32'h0010_0000 || warp_a_left[24*4 +: 24] !== 24'h10_0000 || warp_a_left[24*1 +: 24] !== 0) begin
      fail("matrix identity reset");
    end
    if (failed == errors) begin
      passed++;
    end

    // Random traffic with commits, warp takes at least two cycles apart as the strobe rule gives
    $display("reg_file_tb: random traffic");
    for (int n = 0; n < 3000; n++) begin
      int address;
      bit warp_take;
      errors = failed;
      warp_take = !last_warp_take && $urandom_range(7) == 0;
      last_warp_take = warp_take;
      address = random_address();
      if ($urandom_range(15) == 0) begin
        address = 'h7;
      end
      step($urandom_range(3) != 0, $urandom_range(1), address, $urandom, $urandom_range(7) == 0, warp_take, 1'b0,
           $sformatf("traffic %0d", n));
      if (failed == errors) begin
        passed++;
      end
    end

    // Warp commit against the strobe edge
    $display("reg_file_tb: warp commit at the strobe edge");
    for (int distance = -3; distance <= 2; distance++) begin
      errors = failed;
      step(1'b0, 1'b0, 0, 0, 1'b0, 1'b1, 1'b0, "drain");
      step(1'b0, 1'b0, 0, 0, 1'b0, 1'b0, 1'b0, "drain");
      step(1'b0, 1'b0, 0, 0, 1'b0, 1'b1, 1'b0, "drain");
      step(1'b1, 1'b1, 'h20, $urandom, 1'b0, 1'b0, 1'b0, "photon write");
      value = active['h20];

      // The COMMIT write acts at strobe edge 0 plus distance, the take one edge after edge 0
      for (int edge_index = -3; edge_index <= 2; edge_index++) begin
        step(edge_index == distance, 1'b1, 'h7, 32'h1, 1'b0, edge_index == 1, 1'b0, "strobe");
      end
      if ((distance < 0) != (active['h20] !== value)) begin
        fail($sformatf("warp commit written at edge %0d taken %b", distance, active['h20] !== value));
      end
      if (failed == errors) begin
        passed++;
      end
    end

    // Burst of matrix writes across periodic strobes
    $display("reg_file_tb: matrix burst across strobes");
    for (int trial = 0; trial < 8; trial++) begin
      errors = failed;
      for (int s = 0; s < 3; s++) begin
        step(1'b0, 1'b0, 0, 0, 1'b0, s != 1, 1'b0, "settle");
      end
      old_set = active;
      new_set = shadow;
      for (int a = 'h40; a <= 'h63; a++) begin
        new_set[a] = $urandom & 32'h00FF_FFFF;
      end
      new_set['h20] = $urandom;
      strobe_phase = $urandom_range(5);
      committed = 1'b0;
      commit_edge = 0;
      for (int a = 'h20; a <= 'h63 + 8; a++) begin
        bit strobe;
        strobe = (a + strobe_phase) % 6 == 0;
        if (a == 'h20 || (a >= 'h40 && a <= 'h63)) begin
          step(1'b1, 1'b1, a, new_set[a], 1'b0, strobe, 1'b0, "burst");
        end else if (a == 'h64) begin
          step(1'b1, 1'b1, 'h7, 32'h1, 1'b0, strobe, 1'b0, "burst commit");
          commit_edge = edge_count;
        end else begin
          step(1'b0, 1'b0, 0, 0, 1'b0, strobe, 1'b0, "burst idle");
        end
        if (!warp_set_matches(old_set) && !warp_set_matches(new_set)) begin
          fail($sformatf("trial %0d: torn warp set after address %h", trial, a));
        end
        if (warp_set_matches(new_set) && !committed) begin
          committed = 1'b1;
          if (!strobe || commit_edge == 0 || commit_edge >= edge_count - 1) begin
            fail($sformatf("trial %0d: new set taken without a strobe after the commit", trial));
          end
        end
      end
      if (!committed) begin
        fail($sformatf("trial %0d: new set never taken", trial));
      end
      if (failed == errors) begin
        passed++;
      end
    end

    // Filter commit at a sample boundary
    $display("reg_file_tb: filter commit");
    errors = failed;
    step(1'b0, 1'b0, 0, 0, 1'b1, 1'b0, 1'b0, "drain");
    for (int a = 'h10; a <= 'h1C; a++) begin
      step(1'b1, 1'b1, a, $urandom, 1'b0, 1'b0, 1'b0, "filter write");
    end
    step(1'b0, 1'b0, 0, 0, 1'b1, 1'b0, 1'b0, "take without pending");
    if (active['h10] == shadow['h10] && active['h1C] == shadow['h1C]) begin
      fail("filter set taken without a commit");
    end
    step(1'b1, 1'b1, 'h7, 32'h2, 1'b1, 1'b0, 1'b0, "commit with take");
    if (!filter_pending) begin
      fail("commit written with a take is not pending");
    end
    step(1'b0, 1'b0, 0, 0, 1'b1, 1'b0, 1'b0, "take");
    for (int a = 'h10; a <= 'h1C; a++) begin
      if (active[a] !== shadow[a]) begin
        fail($sformatf("filter register %h not committed", a));
      end
    end
    if (failed == errors) begin
      passed++;
    end

    // Reset in mid-traffic and an access right after it
    $display("reg_file_tb: reset in mid-traffic");
    for (int n = 0; n < 40; n++) begin
      errors = failed;
      for (int i = 0; i < n % 7; i++) begin
        step(1'b1, 1'b1, random_address(), $urandom, 1'b0, 1'b0, 1'b0, "before reset");
      end
      step(1'b1, 1'b1, 'h7, 32'h3, 1'b0, 1'b0, 1'b0, "commit before reset");
      for (int i = 0; i < 4; i++) begin
        step(i == n % 4, 1'b1, 'h40, $urandom, 1'b1, 1'b1, 1'b1, "in reset");
      end
      step(1'b1, n % 2, $urandom_range('h10, 'h20), $urandom, 1'b0, 1'b0, 1'b0, "first after reset");
      step(1'b1, 1'b0, 'h7, 0, 1'b0, 1'b0, 1'b0, "pending after reset");
      if (failed == errors) begin
        passed++;
      end
    end

    $display("reg_file_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reg_file_tb: failed");
    end
    $finish;
  end

endmodule
