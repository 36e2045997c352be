// Measurement update unit testbench

`timescale 1ns / 1ps

module meas_update_tb;
  import olney_pkg::*;
  import fixed_pkg::*;
  import nominal_model_pkg::*;
  import cov_model_pkg::*;
  import meas_model_pkg::*;

  parameter int LANES = 6;
  localparam int UPDATES = 48;
  localparam int TIMEOUT_CYCLES = 2000000;
  localparam real COVARIANCE_ONE = 8388608.0;
  localparam real QUATERNION_ONE = 67108864.0;
  localparam real POSE_QUATERNION_ONE = 1073741824.0;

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
  logic              mu_start;
  logic              mu_done;
  logic [95:0]       pm_pos;
  logic [127:0]      pm_quat;
  logic [16*28-1:0]  np_state;
  logic [27:0]       r_pos;
  logic [27:0]       r_att;
  logic [15*28-1:0]  mu_dx;

  mac_engine #(
    .LANES (LANES)
  ) u_engine (
    .*
  );

  meas_update dut (
    .*
  );

  int  errors;
  int  cycle;
  int  longest_update;
  int  skipped_steps;
  real worst_dx_error;
  real worst_z_error;

  // Clock, cycle count and watchdog
  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $error("meas_update_tb: watchdog after %0d cycles", cycle);
      $finish;
    end
  end

  function automatic word_t random_word(input int range);
    longint span;
    span = 2 * longint'(range) + 1;
    return word_t'(longint'($urandom) % span - range);
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'($urandom) / 4294967295.0;
  endfunction

  function automatic longint round_real(input real value);
    return (value >= 0.0) ? longint'(value + 0.5) : -longint'(-value + 0.5);
  endfunction

  // Covariance L L' + d with moderate entries, in covariance LSBs
  function automatic cov_t random_positive_cov();
    real l [15][15];
    cov_t p;
    for (int i = 0; i < 15; i++) begin
      for (int j = 0; j < 15; j++) begin
        l[i][j] = (j < i) ? uniform(-0.3, 0.3) : ((j == i) ? uniform(0.05, 1.0) : 0.0);
      end
    end
    for (int i = 0; i < 15; i++) begin
      for (int j = i; j < 15; j++) begin
        real s;
        s = 0.0;
        for (int k = 0; k < 15; k++) begin
          s += l[i][k] * l[j][k];
        end
        p[word_index(i, j)] = word_t'(round_real(s * COVARIANCE_ONE));
      end
    end
    return p;
  endfunction

  function automatic cov_t random_cov();
    cov_t p;
    for (int w = 0; w < 120; w++) begin
      p[w] = random_word(1 << 27);
    end
    return p;
  endfunction

  // Hamilton product of real quaternions (w, x, y, z)
  function automatic void quaternion_product(input real a [4], input real b [4], output real c [4]);
    c[0] = a[0] * b[0] - a[1] * b[1] - a[2] * b[2] - a[3] * b[3];
    c[1] = a[0] * b[1] + a[1] * b[0] + a[2] * b[3] - a[3] * b[2];
    c[2] = a[0] * b[2] - a[1] * b[3] + a[2] * b[0] + a[3] * b[1];
    c[3] = a[0] * b[3] + a[1] * b[2] - a[2] * b[1] + a[3] * b[0];
  endfunction

  // Engine operation
  task automatic engine_op(input logic [3:0] op);
    @(negedge clk);
    mc_op = op;
    mc_start = 1'b1;
    @(negedge clk);
    mc_start = 1'b0;
    while (!mc_done) begin
      @(negedge clk);
    end
  endtask

  task automatic stream_in(input cov_t value);
    int sent;
    sent = 0;
    fork
      engine_op(MC_STREAM_IN);
      begin
        while (sent < 120) begin
          @(negedge clk);
          st_in_valid = 1'b1;
          st_in_data = value[sent];
          @(posedge clk);
          if (st_in_ready) begin
            sent++;
          end
        end
        @(negedge clk);
        st_in_valid = 1'b0;
      end
    join
  endtask

  task automatic stream_out(output cov_t value);
    int received;
    received = 0;
    st_out_ready = 1'b1;
    fork
      engine_op(MC_STREAM_OUT);
      begin
        while (received < 120) begin
          @(posedge clk);
          if (st_out_valid) begin
            value[received] = st_out_data;
            received++;
          end
        end
      end
    join
    st_out_ready = 1'b0;
  endtask

  // Exact sequential update in reals, for the realistic cases
  task automatic check_against_reals(input cov_t p_in, input measurement_t z, input error_t dx);
    real p [15][15];
    real x [15];
    real largest;
    for (int i = 0; i < 15; i++) begin
      x[i] = 0.0;
      for (int j = 0; j < 15; j++) begin
        p[i][j] = real'(cov_word(p_in, i, j));
      end
    end
    for (int step = 0; step < 6; step++) begin
      int i;
      real s;
      real innovation;
      real k [15];
      real row [15];
      i = UPDATE_STATE[step];
      s = p[i][i] + real'(signed'((step < 3) ? r_pos : r_att));
      if (s <= 0.0) begin
        continue;
      end
      innovation = real'(z[step]) - x[i];
      for (int a = 0; a < 15; a++) begin
        k[a] = p[a][i] / s;
        row[a] = p[i][a];
      end
      for (int a = 0; a < 15; a++) begin
        x[a] += k[a] * innovation;
        for (int b = 0; b < 15; b++) begin
          p[a][b] -= k[a] * row[b];
        end
      end
    end
    // Judge the error against the largest correction, since P rounds on every step
    largest = 1.0;
    for (int a = 0; a < 15; a++) begin
      if (x[a] > largest) begin
        largest = x[a];
      end
      if (-x[a] > largest) begin
        largest = -x[a];
      end
    end
    for (int a = 0; a < 15; a++) begin
      real difference;
      difference = real'(dx[a]) - x[a];
      if (difference < 0.0) begin
        difference = -difference;
      end
      if (difference / largest > worst_dx_error) begin
        worst_dx_error = difference / largest;
      end
    end
  endtask

  // Test sequence
  initial begin
    errors = 0;
    cycle = 0;
    longest_update = 0;
    skipped_steps = 0;
    worst_dx_error = 0.0;
    worst_z_error = 0.0;
    rst = 1'b1;
    scan_en = 1'b0;
    mc_start = 1'b0;
    mc_op = MC_INIT;
    np_f = '0;
    q_diag = '0;
    st_out_ready = 1'b0;
    st_in_valid = 1'b0;
    st_in_data = '0;
    mu_start = 1'b0;
    pm_pos = '0;
    pm_quat = '0;
    np_state = '0;
    r_pos = R_POSITION_DEFAULT;
    r_att = R_ATTITUDE_DEFAULT;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    engine_op(MC_INIT);
    $display("meas_update_tb: LANES %0d", LANES);

    for (int n = 0; n < UPDATES; n++) begin
      cov_t p;
      cov_t p_out;
      state_t state;
      real nominal [4];
      real delta [4];
      real measured [4];
      real angle [3];
      real norm;
      logic realistic;
      int kind;
      meas_result_t expected;
      measurement_t z;
      int started;

      // Cases: realistic, random words, random noise, position errors at the
      // saturation limit, saturating gains, and a variance of exactly zero
      kind = n % 8;
      realistic = (kind != 3 && kind < 5);
      p = (kind == 3 || kind == 7) ? random_cov() : random_positive_cov();
      r_pos = (kind == 3 || kind == 4) ? 28'(random_word(1 << 27)) : R_POSITION_DEFAULT;
      r_att = (kind == 3 || kind == 4) ? 28'(random_word(1 << 27)) : R_ATTITUDE_DEFAULT;
      if (kind == 6) begin
        for (int step = 0; step < 6; step++) begin
          for (int a = 0; a < 15; a++) begin
            p[word_index(UPDATE_STATE[step], a)] = (a % 2 == 0) ? 28'sd134217727 : -28'sd134217728;
          end
          p[word_index(UPDATE_STATE[step], UPDATE_STATE[step])] = word_t'($urandom_range(1, 1000));
        end
      end
      if (kind == 7) begin
        r_pos = '0;
        r_att = '0;
        p[word_index(6, 6)] = '0;
        p[word_index(0, 0)] = '0;
      end

      // Nominal state and a pose near it (position error up to 30 mm, attitude up to 10 mrad)
      norm = 0.0;
      for (int c = 0; c < 4; c++) begin
        nominal[c] = uniform(-1.0, 1.0);
        norm += nominal[c] * nominal[c];
      end
      norm = $sqrt(norm);
      for (int c = 0; c < 4; c++) begin
        nominal[c] = nominal[c] / norm;
      end
      state = '0;
      for (int c = 0; c < 4; c++) begin
        state[c] = word_t'(round_real(nominal[c] * QUATERNION_ONE));
      end
      for (int k = 4; k < 16; k++) begin
        state[k] = random_word(1 << 26);
      end
      for (int axis = 0; axis < 3; axis++) begin
        int offset;
        offset = realistic ? $urandom_range(0, 4000) - 2000 : int'($urandom) >>> 8;
        if (kind == 5) begin
          offset = (axis == 0) ? 65535 : ((axis == 1) ? 65536 : ((n % 16 == 5) ? -65536 : -65537));
        end
        pm_pos[32 * axis +: 32] = 32'(signed'(state[POSITION_WORD + axis]) + offset);
      end
      for (int axis = 0; axis < 3; axis++) begin
        angle[axis] = realistic ? uniform(-0.01, 0.01) : uniform(-0.5, 0.5);
      end
      delta[0] = 1.0;
      for (int axis = 0; axis < 3; axis++) begin
        delta[1 + axis] = 0.5 * angle[axis];
      end
      norm = $sqrt(1.0 + delta[1] * delta[1] + delta[2] * delta[2] + delta[3] * delta[3]);
      for (int c = 0; c < 4; c++) begin
        delta[c] = delta[c] / norm;
      end
      quaternion_product(nominal, delta, measured);
      if (n % 3 == 1) begin
        for (int c = 0; c < 4; c++) begin
          measured[c] = -measured[c];
        end
      end
      for (int c = 0; c < 4; c++) begin
        pm_quat[32 * c +: 32] = 32'(round_real(measured[c] * POSE_QUATERNION_ONE));
      end
      np_state = state;

      // Measurement vector against reals
      z = measurement_vector(state, pm_pos, pm_quat);
      if (realistic) begin
        for (int axis = 0; axis < 3; axis++) begin
          real difference;
          difference = real'(z[3 + axis]) - 2.0 * 32.0 * COVARIANCE_ONE * delta[1 + axis];
          if (difference < 0.0) begin
            difference = -difference;
          end
          if (difference > worst_z_error) begin
            worst_z_error = difference;
          end
        end
      end

      // Run the update on the engine
      stream_in(p);
      @(negedge clk);
      mu_start = 1'b1;
      @(negedge clk);
      mu_start = 1'b0;
      started = cycle;
      while (!mu_done) begin
        @(negedge clk);
      end
      if (cycle - started > longest_update) begin
        longest_update = cycle - started;
      end
      expected = meas_update(p, state, pm_pos, pm_quat, r_pos, r_att);
      for (int a = 0; a < 15; a++) begin
        if (mu_dx[28 * a +: 28] !== expected.dx[a]) begin
          $error("meas_update_tb: update %0d dx[%0d] is %0d, model %0d", n, a, signed'(mu_dx[28 * a +: 28]),
                 expected.dx[a]);
          errors++;
        end
      end
      stream_out(p_out);
      for (int w = 0; w < 120; w++) begin
        if (p_out[w] !== expected.p[w]) begin
          if (errors < 20) begin
            $error("meas_update_tb: update %0d P word %0d is %0d, model %0d", n, w, p_out[w], expected.p[w]);
          end
          errors++;
        end
      end
      for (int step = 0; step < 6; step++) begin
        int i;
        i = UPDATE_STATE[step];
        if (wide_t'(cov_word(p, i, i)) + wide_t'(signed'((step < 3) ? r_pos : r_att)) <= 0) begin
          skipped_steps++;
        end
      end
      if (realistic) begin
        check_against_reals(p, z, expected.dx);
      end
      if (n % 10 == 9) begin
        $display("meas_update_tb: %0d updates checked", n + 1);
      end
    end

    $display("meas_update_tb: longest update %0d cycles, %0d scalar steps skipped for a variance not above zero",
             longest_update, skipped_steps);
    $display("meas_update_tb: attitude error against reals, worst %0.2f LSB", worst_z_error);
    $display("meas_update_tb: dx against exact sequential update, worst %0.2e of the largest correction",
             worst_dx_error);
    if (worst_z_error > 64.0) begin
      $error("meas_update_tb: attitude error differs from reals by %0.2f LSB", worst_z_error);
      errors++;
    end
    if (worst_dx_error > 1.0e-3) begin
      $error("meas_update_tb: dx differs from the exact update by %0.2e of the largest correction", worst_dx_error);
      errors++;
    end
    if (skipped_steps == 0) begin
      $error("meas_update_tb: no skipped step was exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("meas_update_tb: PASS (LANES %0d, %0d updates)", LANES, UPDATES);
    end else begin
      $display("meas_update_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
