// imu_in unit testbench

module imu_in_tb;
  import olney_pkg::*;
  import filter_model_pkg::*;

  localparam int SAMPLES = 70000;

  logic         clk;
  logic         rst;
  logic         rst_early;
  logic         imu_valid;
  logic [127:0] imu_data;
  logic         imu_ready;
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

  imu_in dut (.*);

  // checker's copy of the unit, values after the last edge
  logic         model_on;
  logic         m_ready;
  logic         m_accepted;
  logic         m_stage;
  logic         m_busy;
  logic         m_hold;
  logic         m_offered;
  logic         m_have;
  logic         m_full;
  seq_t         m_newest;
  logic [31:0]  m_time;
  logic [31:0]  m_offset;
  logic         m_ring_we;
  logic         m_smp_valid;
  logic [127:0] m_data;
  logic [31:0]  m_arrival;
  logic [31:0]  m_core_time;
  logic         n_ready;
  logic         n_accepted;
  logic         n_hold;
  logic         imu_ready_taken;

  int errors;
  int cycle;
  int accepted_count;
  int bound_count;
  int hold_cycles;
  int reset_count;
  int live_countdown;
  int lag;
  logic [31:0] stamp;

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // Report a mismatch
  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Compare the unit with the model, then step the model
  always @(posedge clk) begin
    logic [31:0] new_offset;
    cycle++;
    if (model_on) begin
      if (imu_ready !== m_ready) begin
        fail($sformatf("imu_ready %b, expected %b", imu_ready, m_ready));
      end
      if (!rst) begin
        if (core_time !== m_time) begin
          fail($sformatf("core_time %0d, expected %0d", core_time, m_time));
        end
        if (newest_seq !== m_newest || have_sample !== m_have) begin
          fail($sformatf("newest_seq %0d have %b, expected %0d %b", newest_seq, have_sample, m_newest, m_have));
        end
        if (oldest_seq !== oldest_stored(m_full, m_newest)) begin
          fail($sformatf("oldest_seq %0d, expected %0d", oldest_seq, oldest_stored(m_full, m_newest)));
        end
        if (ring_we !== m_ring_we) begin
          fail("ring_we");
        end
        if (sample_offered !== m_offered) begin
          fail($sformatf("sample_offered %b, expected %b", sample_offered, m_offered));
        end
        if (m_ring_we && (ring_waddr !== 10'(m_newest + 16'd1) || ring_wdata !== m_data)) begin
          fail("ring write address or data");
        end
        if (smp_valid !== m_smp_valid) begin
          fail("smp_valid");
        end
        if (m_smp_valid && (smp_data !== m_data || smp_seq !== m_newest || smp_core_time !== m_core_time)) begin
          fail($sformatf("forwarded sample: seq %0d time %h, expected %0d %h", smp_seq, smp_core_time,
                         m_newest, m_core_time));
        end
      end
    end

    // step
    if (rst) begin
      model_on = 1'b1;
      m_ready = 1'b0;
      m_accepted = 1'b0;
      m_stage = 1'b0;
      m_busy = 1'b0;
      m_hold = 1'b0;
      m_offered = 1'b0;
      m_have = 1'b0;
      m_full = 1'b0;
      m_newest = SEQ_NONE;
      m_time = '0;
      m_ring_we = 1'b0;
      m_smp_valid = 1'b0;
    end
    else if (model_on) begin
      n_ready = imu_ready_next(rst_early, m_ready, m_accepted, m_busy, m_hold);
      n_accepted = imu_valid && m_ready;
      n_hold = imu_hold(m_have, m_newest, oldest_needed_seq);
      if (m_accepted) begin
        m_busy = 1'b1;
      end
      else if (live_done) begin
        m_busy = 1'b0;
      end
      m_smp_valid = m_stage;
      if (m_stage) begin
        new_offset = offset_update(!m_have, m_offset, m_arrival, m_data[127:96], olney_pkg::CYCLES_PER_US);
        if (m_have && new_offset == m_offset + 32'd8) begin
          bound_count++;
        end
        m_offset = new_offset;
        m_core_time = sample_core_time(new_offset, m_data[127:96], olney_pkg::CYCLES_PER_US);
        m_newest = m_newest + 16'd1;
        m_have = 1'b1;
        if (m_newest == 16'd1023) begin
          m_full = 1'b1;
        end
      end
      m_stage = m_accepted;
      m_ring_we = m_accepted;
      if (m_ready) begin
        m_data = imu_data;
        m_arrival = m_time;
      end
      if (n_accepted) begin
        accepted_count++;
      end
      if (m_hold) begin
        hold_cycles++;
      end
      m_offered = imu_valid;
      m_ready = n_ready;
      m_accepted = n_accepted;
      m_hold = n_hold;
      m_time = m_time + 32'd1;
    end
  end

  // Sensor hub: hold each sample until it is taken
  always @(negedge clk) begin
    if (imu_valid && imu_ready_taken) begin
      imu_valid <= 1'b0;
    end
    if ((!imu_valid || imu_ready_taken) && $urandom_range(3) == 0) begin
      case ($urandom_range(9))
        0: stamp = $urandom;
        1, 2, 3: stamp = stamp;
        4, 5: stamp = stamp + 32'd1;
        default: stamp = stamp + 32'd125;
      endcase
      imu_valid <= 1'b1;
      imu_data <= {stamp, 32'($urandom), 32'($urandom), 32'($urandom)};
    end
  end

  always @(posedge clk) begin
    imu_ready_taken <= imu_valid && imu_ready;
  end

  // live_att: live_done some cycles after each forwarded sample
  always @(negedge clk) begin
    live_done <= 1'b0;
    if (live_countdown > 0) begin
      live_countdown--;
      if (live_countdown == 0) begin
        live_done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (smp_valid) begin
      live_countdown = 1 + $urandom_range(40);
    end
  end

  // Filter: the oldest needed sample moves around the hold boundary
  always @(negedge clk) begin
    if ($urandom_range(63) == 0) begin
      if ($urandom_range(3) == 0) begin
        lag = 1020 + $urandom_range(8);
      end
      else begin
        lag = $urandom_range(1022);
      end
    end
    oldest_needed_seq <= newest_seq + 16'd1 - 16'(lag);
  end

  // Reset for four cycles as the synchronizer gives it
  task automatic apply_reset();
    @(negedge clk);
    rst_early <= 1'b1;
    @(negedge clk);
    rst <= 1'b1;
    repeat (3) @(negedge clk);
    rst_early <= 1'b0;
    @(negedge clk);
    rst <= 1'b0;
    reset_count++;
  endtask

  initial begin
    rst = 1'b1;
    rst_early = 1'b1;
    imu_valid = 1'b0;
    imu_data = '0;
    live_done = 1'b0;
    oldest_needed_seq = '0;
    stamp = 32'hFFFF_0000;
    lag = 0;
    repeat (4) @(negedge clk);
    rst_early <= 1'b0;
    @(negedge clk);
    rst <= 1'b0;

    // Reset in mid-traffic
    $display("imu_in_tb: resets in traffic");
    repeat (3) begin
      repeat (200 + $urandom_range(300)) @(negedge clk);
      apply_reset();
    end

    // Long run through the ring and the sample number wrap
    $display("imu_in_tb: %0d samples", SAMPLES);
    while (accepted_count < SAMPLES && cycle < 100 * SAMPLES) begin
      @(negedge clk);
      if (accepted_count % 10000 == 0 && imu_ready_taken) begin
        $display("imu_in_tb: %0d samples accepted", accepted_count);
      end
    end
    repeat (50) @(negedge clk);

    $display("imu_in_tb: accepted %0d, bound taken %0d, hold cycles %0d, resets %0d",
             accepted_count, bound_count, hold_cycles, reset_count);
    if (accepted_count < SAMPLES) begin
      fail("too few samples accepted");
    end
    if (bound_count == 0 || hold_cycles == 0) begin
      fail("offset bound or hold never exercised");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
