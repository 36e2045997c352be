// Nominal propagation unit testbench
`timescale 1ns / 1ps

module nominal_prop_tb;
  import fixed_pkg::*;
  import nominal_model_pkg::*;
  import olney_pkg::*;

  localparam int PROPAGATE_CYCLES = 98;
  localparam int INJECT_CYCLES = 49;
  localparam int WATCHDOG_CYCLES = 400;

  logic clk;
  logic rst;
  logic scan_en;
  logic np_start;
  logic [2:0] np_op;
  logic [127:0] np_sample;
  logic [447:0] np_load_state;
  logic [419:0] mu_dx;
  logic [53:0] gyro_scale;
  logic [53:0] accel_scale;
  logic [15:0] half_dt;
  logic np_busy;
  logic np_done;
  logic [447:0] np_state;
  logic [923:0] np_f;

  state_t model_working;
  state_t model_checkpoint;
  fmat_t model_f;
  logic model_f_valid;
  int errors;
  int fault;
  int operations;
  int counts [8];
  int cycle;
  int done_pulses;
  int expected_pulses;
  int back_to_back;

  nominal_prop dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .np_start      (np_start),
    .np_op         (np_op),
    .np_sample     (np_sample),
    .np_load_state (np_load_state),
    .mu_dx         (mu_dx),
    .gyro_scale    (gyro_scale),
    .accel_scale   (accel_scale),
    .half_dt       (half_dt),
    .np_busy       (np_busy),
    .np_done       (np_done),
    .np_state      (np_state),
    .np_f          (np_f)
  );

  // Drive the clock
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count done pulses, one per operation
  always @(posedge clk) begin
    if (np_done) begin
      done_pulses <= done_pulses + 1;
    end
  end

  // Report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH at cycle %0d, operation %0d: %s", cycle, operations, message);
    end
  endtask

  // Random word, realistic or any bits
  function automatic word_t random_word(input bit wild, input int span);
    if (wild) begin
      return word_t'($urandom);
    end
    return word_t'($signed($urandom % (2 * span + 1)) - span);
  endfunction

  function automatic state_t random_state(input bit wild);
    state_t state;
    state = reset_state();
    state[0] = QUAT_ONE - word_t'($urandom % 4000000);
    for (int i = 1; i < 4; i++) begin
      state[i] = random_word(1'b0, 30000000);
    end
    for (int i = 4; i < 16; i++) begin
      state[i] = random_word(1'b0, 8000000);
    end
    if (wild) begin
      for (int i = 0; i < 16; i++) begin
        if (($urandom % 3) == 0) begin
          state[i] = random_word(1'b1, 0);
        end
      end
    end
    return state;
  endfunction

  function automatic error_t random_error(input bit wild);
    error_t dx;
    for (int i = 0; i < 15; i++) begin
      dx[i] = random_word(wild, 200000);
    end
    return dx;
  endfunction

  function automatic scale3_t random_scales(input bit wild);
    scale3_t scales;
    for (int i = 0; i < 3; i++) begin
      scales[i] = wild ? scale_t'($urandom) : scale_t'(62000 + ($urandom % 7000));
    end
    return scales;
  endfunction

  // Start one operation and wait for its done pulse
  // Every third operation starts in the done cycle of the one before.
  task automatic run_operation(input logic [2:0] op, input int expected_cycles);
    int waited;
    if (($urandom % 3) != 0) begin
      @(negedge clk);
    end else if (np_done) begin
      back_to_back++;
    end
    np_op = op;
    np_start = 1'b1;
    @(negedge clk);
    np_start = 1'b0;
    np_sample = {$urandom, $urandom, $urandom, $urandom};
    np_load_state = '1;
    waited = 1;

    // a start while busy must be ignored
    if (expected_cycles > 4 && ($urandom % 4) == 0) begin
      np_op = NP_RESET_STATE;
      np_start = 1'b1;
      @(negedge clk);
      np_start = 1'b0;
      waited++;
    end

    while (!np_done) begin
      if (!np_busy) begin
        fail("busy low before done");
      end
      @(negedge clk);
      waited++;
      if (waited > WATCHDOG_CYCLES) begin
        $fatal(1, "watchdog: no done after %0d cycles", waited);
      end
    end
    if (np_busy) begin
      fail("busy high with done");
    end
    if (waited != expected_cycles) begin
      fail($sformatf("operation %0d took %0d cycles, expected %0d", op, waited, expected_cycles));
    end
    expected_pulses++;
  endtask

  // Compare state and F with the model
  task automatic compare(input string what);
    if (np_state !== model_working) begin
      for (int i = 0; i < 16; i++) begin
        if (np_state[28 * i +: 28] !== model_working[i]) begin
          fail($sformatf("%s: state word %0d is %0d, model %0d", what, i,
                         signed'(np_state[28 * i +: 28]), model_working[i]));
        end
      end
    end
    if (model_f_valid && np_f !== model_f) begin
      for (int e = 0; e < 33; e++) begin
        if (np_f[28 * e +: 28] !== model_f[e]) begin
          fail($sformatf("%s: F entry %0d is %0d, model %0d", what, e, signed'(np_f[28 * e +: 28]), model_f[e]));
        end
      end
    end
  endtask

  // Propagate one random sample
  task automatic do_propagate(input bit wild);
    logic [127:0] sample;
    scale3_t gyro;
    scale3_t accel;
    half_dt_t dt;
    step_t expected;
    sample = {$urandom, $urandom, $urandom, $urandom};
    gyro = random_scales(wild);
    accel = random_scales(wild);
    dt = (($urandom % 2) == 0) ? 16'd16777 : half_dt_t'($urandom);
    np_sample = sample;
    gyro_scale = gyro;
    accel_scale = accel;
    half_dt = dt;
    if (fault == 1) begin
      dt = dt + 16'd1;
    end
    expected = propagate(model_working, sample, gyro, accel, dt);
    run_operation(NP_PROPAGATE, PROPAGATE_CYCLES);
    model_working = expected.state;
    model_f = expected.f;
    model_f_valid = 1'b1;
    compare("propagate");
    half_dt = half_dt_t'($urandom);
  endtask

  task automatic do_inject(input bit wild);
    error_t dx;
    dx = random_error(wild);
    mu_dx = dx;
    run_operation(NP_INJECT, INJECT_CYCLES);
    model_working = inject(model_working, dx);
    compare("inject");
  endtask

  task automatic do_simple(input logic [2:0] op, input bit wild);
    state_t state;
    state_t previous;
    state = random_state(wild);
    np_load_state = state;
    previous = model_working;
    run_operation(op, 1);
    case (op)
      NP_SWAP: begin
        model_working = model_checkpoint;
        model_checkpoint = previous;
      end
      NP_COPY: model_checkpoint = model_working;
      NP_LOAD: model_working = state;
      NP_RESET_STATE: model_working = reset_state();
      default: ;
    endcase
    compare("single-cycle operation");
  endtask

  // Reset in the middle of an operation
  task automatic do_reset();
    int delay;
    delay = $urandom % 120;
    @(negedge clk);
    np_op = NP_PROPAGATE;
    np_start = 1'b1;
    @(negedge clk);
    np_start = 1'b0;
    repeat (delay) begin
      if (np_done) begin
        expected_pulses++;
      end
      @(negedge clk);
    end
    if (np_done) begin
      expected_pulses++;
    end
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    if (np_busy || np_done) begin
      fail("busy or done after reset");
    end
    model_working = reset_state();
    model_checkpoint = reset_state();
    model_f_valid = 1'b0;
    compare("reset");
  endtask

  initial begin
    int seed;
    int total;
    seed = 1;
    fault = 0;
    total = 3000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%d", fault));
    void'($value$plusargs("operations=%d", total));
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    done_pulses = 0;
    expected_pulses = 0;
    back_to_back = 0;
    operations = 0;
    for (int i = 0; i < 8; i++) begin
      counts[i] = 0;
    end
    scan_en = 1'b0;
    np_start = 1'b0;
    np_op = '0;
    np_sample = '0;
    np_load_state = '0;
    mu_dx = '0;
    gyro_scale = {3{18'd65536}};
    accel_scale = {3{18'd65536}};
    half_dt = 16'd16777;
    model_f_valid = 1'b0;
    $display("nominal_prop unit test: seed %0d, %0d operations, fault %0d", seed, total, fault);

    // reset
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    model_working = reset_state();
    model_checkpoint = reset_state();
    compare("after reset");

    // random operations
    while (operations < total) begin
      int choice;
      bit wild;
      choice = $urandom % 100;
      wild = ($urandom % 4) == 0;
      if (choice < 40) begin
        do_propagate(wild);
        counts[NP_PROPAGATE]++;
      end else if (choice < 55) begin
        do_inject(wild);
        counts[NP_INJECT]++;
      end else if (choice < 65) begin
        do_simple(NP_SWAP, wild);
        counts[NP_SWAP]++;
      end else if (choice < 75) begin
        do_simple(NP_COPY, wild);
        counts[NP_COPY]++;
      end else if (choice < 88) begin
        do_simple(NP_LOAD, wild);
        counts[NP_LOAD]++;
      end else if (choice < 94) begin
        do_simple(NP_RESET_STATE, wild);
        counts[NP_RESET_STATE]++;
      end else if (choice < 97) begin
        do_simple(3'(6 + ($urandom % 2)), wild);
        counts[6]++;
      end else begin
        do_reset();
        counts[7]++;
      end
      operations++;
      if ((operations % 500) == 0) begin
        $display("  %0d operations, %0d mismatches", operations, errors);
      end
    end

    $display("propagate %0d, inject %0d, swap %0d, copy %0d, load %0d, reset state %0d, unused codes %0d, resets %0d",
             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]);
    $display("cycles from start to done: propagate %0d, inject %0d, others 1", PROPAGATE_CYCLES, INJECT_CYCLES);
    $display("starts in a done cycle: %0d", back_to_back);
    @(negedge clk);
    if (done_pulses != expected_pulses) begin
      fail($sformatf("%0d done pulses for %0d operations", done_pulses, expected_pulses));
    end
    if (errors == 0) begin
      $display("NOMINAL_PROP PASS");
    end else begin
      $display("NOMINAL_PROP FAIL: %0d mismatches", errors);
      $fatal(1, "nominal_prop differs from the model");
    end
    $finish;
  end

endmodule
