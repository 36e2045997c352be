// MAC engine unit testbench

`timescale 1ns / 1ps

module mac_engine_tb;
  import olney_pkg::*;
  import fixed_pkg::*;
  import nominal_model_pkg::*;
  import cov_model_pkg::*;

  parameter int LANES = 6;
  localparam int PROPAGATIONS = 60;
  localparam int RANK_UPDATES = 24;
  localparam int TIMEOUT_CYCLES = 400000;

  logic              clk;
  logic              rst;
  logic              scan_en;
  logic              mc_start;
  logic [3:0]        mc_op;
  logic              mc_busy;
  logic              mc_done;
  logic [33*28-1:0]  np_f;
  logic [15*28-1:0]  q_diag;
  logic              st_out_valid;
  logic              st_out_ready;
  logic [27:0]       st_out_data;
  logic              st_in_valid;
  logic              st_in_ready;
  logic [27:0]       st_in_data;
  logic              mm_read_req;
  logic [3:0]        mm_read_row;
  logic [3:0]        mm_read_col;
  logic              mm_read_valid;
  logic [27:0]       mm_read_data;
  logic              mm_gain_write;
  logic [3:0]        mm_gain_index;
  logic [27:0]       mm_gain_data;
  logic              mm_rank_start;
  logic              mm_rank_done;

  mac_engine #(
    .LANES (LANES)
  ) dut (
    .*
  );

  banks_t model;
  int     errors;
  int     cycle;
  int     propagate_cycles;
  int     longest_propagate;
  int     done_count;
  int     rank_done_count;
  real    worst_real_error;
  int     real_checks;

  // Clock, cycle count and watchdog
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $error("mac_engine_tb: watchdog after %0d cycles", cycle);
      $finish;
    end
  end

  // Count done pulses to catch a pulse from the wrong operation
  always @(posedge clk) begin
    if (!rst && mc_done) begin
      done_count <= done_count + 1;
    end
    if (!rst && mm_rank_done) begin
      rank_done_count <= rank_done_count + 1;
    end
  end

  // Draw a signed word in [-range, range]
  function automatic word_t random_word(input int range);
    longint span;
    span = 2 * longint'(range) + 1;
    return word_t'(longint'($urandom) % span - range);
  endfunction

  function automatic cov_t random_cov(input int range);
    cov_t p;
    for (int w = 0; w < 120; w++) begin
      p[w] = random_word(range);
    end
    return p;
  endfunction

  function automatic int largest_word(input cov_t p);
    int largest;
    largest = 0;
    for (int w = 0; w < 120; w++) begin
      if (p[w] > largest) begin
        largest = p[w];
      end
      if (-p[w] > largest) begin
        largest = -p[w];
      end
    end
    return largest;
  endfunction

  function automatic coefficients_t random_f(input int range);
    coefficients_t f;
    for (int k = 0; k < 33; k++) begin
      f[k] = random_word(range);
    end
    for (int k = 0; k < 3; k++) begin
      f[4 * k] = sat28(wide_t'(f[4 * k]) + wide_t'(F_UNIT));
    end
    return f;
  endfunction

  // Odd multiples of half an LSB, so that many products round at exactly one half
  function automatic coefficients_t half_f(input int shift);
    coefficients_t f;
    for (int k = 0; k < 33; k++) begin
      f[k] = word_t'((2 * $urandom_range(0, 15) + 1) * (1 << shift));
      if ($urandom_range(0, 1) == 1) begin
        f[k] = -f[k];
      end
    end
    return f;
  endfunction

  function automatic diag_t random_diag(input int range);
    diag_t d;
    for (int k = 0; k < 15; k++) begin
      d[k] = random_word(range);
    end
    return d;
  endfunction

  // Run one operation and wait for its done pulse
  task automatic run_op(input logic [3:0] op, output int cycles);
    int started;
    int previous;
    previous = done_count;
    @(negedge clk);
    mc_op = op;
    mc_start = 1'b1;
    @(negedge clk);
    started = cycle;
    mc_start = 1'b0;
    if (!mc_busy) begin
      $error("mac_engine_tb: mc_busy low after the start of operation %0d", op);
      errors++;
    end
    while (!mc_done) begin
      @(negedge clk);
    end
    cycles = cycle - started + 1;
    if (mc_busy) begin
      $error("mac_engine_tb: mc_busy high with mc_done");
      errors++;
    end
    @(negedge clk);
    if (done_count != previous + 1) begin
      $error("mac_engine_tb: %0d done pulses for one operation", done_count - previous);
      errors++;
    end
  endtask

  // Stream the working region out and compare it
  task automatic stream_out_check(input cov_t expected, input string label, input int stall_percent);
    int cycles;
    int received;
    int mismatches;
    received = 0;
    mismatches = 0;
    fork
      run_op(MC_STREAM_OUT, cycles);
      begin
        while (received < 120) begin
          @(negedge clk);
          st_out_ready = ($urandom_range(0, 99) >= stall_percent);
          @(posedge clk);
          if (st_out_valid && st_out_ready) begin
            if (st_out_data !== expected[received]) begin
              if (mismatches < 5) begin
                $error("mac_engine_tb: %s word %0d is %0d, model %0d", label, received,
                       signed'(st_out_data), expected[received]);
              end
              mismatches++;
            end
            received++;
          end
        end
        @(negedge clk);
        st_out_ready = 1'b0;
      end
    join
    if (stall_percent == 0 && cycles > 130) begin
      $error("mac_engine_tb: stream-out took %0d cycles without stalls", cycles);
      errors++;
    end
    errors += mismatches;
  endtask

  // Stream a covariance into the working region
  task automatic stream_in(input cov_t value, input int gap_percent);
    int cycles;
    int sent;
    sent = 0;
    fork
      run_op(MC_STREAM_IN, cycles);
      begin
        while (sent < 120) begin
          @(negedge clk);
          st_in_valid = ($urandom_range(0, 99) >= gap_percent);
          st_in_data = value[sent];
          @(posedge clk);
          if (st_in_valid && st_in_ready) begin
            sent++;
          end
        end
        @(negedge clk);
        st_in_valid = 1'b0;
        @(posedge clk);
        if (st_in_ready) begin
          $error("mac_engine_tb: st_in_ready high after 120 words");
          errors++;
        end
      end
    join
  endtask

  // One propagation against the model
  task automatic propagate(input coefficients_t f, input diag_t q);
    int cycles;
    cov_t expected;
    np_f = f;
    q_diag = q;
    run_op(MC_PROPAGATE, cycles);
    np_f = 'x;
    propagate_cycles = cycles;
    if (cycles != cov_schedule_pkg::PROPAGATE_STEPS[LANES - 4] + cov_schedule_pkg::ENGINE_OVERHEAD) begin
      $error("mac_engine_tb: propagation took %0d cycles, the schedule %0d", cycles,
             cov_schedule_pkg::PROPAGATE_STEPS[LANES - 4] + cov_schedule_pkg::ENGINE_OVERHEAD);
      errors++;
    end
    if (cycles > longest_propagate) begin
      longest_propagate = cycles;
    end
    expected = cov_propagate(working(model), f, q);
    model = set_working(model, expected);
  endtask

  // Compare the model with exact arithmetic on small values
  task automatic check_against_reals(input cov_t p, input coefficients_t f, input diag_t q);
    real fr [15][15];
    real a [15][15];
    cov_t updated;
    updated = cov_propagate(p, f, q);
    for (int i = 0; i < 15; i++) begin
      for (int j = 0; j < 15; j++) begin
        fr[i][j] = (i == j && i >= 3) ? 1.0 : 0.0;
      end
    end
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < 3; k++) begin
        fr[i][k] = real'(f[3 * i + k]) / 33554432.0;
        fr[3 + i][k] = real'(f[12 + 3 * i + k]) / 33554432.0;
        fr[3 + i][12 + k] = real'(f[21 + 3 * i + k]) / 33554432.0;
      end
      fr[i][9 + i] = real'(f[9 + i]) / 33554432.0;
      fr[6 + i][3 + i] = real'(f[30 + i]) / 33554432.0;
    end
    for (int i = 0; i < 15; i++) begin
      for (int l = 0; l < 15; l++) begin
        a[i][l] = 0.0;
        for (int k = 0; k < 15; k++) begin
          a[i][l] += fr[i][k] * real'(cov_word(p, k, l));
        end
      end
    end
    for (int i = 0; i < 15; i++) begin
      for (int j = i; j < 15; j++) begin
        real exact;
        real difference;
        exact = (i == j) ? real'(q[i]) : 0.0;
        for (int l = 0; l < 15; l++) begin
          exact += a[i][l] * fr[j][l];
        end
        difference = real'(cov_word(updated, i, j)) - exact;
        if (difference < 0.0) begin
          difference = -difference;
        end
        if (difference > worst_real_error) begin
          worst_real_error = difference;
        end
      end
    end
  endtask

  // Rank-one update through the measurement port
  task automatic rank_update(input int row, input diag_t negative_gain);
    diag_t expected_row;
    int previous;
    expected_row = cov_row(working(model), row);
    for (int a = 0; a < 15; a++) begin
      @(negedge clk);
      mm_read_req = 1'b1;
      mm_read_row = 4'(row);
      mm_read_col = 4'(a);
      @(negedge clk);
      mm_read_req = 1'b0;
      mm_read_row = 'x;
      mm_read_col = 'x;
      while (!mm_read_valid) begin
        @(negedge clk);
      end
      if (mm_read_data !== expected_row[a]) begin
        $error("mac_engine_tb: P(%0d,%0d) read as %0d, model %0d", row, a, signed'(mm_read_data), expected_row[a]);
        errors++;
      end
    end
    for (int a = 0; a < 15; a++) begin
      @(negedge clk);
      mm_gain_write = 1'b1;
      mm_gain_index = 4'(a);
      mm_gain_data = negative_gain[a];
    end
    @(negedge clk);
    mm_gain_write = 1'b0;
    previous = rank_done_count;
    mm_rank_start = 1'b1;
    @(negedge clk);
    mm_rank_start = 1'b0;
    while (!mm_rank_done) begin
      @(negedge clk);
    end
    @(negedge clk);
    if (rank_done_count != previous + 1) begin
      $error("mac_engine_tb: %0d rank done pulses for one update", rank_done_count - previous);
      errors++;
    end
    model = set_working(model, cov_rank_one(working(model), expected_row, negative_gain));
  endtask

  // Test sequence
  initial begin
    int cycles;
    int previous;
    errors = 0;
    cycle = 0;
    done_count = 0;
    rank_done_count = 0;
    longest_propagate = 0;
    worst_real_error = 0.0;
    real_checks = 0;
    rst = 1'b1;
    scan_en = 1'b0;
    mc_start = 1'b0;
    mc_op = MC_INIT;
    np_f = 'x;
    q_diag = '0;
    st_out_ready = 1'b0;
    st_in_valid = 1'b0;
    st_in_data = '0;
    mm_read_req = 1'b0;
    mm_read_row = '0;
    mm_read_col = '0;
    mm_gain_write = 1'b0;
    mm_gain_index = '0;
    mm_gain_data = '0;
    mm_rank_start = 1'b0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    $display("mac_engine_tb: LANES %0d", LANES);

    // INIT and both regions
    run_op(MC_INIT, cycles);
    model.pointer = 1'b0;
    model.region[0] = cov_init(default_p0_diag());
    stream_out_check(working(model), "init", 0);
    run_op(MC_COPY, cycles);
    model = banks_copy(model);
    run_op(MC_SWAP, cycles);
    model = banks_swap(model);
    stream_out_check(working(model), "copy", 30);
    $display("mac_engine_tb: init, copy, swap and stream-out checked");

    // Stream in and out with gaps and stalls
    stream_in(random_cov(0), 30);
    model = set_working(model, random_cov(0));
    stream_out_check(working(model), "stream-in of zeros", 0);
    begin
      cov_t value;
      value = random_cov(1 << 27);
      stream_in(value, 25);
      model = set_working(model, value);
      stream_out_check(working(model), "stream-in", 40);
    end
    $display("mac_engine_tb: stream-in checked");

    // Propagations: small values, then full-range values that saturate
    for (int n = 0; n < PROPAGATIONS; n++) begin
      int p_range;
      int f_range;
      cov_t value;
      coefficients_t f;
      diag_t q;
      p_range = (n < PROPAGATIONS / 2) ? (1 << 20) : (1 << 27);
      f_range = (n < PROPAGATIONS / 2) ? (1 << 21) : (1 << 27);
      if (n % 10 == 0) begin
        value = random_cov(p_range);
        stream_in(value, 0);
        model = set_working(model, value);
      end
      f = (n % 3 == 1) ? half_f(20) : random_f(f_range);
      q = random_diag(1 << 20);
      if (n < PROPAGATIONS / 2 && n % 3 != 1 && largest_word(working(model)) < (1 << 24)) begin
        check_against_reals(working(model), f, q);
        real_checks++;
      end
      propagate(f, q);
      if (n % 5 == 4) begin
        stream_out_check(working(model), $sformatf("propagation %0d", n), 20);
      end
      if (n % 20 == 7) begin
        run_op(MC_COPY, cycles);
        model = banks_copy(model);
      end
      if (n % 20 == 13) begin
        run_op(MC_SWAP, cycles);
        model = banks_swap(model);
        stream_out_check(working(model), "checkpoint", 0);
      end
    end
    $display("mac_engine_tb: %0d propagations checked, up to %0d cycles from mc_start to mc_done",
             PROPAGATIONS, longest_propagate);
    $display("mac_engine_tb: model against exact arithmetic on %0d propagations, worst %0.3f LSB", real_checks,
             worst_real_error);
    if (real_checks < 5) begin
      $error("mac_engine_tb: only %0d propagations compared with exact arithmetic", real_checks);
      errors++;
    end
    if (worst_real_error > 4.0) begin
      $error("mac_engine_tb: model error %0.3f LSB exceeds 4", worst_real_error);
      errors++;
    end

    // Rank-one updates, small then full-range gains
    for (int n = 0; n < RANK_UPDATES; n++) begin
      cov_t value;
      int row;
      value = random_cov((n < RANK_UPDATES / 2) ? (1 << 24) : (1 << 27));
      stream_in(value, 10);
      model = set_working(model, value);
      row = (n % 3 == 2) ? $urandom_range(0, 14) : $urandom_range(0, 8);
      if (n % 4 == 1) begin
        coefficients_t gains;
        gains = half_f(17);
        rank_update(row, gains[14:0]);
      end else begin
        rank_update(row, random_diag((n < RANK_UPDATES / 2) ? (1 << 22) : (1 << 27)));
      end
      stream_out_check(working(model), $sformatf("rank-one update %0d", n), 10);
    end
    $display("mac_engine_tb: %0d rank-one updates checked", RANK_UPDATES);

    // A propagation right after each kind of operation
    previous = done_count;
    propagate(random_f(1 << 21), random_diag(1 << 20));
    stream_out_check(working(model), "last propagation", 0);

    if (done_count - previous != 2) begin
      $error("mac_engine_tb: done pulses %0d, expected 2", done_count - previous);
      errors++;
    end
    if (errors == 0) begin
      $display("mac_engine_tb: PASS (LANES %0d, propagation %0d cycles)", LANES, propagate_cycles);
    end else begin
      $display("mac_engine_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
