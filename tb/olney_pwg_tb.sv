// Olney-PWG top-level testbench
//
// Named checks
//   R1        window edge: ages 1023 and 1024 served, 1025 dropped, a sample during the search
//   R3        late latch at edge -1 and edge 0
//   R4        held imu_valid, two samples before a strobe
//   R5        core reset in each cycle of a register transfer
//   R6        transfers after a reset edge
//   R7        sustained propagation cycles
//   R8        matrix writes straddling a strobe
//   F34       photon time at the core clock's own rate
//   CASE1     every stored target served
//   CASE2     back-to-back samples around a strobe in a replay
//   CASE3     timestamp wrap
//   CASE4     held sample extrapolation

module olney_pwg_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tb_register_pkg::*;
  import tb_scoreboard_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam real CFG_PERIOD_NS = 10.0;

  // ports
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic imu_valid;
  logic imu_ready;
  logic [127:0] imu_data;
  logic pose_valid;
  logic pose_ready;
  logic [255:0] pose_data;
  logic slice_strobe;
  logic [6:0] slice_index;
  logic [431:0] warp_homography;
  logic [6:0] warp_slice;
  logic cfg_req;
  logic cfg_we;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  olney_pwg dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .imu_valid(imu_valid),
    .imu_ready(imu_ready),
    .imu_data(imu_data),
    .pose_valid(pose_valid),
    .pose_ready(pose_ready),
    .pose_data(pose_data),
    .slice_strobe(slice_strobe),
    .slice_index(slice_index),
    .warp_homography(warp_homography),
    .warp_slice(warp_slice),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int unsigned seed;
  real core_period_ns;
  int cycles_per_us;
  int lanes;
  int error_count;
  tb_scoreboard model;

  // edge counters, updated just before each rising edge
  longint core_edge;
  longint cfg_edge;
  realtime cfg_edge_time;

  // reset pins sampled at each rising edge, bit k = pin k edges ago
  logic [4:0] core_pin_history;
  logic [4:0] cfg_pin_history;
  logic [4:0] core_pin_known;
  logic [4:0] cfg_pin_known;
  logic [31:0] core_time_now;
  longint core_release_edge;
  longint cfg_release_edge;
  realtime core_entry_time;
  longint core_entry_edge;
  int core_reset_count;

  // monitor results
  longint imu_accept_count;
  longint imu_accept_edge;
  longint pose_transfer_edge;
  longint pose_transfer_edge_previous;
  longint pose_accept_count;
  longint warp_load_count;
  longint last_strobe_edge;
  bit strobe_seen;
  logic [431:0] warp_previous;
  logic [6:0] warp_slice_previous;
  logic imu_ready_previous;
  logic cfg_ack_previous;
  logic cfg_req_previous;
  logic [31:0] cfg_rdata_previous;

  // register port agent
  bit cfg_busy;
  bit cfg_abort;
  bit commit_in_flight;

  // test state shared by tasks
  bit strobe_stop;
  int slice_counter;
  bit traffic_stop;
  logic [31:0] traffic_stamp;
  bit burst_active;
  int acked_before_reset;
  int carried_after_reset;
  bit random_core;
  bit random_cfg;

  // pending homography checks
  typedef struct {
    longint load_edge;
    logic [6:0] index;
    tb_scoreboard::expectation_t expected;
  } load_check_t;
  load_check_t load_checks[$];

  // ------------------------------------------------------------------
  // Messages and verdict

  function automatic void fail(input string message);
    error_count++;
    $display("[%0t] BENCH ERROR %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s: %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Clocks

  initial begin
    core_clk = 1'b0;
    core_edge = 0;
    wait (core_period_ns > 0.0);
    forever begin
      #(core_period_ns / 2.0);
      core_edge = core_edge + 1;
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // The cfg clock starts at an odd offset so that its phase against core_clk walks.
  initial begin
    cfg_clk = 1'b0;
    cfg_edge = 0;
    cfg_edge_time = 0;
    #3.7;
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_edge = cfg_edge + 1;
      cfg_edge_time = $realtime;
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Reset edges
  // With three synchronizer stages, a pin low before edge X resets the ready and
  // acknowledge registers at X+2 and the domain at X+3.

  initial begin
    core_pin_history = '0;
    cfg_pin_history = '0;
    core_pin_known = '0;
    cfg_pin_known = '0;
    core_time_now = '0;
    core_release_edge = NEVER;
    cfg_release_edge = NEVER;
    core_reset_count = 0;
  end

  always @(negedge core_rst_n) begin
    core_reset_count++;
  end

  always @(posedge core_rst_n) begin
    core_release_edge = core_edge + 1;
  end

  always @(negedge cfg_rst_n) begin
    cfg_abort = 1'b1;
  end

  always @(posedge cfg_rst_n) begin
    cfg_release_edge = cfg_edge + 1;
  end

  // Domain acts at this edge
  function automatic bit core_functional();
    return core_pin_known[3] && core_pin_history[3];
  endfunction

  function automatic bit core_functional_before();
    return core_pin_known[4] && core_pin_history[4];
  endfunction

  // imu_ready and pose_ready must be low before this edge
  function automatic bit core_transfer_forbidden();
    return (core_pin_known[3] && !core_pin_history[3]) || (core_pin_known[4] && !core_pin_history[4]);
  endfunction

  function automatic bit cfg_functional();
    return cfg_pin_known[3] && cfg_pin_history[3];
  endfunction

  function automatic bit cfg_functional_before();
    return cfg_pin_known[4] && cfg_pin_history[4];
  endfunction

  // ------------------------------------------------------------------
  // Core-side monitor: strobe first, then loads, then transfers

  always @(posedge core_clk) begin : core_monitor
    longint index;
    index = core_edge;
    core_pin_history = {core_pin_history[3:0], core_rst_n === 1'b1};
    core_pin_known = {core_pin_known[3:0], 1'b1};
    core_time_now = core_functional_before() ? core_time_now + 1 : 32'h0;

    // R6: warp outputs zero from the reset edge until the first load after it
    if (core_pin_known[4] && !core_pin_history[4] && (warp_homography !== '0 || warp_slice !== '0)) begin
      fail($sformatf("R6 warp outputs not 0 at edge %0d in the core reset", index));
    end

    // enter reset
    if (!core_functional() && core_functional_before()) begin
      core_entry_time = $realtime;
      core_entry_edge = index;
      model.reset_core();
      load_checks.delete();
      strobe_seen = 1'b0;
    end

    // R6: ready outputs low from the reset edge on
    if (core_transfer_forbidden()) begin
      if (imu_ready !== 1'b0) begin
        fail($sformatf("R6 imu_ready is %b at edge %0d in the core reset", imu_ready, index));
      end
      if (pose_ready !== 1'b0) begin
        fail($sformatf("R6 pose_ready is %b at edge %0d in the core reset", pose_ready, index));
      end
    end

    if (core_functional()) begin
      check_core_outputs(index);
    end

    warp_previous = warp_homography;
    warp_slice_previous = warp_slice;
    imu_ready_previous = imu_ready;
  end

  task automatic check_core_outputs(input longint index);
    bit load_now;
    load_check_t check;

    // known outputs
    if ($isunknown({imu_ready, pose_ready, warp_slice, warp_homography})) begin
      fail($sformatf("unknown core output at edge %0d", index));
    end

    // R4: imu_ready high for one cycle at a time
    if (imu_ready === 1'b1 && imu_ready_previous === 1'b1 && core_functional_before()) begin
      fail($sformatf("R4 imu_ready high in two consecutive cycles at edge %0d", index));
    end

    // slice strobe
    if (slice_strobe === 1'b1) begin
      handle_strobe(index);
    end

    // R3: homographies change only at a load, checked at edge 96
    load_now = 1'b0;
    if (load_checks.size() > 0 && load_checks[0].load_edge == index) begin
      load_now = 1'b1;
      check = load_checks.pop_front();
      warp_load_count++;
      check_load(check, index);
    end
    if (!load_now && core_functional_before()
        && (warp_homography !== warp_previous || warp_slice !== warp_slice_previous)) begin
      fail($sformatf("R3 warp outputs changed at edge %0d without a load", index));
    end

    // sample transfer
    if (imu_valid === 1'b1 && imu_ready === 1'b1) begin
      imu_accept_edge = index;
      imu_accept_count++;
      void'(model.accept_sample(imu_data, core_time_now));
    end

    // pose transfer; pose_ready falls after the edge that follows a transfer
    if (pose_ready === 1'b1 && (pose_transfer_edge == index - 2 || pose_transfer_edge_previous == index - 2)) begin
      fail($sformatf("R4 pose_ready still high at edge %0d, two edges after a transfer", index));
    end
    if (pose_valid === 1'b1 && pose_ready === 1'b1) begin
      pose_accept_count++;
      pose_transfer_edge_previous = pose_transfer_edge;
      pose_transfer_edge = index;
      model.accept_pose(pose_data);
    end
  endtask

  // Strobe accepted unless under 128 cycles after the last accepted one
  task automatic handle_strobe(input longint index);
    load_check_t check;
    if (strobe_seen && index - last_strobe_edge < 128) begin
      model.ignore_strobe();
      return;
    end
    strobe_seen = 1'b1;
    last_strobe_edge = index;
    check.load_edge = index + 96;
    check.index = slice_index;
    check.expected = model.strobe(core_time_now, strobe_commit_state());
    load_checks.push_back(check);
  endtask

  task automatic check_load(input load_check_t check, input longint index);
    int match;
    if (warp_slice !== check.index) begin
      fail($sformatf("warp_slice %0d at edge %0d, expected %0d", warp_slice, index, check.index));
    end
    if (check.expected.overflow) begin
      fail($sformatf("slice %0d at edge %0d has more live-attitude candidates than the scoreboard holds",
                     check.index, index));
    end
    match = model.match_load(check.expected, warp_homography);
    if (match < 0) begin
      fail($sformatf("slice %0d homography at edge %0d matches none of %0d candidates: %s",
                     check.index, index, check.expected.count, model.describe(check.expected, warp_homography)));
    end
  endtask

  // ------------------------------------------------------------------
  // Register port monitor (four-phase rules, R5, R6)

  always @(posedge cfg_clk) begin : cfg_monitor
    longint index;
    index = cfg_edge;
    cfg_pin_history = {cfg_pin_history[3:0], cfg_rst_n === 1'b1};
    cfg_pin_known = {cfg_pin_known[3:0], 1'b1};

    // R6: acknowledge low from the reset edge on
    if (cfg_pin_known[3] && !cfg_pin_history[3] && cfg_ack !== 1'b0) begin
      fail($sformatf("R6 cfg_ack is %b at cfg edge %0d in the cfg reset", cfg_ack, index));
    end

    // R6: read data zero from the reset edge on
    if (cfg_pin_known[4] && !cfg_pin_history[4] && cfg_rdata !== 32'h0) begin
      fail($sformatf("R6 cfg_rdata is 0x%08h at cfg edge %0d in the cfg reset", cfg_rdata, index));
    end

    if (cfg_functional() && cfg_functional_before()) begin
      if (cfg_ack !== 1'b0 && $isunknown({cfg_ack, cfg_rdata})) begin
        fail($sformatf("unknown cfg output at cfg edge %0d", index));
      end
      // the host drops its request when its own reset comes, so skip just after one
      if (cfg_ack === 1'b1 && cfg_ack_previous === 1'b0 && cfg_pin_history == 5'b11111) begin
        if (cfg_req_previous !== 1'b1) begin
          fail($sformatf("cfg_ack rose at cfg edge %0d without a request", index));
        end
      end
      if (cfg_ack === 1'b0 && cfg_ack_previous === 1'b1 && cfg_req_previous === 1'b1) begin
        fail($sformatf("R5 cfg_ack cut short at cfg edge %0d while the request is high", index));
      end
      if (cfg_ack === 1'b1 && cfg_ack_previous === 1'b1 && cfg_rdata !== cfg_rdata_previous) begin
        fail($sformatf("R5 cfg_rdata changed while cfg_ack is high at cfg edge %0d", index));
      end

      // read data holds from one acknowledge to the next
      if ($isunknown(cfg_rdata)) begin
        fail($sformatf("unknown cfg_rdata at cfg edge %0d", index));
      end
      if (cfg_ack !== 1'b1 && cfg_rdata !== cfg_rdata_previous) begin
        fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h at cfg edge %0d with cfg_ack low",
                       cfg_rdata_previous, cfg_rdata, index));
      end
    end

    cfg_ack_previous = cfg_ack;
    cfg_req_previous = cfg_req;
    cfg_rdata_previous = cfg_rdata;
  end

  // ------------------------------------------------------------------
  // Register port agent

  // One four-phase access; aborted by a cfg reset
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, output realtime ack_time);
    int waited;
    while (cfg_busy) begin
      @(negedge cfg_clk);
    end
    cfg_busy = 1'b1;
    done = 1'b0;
    read_data = 'x;
    ack_time = 0;
    @(negedge cfg_clk);
    cfg_abort = 1'b0;
    commit_in_flight = write && address == ADDR_COMMIT && data[0];
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;

    // wait for the acknowledge
    waited = 0;
    while (!cfg_abort) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("no cfg_ack for address 0x%04h", address));
        break;
      end
    end
    if (!cfg_abort && cfg_ack === 1'b1) begin
      read_data = cfg_rdata;
      if (write && cfg_rdata !== 32'h0) begin
        fail($sformatf("cfg_rdata is 0x%08h at the acknowledge of a write to 0x%04h", cfg_rdata, address));
      end
      ack_time = cfg_edge_time - CFG_PERIOD_NS;
      done = 1'b1;
      if (write) begin
        model.write_register(address, data, ack_time);
      end
    end
    commit_in_flight = 1'b0;

    // close the handshake
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    while (!cfg_abort) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("cfg_ack stuck high after address 0x%04h", address));
        break;
      end
    end
    @(negedge cfg_clk);
    cfg_we = 1'b0;
    cfg_busy = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    realtime ack_time;
    cfg_access(1'b1, address, data, ignored, done, ack_time);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit done;
    realtime ack_time;
    cfg_access(1'b0, address, 32'h0, data, done, ack_time);
  endtask

  // Read and compare with an expected value, unless a cfg reset ended the access
  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit done;
    realtime ack_time;
    cfg_access(1'b0, address, 32'h0, data, done, ack_time);
    if (done && data !== expected) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // Warp commit state at a strobe edge: 0 none, 1 pending, 2 undecided
  function automatic int strobe_commit_state();
    if (model.warp_commit_pending()) begin
      return 1;
    end
    return commit_in_flight ? 2 : 0;
  endfunction

  // ------------------------------------------------------------------
  // Stream agents (drive at the falling edge, observe at the rising edge)

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  // Present one sample and wait for its transfer
  task automatic send_sample(input logic [127:0] data, input int limit = 20000);
    longint seen;
    int waited;
    @(negedge core_clk);
    seen = imu_accept_count;
    imu_valid = 1'b1;
    imu_data = data;
    waited = 0;
    while (imu_accept_count == seen) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("sample not accepted in time");
        break;
      end
    end
    imu_valid = 1'b0;
  endtask

  // Present one measurement and wait for its transfer
  task automatic send_pose(input logic [255:0] data, input int limit = 400000);
    longint seen;
    int waited;
    @(negedge core_clk);
    seen = pose_accept_count;
    pose_valid = 1'b1;
    pose_data = data;
    waited = 0;
    while (pose_accept_count == seen) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("measurement not accepted in time");
        break;
      end
    end
    pose_valid = 1'b0;
  endtask

  // Raise the strobe for the next rising edge
  task automatic pulse_strobe(input int index);
    @(negedge core_clk);
    slice_strobe = 1'b1;
    slice_index = 7'(index);
    @(negedge core_clk);
    slice_strobe = 1'b0;
  endtask

  // Wait until every scheduled load is checked
  task automatic drain_loads();
    while (load_checks.size() > 0) begin
      @(negedge core_clk);
    end
  endtask

  // Sample with the next timestamp and random motion
  function automatic logic [127:0] random_sample(input logic [31:0] timestamp, input int rate_range);
    return model.make_sample(timestamp,
                             $urandom_range(2 * rate_range) - rate_range,
                             $urandom_range(2 * rate_range) - rate_range,
                             $urandom_range(2 * rate_range) - rate_range,
                             $urandom_range(400) - 200,
                             $urandom_range(400) - 200,
                             10042 + $urandom_range(200) - 100);
  endfunction

  // Stream samples as fast as they are accepted, one timestamp step apart
  task automatic stream_samples(input int count, inout logic [31:0] timestamp, input int step,
                                input int rate_range);
    for (int i = 0; i < count; i++) begin
      send_sample(random_sample(timestamp, rate_range));
      timestamp = timestamp + 32'(step);
    end
  endtask

  // ------------------------------------------------------------------
  // Filter status

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  // Wait until the filter has caught up, nothing is pending and the live attitude is reloaded
  task automatic settle(input string what, input int limit_cycles = 2000000);
    logic [31:0] status;
    longint start;
    start = core_edge;
    forever begin
      read_status(status);
      if (status[STATUS_CAUGHT_UP] && !status[STATUS_REPLAY] && !status[STATUS_MEAS_PENDING]) begin
        break;
      end
      if (core_edge - start > limit_cycles) begin
        fail($sformatf("%s: filter did not settle, status 0x%08h", what, status));
        return;
      end
      wait_core(400);
    end
    wait_core(200);
    check_state(what);
  endtask

  // Compare status, counters and state with the model
  task automatic check_state(input string what);
    logic [31:0] data;
    logic [31:0] expected;

    // newest sample and filter position
    read_register(ADDR_STATUS, data);
    if (model.have_sample() && data[31:16] !== model.newest_seq()) begin
      fail($sformatf("%s: newest_seq %0d, expected %0d", what, data[31:16], model.newest_seq()));
    end
    read_register(ADDR_FILTER_SEQ, data);
    if (model.have_sample() && data[15:0] !== model.newest_seq()) begin
      fail($sformatf("%s: filter_seq %0d, expected %0d", what, data[15:0], model.newest_seq()));
    end

    // measurement counters
    expect_register(ADDR_MEAS_APPLIED, model.applied_register(), {what, " MEAS_APPLIED"});
    expect_register(ADDR_MEAS_DROPPED, model.dropped_register(), {what, " MEAS_DROPPED"});

    // filter state and live attitude
    model.bring_up_to_date();
    for (int i = 0; i < 16; i++) begin
      expected = model.filter_word(i);
      expect_register(ADDR_FILTER_STATE + 16'(i), expected, $sformatf("%s filter state word %0d", what, i));
    end
    for (int i = 0; i < 4; i++) begin
      read_register(ADDR_LIVE_Q + 16'(i), data);
      expected = model.filter_word(i);
      if (data !== expected) begin
        fail($sformatf("%s: live attitude word %0d is 0x%08h, filter 0x%08h (no reload)", what, i, data, expected));
      end
    end
    model.confirm_reload();
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Drive both resets low from time zero and release them
  task automatic power_up(input int core_cycles = 8);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    imu_valid = 1'b0;
    imu_data = '0;
    pose_valid = 1'b0;
    pose_data = '0;
    slice_strobe = 1'b0;
    slice_index = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cfg_busy = 1'b0;
    cfg_abort = 1'b0;
    wait_cfg(5);
    release_resets_together();
    wait_cfg(4);
  endtask

  task automatic release_resets_together();
    @(posedge core_clk);
    #(core_period_ns * 0.35);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Core reset at a phase (tenths of a cycle after a rising edge), held for some cycles
  task automatic pulse_core_reset(input int phase, input int cycles);
    @(posedge core_clk);
    #(core_period_ns * (real'(phase) + 0.5) / 10.0);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.45);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int phase, input int cycles);
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS * (real'(phase) + 0.5) / 10.0);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.45);
    cfg_rst_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Shared test tasks

  // Wait for the falling edge after rising edge index
  task automatic wait_edge(input longint index);
    while (core_edge < index) begin
      @(negedge core_clk);
    end
  endtask

  // Strobe sampled at rising edge index
  task automatic strobe_at(input longint index, input int slice);
    if (core_edge >= index) begin
      fail($sformatf("strobe for edge %0d requested at edge %0d", index, core_edge));
      return;
    end
    wait_edge(index - 1);
    slice_strobe = 1'b1;
    slice_index = 7'(slice);
    @(negedge core_clk);
    slice_strobe = 1'b0;
  endtask

  // Wait until a strobe would be accepted again
  task automatic wait_strobe_spacing();
    if (strobe_seen) begin
      wait_edge(last_strobe_edge + 130);
    end
  endtask

  // Strobe far enough from the last one
  task automatic spaced_strobe(input int slice);
    wait_strobe_spacing();
    pulse_strobe(slice);
  endtask

  // The strobe sampled at this edge was accepted
  task automatic expect_accepted_strobe(input longint index);
    if (!strobe_seen || last_strobe_edge != index) begin
      fail($sformatf("the strobe at edge %0d was not accepted", index));
    end
  endtask

  // Strobes every period cycles until stopped
  task automatic strobe_loop(input int period);
    while (!strobe_stop) begin
      pulse_strobe(slice_counter);
      slice_counter = (slice_counter + 1) % 79;
      wait_core(period - 1);
    end
  endtask

  // Q3.20 entry of matrix m (0 A left, 1 B left, 2 A right, 3 B right) in one of several sets
  function automatic logic [31:0] warp_entry(input int set, input int m, input int entry);
    int row;
    int column;
    int value;
    row = entry / 3;
    column = entry % 3;
    if (set == 0) begin
      return (row == column) ? ENTRY_ONE : 32'h0;
    end
    if (row == column) begin
      value = 1048576 + 9000 * (set + m) + 3000 * row;
    end
    else begin
      value = 2100 * (set * 5 + m * 3 + entry) - 30000;
    end
    return 32'(value) & 32'h00FF_FFFF;
  endfunction

  // Write a whole warp set and the photon offset to the shadow registers
  task automatic write_warp_set(input int set, input logic [31:0] photon_offset);
    write_register(ADDR_PHOTON_OFFSET, photon_offset);
    for (int m = 0; m < 4; m++) begin
      for (int entry = 0; entry < 9; entry++) begin
        write_register(matrix_address(m, entry), warp_entry(set, m, entry));
      end
    end
  endtask

  // Set and commit a warp set, taken by the next strobe
  task automatic configure_warp(input int set, input logic [31:0] photon_offset);
    write_warp_set(set, photon_offset);
    write_register(ADDR_COMMIT, COMMIT_WARP);
    spaced_strobe(0);
    drain_loads();
  endtask

  // Poll COMMIT until the pending bit clears
  task automatic wait_commit_clear(input logic [31:0] bits);
    logic [31:0] data;
    for (int i = 0; i < 200; i++) begin
      read_register(ADDR_COMMIT, data);
      if ((data & bits) == 0) begin
        return;
      end
    end
    fail($sformatf("COMMIT pending bits 0x%08h never cleared", bits));
  endtask

  // Wait until the filter reports caught up and idle
  task automatic wait_idle(input int limit_cycles = 2000000);
    logic [31:0] status;
    longint start;
    start = core_edge;
    forever begin
      read_status(status);
      if (status[STATUS_CAUGHT_UP] && !status[STATUS_REPLAY] && !status[STATUS_MEAS_PENDING]) begin
        return;
      end
      if (core_edge - start > limit_cycles) begin
        fail($sformatf("filter not idle after %0d cycles, status 0x%08h", limit_cycles, status));
        return;
      end
      wait_core(200);
    end
  endtask

  // Measurement targeting sample seq, timestamp between it and the next
  task automatic send_measurement(input logic [15:0] target, input int stamp_offset = 0);
    send_pose(model.make_pose(target, stamp_offset, $urandom));
  endtask

  // Watchdog in core cycles
  task automatic start_watchdog(input longint cycles);
    fork
      begin
        wait_core(int'(cycles));
        fail($sformatf("watchdog: run not finished after %0d core cycles", cycles));
        finish_run();
      end
    join_none
  endtask

  // ------------------------------------------------------------------
  // Sustained workload (R7): samples as fast as accepted, strobes every slice, a few measurements

  task automatic test_workload();
    logic [31:0] timestamp;
    logic [31:0] first_seq;
    logic [31:0] second_seq;
    logic [31:0] status;
    longint first_edge;
    longint second_edge;
    real cycles_per_propagation;
    logic [31:0] config_value;
    start_watchdog(1500000);
    power_up();

    // lane count from the design
    read_register(ADDR_CONFIG, config_value);
    lanes = 0;
    if (config_value[3:0] >= 4'd4 && config_value[3:0] <= 4'd8 && config_value[31:4] == 28'h0) begin
      lanes = int'(config_value[3:0]);
    end
    else begin
      fail($sformatf("R7 CONFIG reads 0x%08h, not a lane count", config_value));
    end
    configure_warp(1, 32'd3000);

    // stream with strobes
    timestamp = 32'd5000;
    strobe_stop = 1'b0;
    fork
      strobe_loop(1024);
    join_none

    // throughput while the filter has a backlog
    stream_samples(60, timestamp, 1, 2000);
    read_register(ADDR_FILTER_SEQ, first_seq);
    first_edge = core_edge;
    stream_samples(480, timestamp, 1, 2000);
    wait_core(40000);
    read_register(ADDR_FILTER_SEQ, second_seq);
    second_edge = core_edge;
    read_status(status);
    if (status[31:16] == second_seq[15:0]) begin
      fail("R7 the filter caught up during the throughput window, so the figure is not sustained");
    end
    if (second_seq[15:0] - first_seq[15:0] < 16'd50) begin
      fail($sformatf("R7 only %0d propagations in the throughput window", second_seq[15:0] - first_seq[15:0]));
    end
    else begin
      cycles_per_propagation = real'(second_edge - first_edge) / real'(second_seq[15:0] - first_seq[15:0]);
      note($sformatf("R7 %0d propagations in %0d cycles", second_seq[15:0] - first_seq[15:0],
                     second_edge - first_edge));
      $display("FIGURE propagate_cycles %0d", int'(cycles_per_propagation + 0.5));
      if (lanes > 0) begin
        $display("FIGURE lanes %0d", lanes);
      end
    end

    // a few measurements among the samples
    for (int i = 0; i < 3; i++) begin
      send_measurement(model.newest_seq() - 16'd120, 0);
      note($sformatf("measurement %0d sent", i));
      stream_samples(20, timestamp, 1, 2000);
    end

    // finish
    settle("workload");
    strobe_stop = 1'b1;
    wait_core(1100);
    drain_loads();
    expect_register(ADDR_STROBE_IGNORED, {16'(model.slices_generated()), 16'(model.strobes_ignored())},
                    "workload strobes");
    note($sformatf("%0d samples, %0d loads checked", imu_accept_count, warp_load_count));
  endtask

  // ------------------------------------------------------------------
  // Late latch (R3, R4): sample at edge -d, d from 40 to 0

  task automatic test_late_latch();
    logic [31:0] timestamp;
    longint accept_edge;
    start_watchdog(400000);
    power_up();
    configure_warp(2, 32'd1500);
    timestamp = 32'd100;
    stream_samples(8, timestamp, 1, 3000);

    // one sample, strobe d edges later
    for (int d = 40; d >= 0; d--) begin
      drain_loads();
      wait_strobe_spacing();
      present_and_strobe(random_sample(timestamp, 3000), d, 0);
      timestamp = timestamp + 1;
      drain_loads();
    end
    note("R3 single-sample sweep done");

    // R4: imu_valid held high, two samples, strobe d edges after the second
    for (int d = 40; d >= 0; d--) begin
      drain_loads();
      wait_strobe_spacing();
      present_and_strobe(random_sample(timestamp, 3000), d, 1);
      timestamp = timestamp + 2;
      drain_loads();
    end
    note("R4 two-sample sweep done");
    settle("late latch");
  endtask

  // Present a sample (two back to back when pair is set) and strobe d edges after the last transfer
  task automatic present_and_strobe(input logic [127:0] data, input int d, input bit pair);
    longint transfer_edge;
    logic [127:0] second;
    second = data;
    second[127:96] = data[127:96] + 1;
    second[95:48] = ~data[95:48];
    @(negedge core_clk);
    imu_valid = 1'b1;
    imu_data = data;
    if (pair) begin
      while (!(imu_ready === 1'b1)) begin
        @(negedge core_clk);
      end
      @(negedge core_clk);
      imu_data = second;
    end

    // the transfer happens at the next rising edge once ready is seen here
    while (!(imu_ready === 1'b1)) begin
      @(negedge core_clk);
    end
    transfer_edge = core_edge + 1;
    if (d == 0) begin
      slice_strobe = 1'b1;
      slice_index = 7'(slice_counter);
      @(negedge core_clk);
      slice_strobe = 1'b0;
      imu_valid = 1'b0;
    end
    else begin
      @(negedge core_clk);
      imu_valid = 1'b0;
      strobe_at(transfer_edge + d, slice_counter);
    end
    expect_accepted_strobe(transfer_edge + d);
    if (imu_accept_edge != transfer_edge) begin
      fail($sformatf("expected a transfer at edge %0d, last one at %0d", transfer_edge, imu_accept_edge));
    end
    slice_counter = (slice_counter + 1) % 79;
  endtask

  // ------------------------------------------------------------------
  // Strobes around back-to-back samples during a replay (CASE2)

  task automatic test_replay_strobe();
    logic [31:0] timestamp;
    logic [31:0] status;
    longint sent;
    start_watchdog(800000);
    power_up();
    configure_warp(1, 32'd2000);
    timestamp = 32'd7000;
    stream_samples(300, timestamp, 1, 2000);
    settle("before replay");

    // replay of about 280 samples
    note("CASE2 measurement at sample 20 starts a replay");
    send_measurement(16'd20, 0);
    wait_core(50);
    read_status(status);

    // Poll while the search runs, since its length in core cycles is not specified
    for (int poll = 0; poll < 20 && !status[STATUS_REPLAY]; poll++) begin
      wait_core(20);
      read_status(status);
    end
    if (!status[STATUS_REPLAY]) begin
      fail("CASE2 no replay running after the measurement");
    end

    // sample pair at offsets -40 to +40 around a strobe
    for (int offset = -40; offset <= 40; offset++) begin
      drain_loads();
      wait_strobe_spacing();
      if (offset <= 0) begin
        present_and_strobe(random_sample(timestamp, 2000), -offset, 1);
      end
      else begin
        strobe_then_pair(random_sample(timestamp, 2000), offset);
      end
      timestamp = timestamp + 2;
    end
    drain_loads();
    note($sformatf("CASE2 81 offsets checked, %0d samples in all", imu_accept_count));
    read_status(status);
    if (!status[STATUS_REPLAY]) begin
      fail("CASE2 the replay ended before the sweep finished");
    end
    sent = imu_accept_count;
    settle("after replay");
    if (model.newest_seq() != 16'(sent - 1)) begin
      fail("CASE2 sample count mismatch");
    end
  endtask

  // Strobe first, then two samples from offset cycles later
  task automatic strobe_then_pair(input logic [127:0] data, input int offset);
    longint strobe_edge;
    logic [127:0] second;
    second = data;
    second[127:96] = data[127:96] + 1;
    second[95:48] = ~data[95:48];
    pulse_strobe(slice_counter);
    slice_counter = (slice_counter + 1) % 79;
    strobe_edge = core_edge;
    expect_accepted_strobe(strobe_edge);
    wait_edge(strobe_edge + offset - 1);
    imu_valid = 1'b1;
    imu_data = data;
    while (!(imu_ready === 1'b1)) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    imu_data = second;
    while (!(imu_ready === 1'b1)) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    imu_valid = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Measurement window (R1, CASE1)

  localparam int WINDOW_FILL = 1024 + 8;
  localparam int WINDOW_STEP_US = 125;

  task automatic test_window();
    logic [31:0] timestamp;
    logic [31:0] first_stamp;
    int wrap_target;
    start_watchdog(4000000);
    power_up();

    // R1: the start state after a reset holds no sample, so a measurement before sample 0 is dropped
    timestamp = 32'd900;
    first_stamp = timestamp;
    stream_samples(40, timestamp, WINDOW_STEP_US, 1500);
    wait_idle();
    note("R1 measurements before sample 0 with the checkpoint at the start state after reset");
    send_pose(model.make_pose_at_stamp(first_stamp - 32'd1, $urandom));
    send_pose(model.make_pose_at_stamp(32'd0, $urandom));
    if (model.dropped_register() != 32'h0000_0002) begin
      fail($sformatf("R1 the case itself is wrong: the model drops 0x%08h", model.dropped_register()));
    end
    settle("R1 start state after reset");

    // Reset the core and place the timestamps so that the first age-1,024 target is the last before the wrap
    wrap_target = WINDOW_FILL + 32 - 1024;
    while (wrap_target % 32 != 31) begin
      wrap_target++;
    end
    pulse_core_reset(4, 6);
    wait_core(20);
    timestamp = 32'd0 - 32'd100 - 32'(WINDOW_STEP_US * wrap_target);

    // fill the ring
    stream_samples(WINDOW_FILL, timestamp, WINDOW_STEP_US, 1500);
    settle("ring full");

    // R1: age 1,025 at every snapshot phase is dropped and changes nothing else
    for (int i = 0; i < 32; i++) begin
      send_sample(random_sample(timestamp, 1500));
      timestamp = timestamp + 32'(WINDOW_STEP_US);
      wait_idle();
      window_dropped(1025, (i % 2 == 0) ? WINDOW_STEP_US - 1 : int'($urandom_range(WINDOW_STEP_US - 2)));
    end
    note("R1 age 1025 dropped at all 32 phases");

    // R1: ages 1,024 and 1,023 served at the phases around a snapshot sample
    if (int'(model.newest_seq()) + samples_to_phase(1024, 31) - 1024 != wrap_target) begin
      fail($sformatf("R1 the case itself is wrong: the wrap lies before sample %0d", wrap_target + 1));
    end
    window_served(1024, 31, 110, 1'b1, timestamp);
    window_served(1023, 31, 0, 1'b0, timestamp);
    window_sample_in_search(1, timestamp);
    window_pair_in_search(6, timestamp);
    window_served(1024, 0, 0, 1'b0, timestamp);
    window_served(1023, 0, WINDOW_STEP_US - 1, 1'b0, timestamp);
    window_served(1024, 30, WINDOW_STEP_US - 1, 1'b0, timestamp);
    window_served(1023, 30, 63, 1'b0, timestamp);

    // R1: steady lateness of 128.0 ms
    steady_lateness(timestamp);

    // covariance that the last replay left, through a measurement from its snapshots
    note("R1 measurement 20 samples old from a snapshot of the last replay");
    send_pose(window_pose(int'(model.newest_seq()) - 20, 0));
    settle("R1 measurement after the last replay");
  endtask

  // Samples to send before a target of this age lies on this snapshot phase, at least one
  function automatic int samples_to_phase(input int age, input int phase);
    int count;
    count = 1;
    while ((int'(model.newest_seq()) + count - age) % 32 != phase) begin
      count++;
    end
    return count;
  endfunction

  // Measurement of a target, moved by a random offset and turn so that its update depends on P
  function automatic logic [255:0] window_pose(input int target, input int stamp_offset);
    int shift [3];
    real axis [3];
    real norm;
    for (int i = 0; i < 3; i++) begin
      shift[i] = int'($urandom_range(16000)) - 8000;
      axis[i] = real'(int'($urandom_range(200)) - 100) + 0.5;
    end
    norm = $sqrt(axis[0] * axis[0] + axis[1] * axis[1] + axis[2] * axis[2]);
    for (int i = 0; i < 3; i++) begin
      axis[i] = axis[i] / norm;
    end
    return moved_pose(16'(target), shift, axis, 0.01 + real'($urandom_range(40)) / 1000.0, stamp_offset);
  endfunction

  // Poll the counters until the head measurement is applied or dropped
  task automatic wait_decision(input logic [31:0] applied_before, input logic [31:0] dropped_before,
                               input string what);
    logic [31:0] applied;
    logic [31:0] dropped;
    for (int i = 0; i < 400; i++) begin
      read_register(ADDR_MEAS_APPLIED, applied);
      read_register(ADDR_MEAS_DROPPED, dropped);
      if (applied[15:0] != applied_before[15:0] || dropped != dropped_before) begin
        return;
      end
      wait_core(100);
    end
    fail($sformatf("%s: neither applied nor dropped, MEAS_APPLIED 0x%08h, MEAS_DROPPED 0x%08h", what, applied,
                   dropped));
  endtask

  // A target age samples old, dropped from the window with the filter idle
  task automatic window_dropped(input int age, input int stamp_offset);
    logic [31:0] status;
    logic [31:0] sequence_before;
    logic [31:0] data;
    logic [31:0] dropped_before;
    int target;
    string what;
    target = int'(model.newest_seq()) - age;
    what = $sformatf("R1 age %0d at phase %0d, stamp +%0d us", age, target % 32, stamp_offset);
    read_register(ADDR_FILTER_SEQ, sequence_before);
    dropped_before = model.dropped_register();
    send_pose(model.make_pose(16'(target), stamp_offset, $urandom));
    if (model.dropped_register() != dropped_before + 32'd1) begin
      fail($sformatf("%s: the case itself is wrong, the model does not drop it", what));
    end
    wait_decision(model.applied_register(), dropped_before, what);

    // counted as a drop from the window, and nothing else moves
    expect_register(ADDR_MEAS_DROPPED, model.dropped_register(), {what, " MEAS_DROPPED"});
    expect_register(ADDR_MEAS_APPLIED, model.applied_register(), {what, " MEAS_APPLIED"});
    read_register(ADDR_FILTER_SEQ, data);
    if (data !== sequence_before) begin
      fail($sformatf("%s: FILTER_SEQ moved from 0x%08h to 0x%08h", what, sequence_before, data));
    end
    read_status(status);
    if (status[STATUS_REPLAY] || status[STATUS_MEAS_PENDING] || !status[STATUS_CAUGHT_UP]) begin
      fail($sformatf("%s: STATUS 0x%08h after the drop", what, status));
    end
    check_state(what);
  endtask

  // A target age samples old on a snapshot phase, served, then the replay of the whole ring and a full check
  task automatic window_served(input int age, input int phase, input int stamp_offset, input bit ageing,
                               inout logic [31:0] timestamp);
    logic [31:0] applied_before;
    logic [31:0] dropped_before;
    logic [31:0] stamp;
    int target;
    string what;
    stream_samples(samples_to_phase(age, phase), timestamp, WINDOW_STEP_US, 1500);
    wait_idle();
    target = int'(model.newest_seq()) - age;
    stamp = model.sample_stamp(target) + 32'(stamp_offset);
    what = $sformatf("R1 age %0d at phase %0d, target %0d, stamp 0x%08h", age, target % 32, target, stamp);
    note(what);

    // the case itself: the stamp selects this target
    if (model.target_of_stamp(stamp) != target) begin
      fail($sformatf("%s: the case itself is wrong, the model targets %0d", what, model.target_of_stamp(stamp)));
    end
    applied_before = model.applied_register();
    dropped_before = model.dropped_register();
    send_pose(window_pose(target, stamp_offset));
    wait_decision(applied_before, dropped_before, what);
    expect_register(ADDR_MEAS_DROPPED, model.dropped_register(), {what, " not dropped"});
    expect_register(ADDR_MEAS_APPLIED, model.applied_register(), {what, " applied"});
    if (ageing) begin
      waiting_pose_ages_out(target, timestamp);
    end
    settle(what);
  endtask

  // A measurement on the oldest stored sample, which the checkpoint holds, with one sample offered offset
  // edges after its transfer (before it for a negative offset). Whether or not the sample takes the target's slot during the search, the
  // target is at most 1,024 samples old at the rewind start, so the checkpoint serves it.
  task automatic window_sample_in_search(input int offset, inout logic [31:0] timestamp);
    logic [31:0] data;
    logic [31:0] applied_before;
    logic [31:0] dropped_before;
    longint transfer_edge;
    longint seen;
    int target;
    int stamp_offset;
    int waited;
    string what;
    target = int'(model.newest_seq()) - 1023;
    stamp_offset = int'($urandom_range(WINDOW_STEP_US - 1));
    what = $sformatf("R1 target %0d on the checkpoint and the oldest sample, sample offered at edge %s%0d", target,
                     offset < 0 ? "" : "+", offset);
    note(what);

    // the case itself: the checkpoint holds the oldest stored sample, and the stamp selects it
    read_register(ADDR_FILTER_SEQ, data);
    if (data[31:16] !== 16'(target) || model.target_of_stamp(model.sample_stamp(target) + 32'(stamp_offset)) != target) begin
      fail($sformatf("%s: the case itself is wrong, FILTER_SEQ 0x%08h", what, data));
    end
    applied_before = model.applied_register();
    dropped_before = model.dropped_register();

    // transfer the measurement at edge P, with pose_ready already high
    @(negedge core_clk);
    seen = imu_accept_count;
    if (offset < 0) begin
      imu_valid = 1'b1;
      imu_data = random_sample(timestamp, 1500);
      repeat (-offset) begin
        @(negedge core_clk);
        if (imu_accept_count != seen) begin
          imu_valid = 1'b0;
        end
      end
    end
    if (pose_ready !== 1'b1) begin
      fail($sformatf("%s: the case itself is wrong, pose_ready low with the queue empty", what));
    end
    transfer_edge = core_edge + 1;
    pose_valid = 1'b1;
    pose_data = window_pose(target, stamp_offset);
    if (offset == 0) begin
      imu_valid = 1'b1;
      imu_data = random_sample(timestamp, 1500);
    end
    @(negedge core_clk);
    pose_valid = 1'b0;
    if (pose_transfer_edge != transfer_edge) begin
      fail($sformatf("%s: the case itself is wrong, transfer at edge %0d", what, pose_transfer_edge));
    end

    // offer one sample from edge P + offset until it is taken
    if (offset > 0) begin
      wait_edge(transfer_edge + offset - 1);
      imu_valid = 1'b1;
      imu_data = random_sample(timestamp, 1500);
    end
    timestamp = timestamp + 32'(WINDOW_STEP_US);
    waited = 0;
    while (imu_accept_count == seen && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    imu_valid = 1'b0;
    if (imu_accept_count == seen) begin
      fail($sformatf("%s: sample not accepted in time", what));
    end

    // served from the checkpoint, then the whole ring replayed
    wait_decision(applied_before, dropped_before, what);
    expect_register(ADDR_MEAS_DROPPED, model.dropped_register(), {what, " not dropped"});
    expect_register(ADDR_MEAS_APPLIED, model.applied_register(), {what, " applied"});
    settle(what);
  endtask

  // A measurement before the last applied target, whose target's slot and the one before it are taken by two
  // samples offered back to back from offset edges after its transfer. The target was stored when the search
  // read its oldest sample and is exactly 1,024 samples old at the rewind start, so it stays in the window and
  // the order rule drops the measurement into MEAS_DROPPED[31:16], wherever the two samples fall.
  task automatic window_pair_in_search(input int offset, inout logic [31:0] timestamp);
    logic [31:0] data;
    logic [31:0] applied_before;
    logic [31:0] dropped_before;
    longint transfer_edge;
    longint seen;
    int target;
    int stamp_offset;
    int waited;
    string what;

    // a measurement on the sample 500 behind the newest puts the checkpoint there
    wait_idle();
    target = int'(model.newest_seq()) - 500;
    applied_before = model.applied_register();
    dropped_before = model.dropped_register();
    send_pose(window_pose(target, int'($urandom_range(WINDOW_STEP_US - 1))));
    wait_decision(applied_before, dropped_before, "R1 measurement 500 samples old");
    settle("R1 measurement 500 samples old");
    read_register(ADDR_FILTER_SEQ, data);
    what = $sformatf("R1 target %0d before the checkpoint at %0d, two samples offered from edge +%0d", target - 4,
                     target, offset);
    note(what);
    if (data[31:16] !== 16'(target)) begin
      fail($sformatf("%s: the case itself is wrong, FILTER_SEQ 0x%08h", what, data));
    end

    // samples until the oldest stored one is five before the checkpoint's
    stream_samples(target + 1018 - int'(model.newest_seq()), timestamp, WINDOW_STEP_US, 1500);
    wait_idle();
    stamp_offset = int'($urandom_range(WINDOW_STEP_US - 1));
    read_register(ADDR_FILTER_SEQ, data);
    if (data[31:16] !== 16'(target) || int'(model.newest_seq()) != target + 1018
        || model.target_of_stamp(model.sample_stamp(target - 4) + 32'(stamp_offset)) != target - 4) begin
      fail($sformatf("%s: the case itself is wrong, FILTER_SEQ 0x%08h, newest %0d", what, data, model.newest_seq()));
    end
    applied_before = model.applied_register();
    dropped_before = model.dropped_register();

    // transfer the measurement at edge P, with pose_ready already high
    @(negedge core_clk);
    if (pose_ready !== 1'b1) begin
      fail($sformatf("%s: the case itself is wrong, pose_ready low with the queue empty", what));
    end
    transfer_edge = core_edge + 1;
    pose_valid = 1'b1;
    pose_data = window_pose(target - 4, stamp_offset);
    @(negedge core_clk);
    pose_valid = 1'b0;
    if (pose_transfer_edge != transfer_edge) begin
      fail($sformatf("%s: the case itself is wrong, transfer at edge %0d", what, pose_transfer_edge));
    end
    if (model.dropped_register() != dropped_before + 32'h0001_0000) begin
      fail($sformatf("%s: the case itself is wrong, the model counts 0x%08h", what, model.dropped_register()));
    end

    // offer two samples from edge P + offset, the second as soon as the first is taken
    wait_edge(transfer_edge + offset - 1);
    for (int i = 0; i < 2; i++) begin
      seen = imu_accept_count;
      imu_valid = 1'b1;
      imu_data = random_sample(timestamp, 1500);
      timestamp = timestamp + 32'(WINDOW_STEP_US);
      waited = 0;
      do begin
        @(negedge core_clk);
        waited++;
      end while (imu_accept_count == seen && waited < 20000);
      if (imu_accept_count == seen) begin
        fail($sformatf("%s: sample %0d not accepted in time", what, i));
      end
    end
    imu_valid = 1'b0;
    note($sformatf("%s: second sample accepted at edge P+%0d", what, core_edge - transfer_edge));

    // dropped by the order rule, and nothing else counted
    wait_decision(applied_before, dropped_before, what);
    expect_register(ADDR_MEAS_DROPPED, model.dropped_register(), {what, " MEAS_DROPPED"});
    expect_register(ADDR_MEAS_APPLIED, model.applied_register(), {what, " MEAS_APPLIED"});
    settle(what);
  endtask

  // A measurement of the same target waits behind the replay, and one more sample ages it to 1,025
  task automatic waiting_pose_ages_out(input int target, inout logic [31:0] timestamp);
    logic [31:0] status;
    logic [31:0] dropped_before;
    note($sformatf("R1 measurement of target %0d waits behind the replay while one sample arrives", target));
    model.defer_poses(1'b1);
    send_measurement(16'(target), 50);
    send_sample(random_sample(timestamp, 1500));
    timestamp = timestamp + 32'(WINDOW_STEP_US);
    read_status(status);
    if (!status[STATUS_REPLAY] || !status[STATUS_MEAS_PENDING]) begin
      fail($sformatf("R1 STATUS 0x%08h: the measurement no longer waits behind a replay", status));
    end
    dropped_before = model.dropped_register();
    model.defer_poses(1'b0);
    if (model.dropped_register() != dropped_before + 32'd1) begin
      fail("R1 the case itself is wrong: the model does not drop the waiting measurement");
    end
  endtask

  // Poses stamped exactly 128.0 ms before their arrival, with samples delivered 40 us after their timestamps
  // An arrival less than 125 us after the newest sample's timestamp targets the sample 1,024 back, and one
  // after the next timestamp but before that sample's delivery targets the sample 1,023 back.
  task automatic steady_lateness(inout logic [31:0] timestamp);
    int arrival [4] = '{60, 140, WINDOW_STEP_US - 1, WINDOW_STEP_US};
    int phases [4] = '{5, 13, 18, 26};
    logic [31:0] applied_before;
    logic [31:0] dropped_before;
    logic [31:0] stamp;
    int age;
    int target;
    string what;
    age = (arrival[0] < WINDOW_STEP_US) ? 1024 : 1023;
    stream_samples(samples_to_phase(age, phases[0]), timestamp, WINDOW_STEP_US, 1500);
    wait_idle();
    for (int j = 0; j < 4; j++) begin
      stamp = model.sample_stamp(int'(model.newest_seq())) + 32'(arrival[j]) - 32'd128000;
      target = model.target_of_stamp(stamp);
      what = $sformatf("R1 steady 128.0 ms lateness, arrival %0d us after the newest stamp, target %0d at phase %0d",
                       arrival[j], target, target % 32);
      note(what);
      if (target != int'(model.newest_seq()) - age || target % 32 != phases[j]) begin
        fail($sformatf("%s: the case itself is wrong, expected age %0d at phase %0d", what, age, phases[j]));
      end
      applied_before = model.applied_register();
      dropped_before = model.dropped_register();
      send_pose(window_pose(target, int'(stamp - model.sample_stamp(target))));
      wait_decision(applied_before, dropped_before, what);

      // the next samples arrive during the replay
      if (j < 3) begin
        age = (arrival[j + 1] < WINDOW_STEP_US) ? 1024 : 1023;
        stream_samples(samples_to_phase(age, phases[j + 1]), timestamp, WINDOW_STEP_US, 1500);
      end
      settle(what);
      if (model.dropped_register() != dropped_before) begin
        fail($sformatf("%s: the case itself is wrong, the model drops it", what));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Measurement window at every snapshot phase (R1)

  // Not in the sign-off's bench list: its 64 replays of the whole ring take far longer than that list's budget.
  task automatic test_window_phases();
    logic [31:0] timestamp;
    int offsets [3];
    int errors_before;
    start_watchdog(30000000);
    power_up();

    // Place the timestamps so that the targets cross the 32-bit wrap about halfway through the sweep
    timestamp = 32'd0 - 32'd100 - 32'(WINDOW_STEP_US * (WINDOW_FILL + 16 * 33 - 1024));

    // fill the ring
    stream_samples(WINDOW_FILL, timestamp, WINDOW_STEP_US, 1500);
    settle("ring full");

    // serve ages 1,024 and 1,023 at each phase, at both ends of the sample period and inside it
    for (int phase = 0; phase < 32; phase++) begin
      errors_before = error_count;
      offsets = '{0, WINDOW_STEP_US - 1, int'($urandom_range(WINDOW_STEP_US - 2, 1))};
      window_served(1024, phase, offsets[phase % 3], 1'b1, timestamp);
      window_served(1023, phase, offsets[(phase + 1) % 3], 1'b0, timestamp);
      note($sformatf("R1 phase %0d: age 1024 at +%0d us, age 1023 at +%0d us, %0d errors", phase,
                     offsets[phase % 3], offsets[(phase + 1) % 3], error_count - errors_before));
    end
    note($sformatf("R1 ages 1024 and 1023 at all 32 phases, %0d errors", error_count));
  endtask

  // ------------------------------------------------------------------
  // Sample offered around the search of a target on the checkpoint (R1)

  // Not in the sign-off's bench list, whose window run has the first offset: each offset takes two replays of
  // the whole ring. The window-search check runs it at four and at eight lanes.
  task automatic test_window_search();
    logic [31:0] timestamp;
    int offsets [8] = '{-3, -1, 0, 1, 2, 8, 32, 100};
    int pair_offsets [6] = '{2, 4, 6, 16, 32, 40};
    logic [31:0] config_value;
    start_watchdog(8000000);
    power_up();

    // the lane count decides where the search falls against the sample
    read_register(ADDR_CONFIG, config_value);
    $display("FIGURE lanes %0d", config_value[3:0]);
    timestamp = 32'd5000;
    stream_samples(WINDOW_FILL, timestamp, WINDOW_STEP_US, 1500);
    settle("ring full");
    foreach (offsets[i]) begin
      window_served(1023, (i * 5) % 32, int'($urandom_range(WINDOW_STEP_US - 1)), 1'b0, timestamp);
      window_sample_in_search(offsets[i], timestamp);
    end
    note($sformatf("R1 sample offered at %0d offsets around the search, %0d errors", $size(offsets), error_count));
    foreach (pair_offsets[i]) begin
      window_pair_in_search(pair_offsets[i], timestamp);
    end
    note($sformatf("R1 two samples offered at %0d offsets around the search of a target before the checkpoint, %0d errors",
                   $size(pair_offsets), error_count));
  endtask

  // ------------------------------------------------------------------
  // Timestamp wrap (CASE3)

  task automatic test_wrap();
    logic [31:0] timestamp;
    start_watchdog(1000000);
    power_up();
    configure_warp(1, 32'd2500);
    timestamp = 32'hFFFF_FFFF - 32'd99;
    strobe_stop = 1'b0;
    fork
      strobe_loop(700);
    join_none

    // samples across the wrap, two timestamp steps each
    stream_samples(110, timestamp, 2, 2000);
    wait_idle();

    // targets before the wrap, just before it, at it and after it
    send_pose(model.make_pose_at_stamp(32'hFFFF_FFFF - 32'd60, $urandom));
    send_pose(model.make_pose_at_stamp(32'hFFFF_FFFF - 32'd1, $urandom));
    send_pose(model.make_pose_at_stamp(32'd0, $urandom));
    send_pose(model.make_pose_at_stamp(32'd40, $urandom));
    wait_idle();

    // older than the last applied target, and older than every stored sample
    send_pose(model.make_pose_at_stamp(32'hFFFF_FFFF - 32'd80, $urandom));
    send_pose(model.make_pose_at_stamp(32'hFFFF_FFFF - 32'd150, $urandom));
    stream_samples(30, timestamp, 2, 2000);
    strobe_stop = 1'b1;
    settle("wrap");
    if (model.dropped_register() != 32'h0001_0001 || model.applied_register() != 32'h0046_0004) begin
      fail($sformatf("CASE3 the case itself is wrong: model drops 0x%08h, applied 0x%08h",
                     model.dropped_register(), model.applied_register()));
    end
    drain_loads();
  endtask

  // ------------------------------------------------------------------
  // Held sample extrapolation (CASE4), after the photon time case (F34)

  task automatic test_held();
    logic [31:0] timestamp;
    longint schedule;
    int held;
    int telling;
    start_watchdog(600000 + 250 * cycles_per_us);
    power_up();
    photon_time_case();
    configure_warp(2, 32'd4000);
    timestamp = 32'd20000;

    // samples on schedule: one timestamp step is a microsecond of core cycles
    schedule = core_edge + 100;
    for (int i = 0; i < 12; i++) begin
      wait_edge(schedule);
      send_sample(random_sample(timestamp, 3000));
      timestamp = timestamp + 1;
      schedule = schedule + cycles_per_us;
    end

    // previous sample late, just after a strobe, so the next waits for the slice's generation
    held = 0;
    telling = 0;
    for (int lead = 30; lead >= 2; lead -= 4) begin

      // one sample on time brings the offset back to the steady difference
      wait_edge(schedule - 1);
      send_sample(random_sample(timestamp, 3000));
      timestamp = timestamp + 1;
      schedule = schedule + cycles_per_us;

      // a late sample accepted after a strobe
      strobe_at(schedule + cycles_per_us - lead - 1, slice_counter);
      slice_counter = (slice_counter + 1) % 79;
      send_sample(random_sample(timestamp, 3000));
      timestamp = timestamp + 1;
      schedule = schedule + cycles_per_us;

      // the next one on time, held by imu_ready
      wait_edge(schedule - 1);
      send_sample(random_sample(timestamp, 3000));
      if (imu_accept_edge > schedule + 16) begin
        held++;
      end
      timestamp = timestamp + 1;
      schedule = schedule + cycles_per_us;
      drain_loads();
      wait_strobe_spacing();
      spaced_strobe(slice_counter);
      slice_counter = (slice_counter + 1) % 79;
      drain_loads();
      telling += model.last_expectation_from_arrival_differs();
    end

    // a hold of up to 16 cycles leaves the tracked time at the arrival, longer ones do not
    if (held == 0) begin
      fail("CASE4 no sample was held by imu_ready for more than 16 cycles");
    end
    if (telling == 0) begin
      fail("CASE4 no strobe tells extrapolation from the timestamp from extrapolation from arrival");
    end
    note($sformatf("CASE4 %0d held samples checked, %0d of them away from their arrival", held, telling));
    settle("held");
  endtask

  // Rotation angle about z of one eye's homography, from entries (0,0) and (1,0)
  function automatic real eye_angle(input logic [431:0] homography, input int eye);
    real cosine;
    real sine;
    cosine = real'($signed(homography[216 * eye +: 24])) / 1048576.0;
    sine = real'($signed(homography[216 * eye + 72 +: 24])) / 1048576.0;
    return $atan2(sine, cosine);
  endfunction

  // Photon time at the core clock's own rate (F34). Eight samples turn at 3.9 rad/s about z, each
  // followed by a strobe 2 to 1,000 cycles later, with a photon offset of 10 ms in core cycles and identity
  // warp matrices. Each eye's angle must be the integrated angle plus the rate times the time from the
  // sample to photon time, within 1% of that extrapolation, and must not drift from slice to slice by
  // more than 0.1% of it. The samples come 25 us apart to keep the run short, and each integrates
  // 2 x HALF_DT of rotation.
  task automatic photon_time_case();
    int leads [8] = '{2, 1000, 37, 500, 251, 801, 9, 666};
    int gyro_z;
    real rate;
    real step_angle;
    real extrapolation;
    real expected;
    real error;
    real magnitude;
    real worst;
    real lowest;
    real highest;
    logic [31:0] photon_offset;
    logic [31:0] timestamp;
    longint schedule;
    longint sample_edge;
    longint strobe_edge;
    gyro_z = 8000;
    rate = real'(gyro_z) / 2048.0;
    step_angle = 2.0 * rate * real'(HALF_DT_RESET) / 268435456.0;
    photon_offset = 32'(10000 * cycles_per_us);
    configure_warp(0, photon_offset);

    // one sample every 25 us of core time, each with a strobe
    timestamp = 32'd1000;
    schedule = core_edge + 100;
    worst = 0.0;
    lowest = 1.0;
    highest = -1.0;
    extrapolation = 0.0;
    for (int n = 1; n <= 8; n++) begin
      wait_edge(schedule - 1);
      send_sample(model.make_sample(timestamp, 0, 0, gyro_z, 0, 0, 10042));
      sample_edge = imu_accept_edge;
      strobe_edge = sample_edge + leads[n - 1];
      strobe_at(strobe_edge, slice_counter);
      slice_counter = (slice_counter + 1) % 79;
      drain_loads();
      expect_accepted_strobe(strobe_edge);

      // angle at photon time, the interval taken in time at the simulated clock
      extrapolation = rate * real'(strobe_edge - sample_edge + longint'(photon_offset)) * core_period_ns * 1.0e-9;
      expected = real'(n) * step_angle + extrapolation;
      for (int eye = 0; eye < 2; eye++) begin
        error = eye_angle(warp_homography, eye) - expected;
        magnitude = (error < 0.0) ? -error : error;
        worst = (magnitude > worst) ? magnitude : worst;
        lowest = (error < lowest) ? error : lowest;
        highest = (error > highest) ? error : highest;
        if (magnitude > 0.01 * extrapolation) begin
          fail($sformatf("F34 sample %0d, strobe %0d cycles later, eye %0d: angle %0.4f mrad, expected %0.4f mrad (%0.4f integrated, %0.4f extrapolated), off by %0.0f LSB, bound %0.0f LSB",
                         n, leads[n - 1], eye, 1000.0 * eye_angle(warp_homography, eye), 1000.0 * expected,
                         1000.0 * (expected - extrapolation), 1000.0 * extrapolation, error * 1048576.0,
                         0.01 * extrapolation * 1048576.0));
        end
      end
      timestamp = timestamp + 32'd25;
      schedule = schedule + 25 * cycles_per_us;
    end

    // drift over the eight slices
    if (highest - lowest > 0.001 * extrapolation) begin
      fail($sformatf("F34 the error drifts by %0.0f LSB over eight slices, bound %0.0f LSB",
                     (highest - lowest) * 1048576.0, 0.001 * extrapolation * 1048576.0));
    end
    note($sformatf("F34 8 slices at %0d cycles per microsecond, worst error %0.0f LSB, drift %0.0f LSB",
                   cycles_per_us, worst * 1048576.0, (highest - lowest) * 1048576.0));
  endtask

  // ------------------------------------------------------------------
  // Measurement bursts: two-entry queue and pose_ready

  task automatic test_pose_burst();
    logic [31:0] timestamp;
    logic [15:0] newest;
    start_watchdog(1500000);
    power_up();
    timestamp = 32'd3000;
    stream_samples(200, timestamp, 1, 2000);
    settle("before bursts");

    // burst of six served measurements with pose_valid held high
    newest = model.newest_seq();
    pose_burst('{newest - 16'd40, newest - 16'd35, newest - 16'd30, newest - 16'd25, newest - 16'd20,
                 newest - 16'd10});
    settle("served burst");

    // burst mixing order drops, window drops and served ones
    newest = model.newest_seq();
    pose_burst('{newest - 16'd30, newest - 16'd100, newest - 16'd29, 16'hFFFF, newest - 16'd5, newest - 16'd50});
    settle("mixed burst");

    // burst while samples arrive
    newest = model.newest_seq();
    fork
      pose_burst('{newest - 16'd4, newest - 16'd3, newest - 16'd2, newest - 16'd1});
      stream_samples(40, timestamp, 1, 2000);
    join
    settle("burst with samples");
    if (pose_accept_count != model.pose_count()) begin
      fail("pose count mismatch");
    end
  endtask

  // Measurements back to back; 16'hFFFF stands for a timestamp older than every stored sample
  task automatic pose_burst(input logic [15:0] targets [$]);
    longint seen;
    int waited;
    burst_active = 1'b1;
    fork
      queue_check();
    join_none
    @(negedge core_clk);
    pose_valid = 1'b1;
    foreach (targets[i]) begin
      if (targets[i] == 16'hFFFF) begin
        pose_data = model.make_pose_at_stamp(model.oldest_stamp() - 32'd5, $urandom);
      end
      else begin
        pose_data = model.make_pose(targets[i], 0, $urandom);
      end
      seen = pose_accept_count;
      waited = 0;
      while (pose_accept_count == seen) begin
        @(negedge core_clk);
        waited++;
        if (waited > 500000) begin
          fail("burst measurement not accepted");
          break;
        end
      end
    end
    pose_valid = 1'b0;
    burst_active = 1'b0;
  endtask

  // The queue holds two: accepted minus finished never exceeds two
  task automatic queue_check();
    logic [31:0] applied;
    logic [31:0] dropped;
    longint accepted;
    while (burst_active) begin
      accepted = pose_accept_count;
      read_register(ADDR_MEAS_APPLIED, applied);
      read_register(ADDR_MEAS_DROPPED, dropped);
      if (accepted - longint'(applied[15:0]) - longint'(dropped[15:0]) - longint'(dropped[31:16]) > 2) begin
        fail($sformatf("R4 more than two measurements queued: accepted %0d, finished %0d", accepted,
                       applied[15:0] + dropped[15:0] + dropped[31:16]));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Shadow registers and commits (R8)

  task automatic test_commit();
    logic [31:0] timestamp;
    logic [31:0] data;
    start_watchdog(1200000);
    power_up();
    timestamp = 32'd800;
    gravity_at_rest(timestamp);
    configure_warp(1, 32'd1000);
    stream_samples(30, timestamp, 1, 2500);

    // strobes every 300 cycles during the writes
    strobe_stop = 1'b0;
    fork
      strobe_loop(300);
    join_none

    // R8: a burst of matrix writes straddles strobes; the active set stays whole
    note("R8 matrix burst, set 3");
    write_warp_set(3, 32'd2200);
    read_register(ADDR_COMMIT, data);
    if (data !== 32'h0) begin
      fail($sformatf("COMMIT reads 0x%08h before any commit", data));
    end
    write_register(ADDR_COMMIT, COMMIT_WARP);
    wait_commit_clear(COMMIT_WARP);
    note("R8 matrix burst, set 4, with samples");
    fork
      write_warp_set(4, 32'd500);
      stream_samples(20, timestamp, 1, 2500);
    join
    write_register(ADDR_COMMIT, COMMIT_WARP);
    wait_commit_clear(COMMIT_WARP);
    strobe_stop = 1'b1;
    wait_core(400);
    drain_loads();
    read_register(ADDR_COMMIT, data);
    if (data !== 32'h0) begin
      fail($sformatf("COMMIT reads 0x%08h after the strobe took the warp set", data));
    end

    // sample that takes a filter commit, to the new set and back
    commit_take_sample(timestamp, 32'd131072, 32'd33554);
    commit_take_sample(timestamp, SCALE_ONE, HALF_DT_RESET);

    // calibration set, committed at the next sample boundary
    note("calibration commit");
    settle("before calibration");
    write_register(ADDR_GYRO_SCALE, 32'd66000);
    write_register(ADDR_GYRO_SCALE + 1, 32'd64800);
    write_register(ADDR_GYRO_SCALE + 2, 32'd65700);
    write_register(ADDR_ACCEL_SCALE, 32'd65000);
    write_register(ADDR_ACCEL_SCALE + 1, 32'd66100);
    write_register(ADDR_ACCEL_SCALE + 2, 32'd65536);
    write_register(ADDR_HALF_DT, 32'd16000);
    write_register(ADDR_Q_GYRO, 32'd3);
    write_register(ADDR_Q_ACCEL, 32'd2);
    write_register(ADDR_Q_GBIAS, 32'd1);
    write_register(ADDR_Q_ABIAS, 32'd2);
    write_register(ADDR_R_POS, 32'd4000);
    write_register(ADDR_R_ATT, 32'd9000);
    stream_samples(5, timestamp, 1, 2500);
    settle("shadow calibration not yet active");
    write_register(ADDR_COMMIT, COMMIT_FILTER);
    read_register(ADDR_COMMIT, data);
    if (data !== COMMIT_FILTER) begin
      fail($sformatf("COMMIT reads 0x%08h with the filter commit pending", data));
    end
    stream_samples(40, timestamp, 1, 2500);
    read_register(ADDR_COMMIT, data);
    if (data !== 32'h0) begin
      fail($sformatf("COMMIT reads 0x%08h after the filter commit", data));
    end
    settle("calibration active");
    send_measurement(model.newest_seq() - 16'd10, 0);
    settle("measurement after calibration");

    // measurement noise over its range, with large innovations
    noise_range_update(timestamp, 32'd1, 32'd4194304, '{-2000000, 2000000, 327}, '{0.6, -0.8, 0.0}, 0.9, 1'b1);
    noise_range_update(timestamp, 32'd4096, 32'd4194304, '{655, -1311, 327}, '{-0.6, 0.8, 0.0}, 0.9, 1'b1);
    noise_range_update(timestamp, 32'h07FF_FFFF, 32'h07FF_FFFF, '{49152, -196608, 1600}, '{0.6, 0.8, 0.0}, 0.3,
                       1'b0);
    noise_range_update(timestamp, 32'd1048576, 32'h0800_0000, '{2000000, 2000000, 131072}, '{0.0, 0.6, 0.8}, 0.05,
                       1'b0);
    noise_range_update(timestamp, 32'd2, 32'd1, '{2000000, -2000000, 0}, '{0.6, 0.8, 0.0}, -0.9, 1'b0);
  endtask

  // Commit a gyro scale and half step, then send a turning sample and eight at rest behind it.
  // LIVE_Q is read while the filter still lags: live_att may integrate the sample that takes
  // the commit with the old set or the new one, but never with parts of both.
  // Velocity z at rest against gravity at 9.80665 m/s^2, from the core reset's state and filter set.
  // The expected values are worked from the specification's number formats, not from the model:
  // acceleration z 10003 is 10003 x 2^9 = 5,121,536 in Q8.19, gravity 5,141,509, so each step adds
  // round(-19,973 x 16,777 / 2^27) = round(-2.497) = -2; with HALF_DT 65535 and acceleration z 2364
  // each step adds round(-3,931,141 x 65,535 / 2^27) = round(-1,919.47) = -1,919.
  task automatic gravity_at_rest(inout logic [31:0] timestamp);
    logic [31:0] data;
    logic [31:0] start_velocity;
    note("velocity at rest against gravity, 48 samples at acceleration z 10003");
    for (int i = 0; i < 48; i++) begin
      send_sample(model.make_sample(timestamp, 0, 0, 0, 0, 0, 10003));
      timestamp = timestamp + 32'd1;
    end
    settle("gravity at rest");
    read_register(ADDR_FILTER_STATE + 16'd6, data);
    if ($signed(data) !== -32'sd96) begin
      fail($sformatf("gravity: velocity z after 48 samples at rest is %0d, expected -96 (-2 a step)", $signed(data)));
    end
    note("velocity at rest against gravity, HALF_DT 65535, 4 samples at acceleration z 2364");
    start_velocity = data;
    write_register(ADDR_HALF_DT, 32'd65535);
    write_register(ADDR_COMMIT, COMMIT_FILTER);
    for (int i = 0; i < 4; i++) begin
      send_sample(model.make_sample(timestamp, 0, 0, 0, 0, 0, 2364));
      timestamp = timestamp + 32'd1;
    end
    wait_commit_clear(COMMIT_FILTER);
    settle("gravity at HALF_DT 65535");
    read_register(ADDR_FILTER_STATE + 16'd6, data);
    if ($signed(data) - $signed(start_velocity) !== -32'sd7676) begin
      fail($sformatf("gravity: velocity z moved by %0d in 4 samples at HALF_DT 65535, expected -7676 (-1919 a step)",
                     $signed(data) - $signed(start_velocity)));
    end
    write_register(ADDR_HALF_DT, HALF_DT_RESET);
    write_register(ADDR_COMMIT, COMMIT_FILTER);
    send_sample(model.make_sample(timestamp, 0, 0, 0, 0, 0, 10003));
    timestamp = timestamp + 32'd1;
    wait_commit_clear(COMMIT_FILTER);
    settle("gravity case, reset filter set again");
  endtask

  task automatic commit_take_sample(inout logic [31:0] timestamp, input logic [31:0] scale,
                                    input logic [31:0] half_step);
    logic [31:0] data;
    logic [31:0] observed [4];
    string candidates;
    settle("before the commit take");
    note($sformatf("filter commit taken by a sample: GYRO_SCALE %0d, HALF_DT %0d", scale, half_step));
    for (int i = 0; i < 3; i++) begin
      write_register(ADDR_GYRO_SCALE + 16'(i), scale);
    end
    write_register(ADDR_HALF_DT, half_step);
    write_register(ADDR_COMMIT, COMMIT_FILTER);

    // no sample boundary yet, so the commit stays pending
    wait_core(2000);
    read_register(ADDR_COMMIT, data);
    if (data !== COMMIT_FILTER) begin
      fail($sformatf("COMMIT reads 0x%08h with no sample since the filter commit", data));
    end

    // send the turning sample and the samples at rest
    send_sample(model.make_sample(timestamp, 16000, -9000, 0, 0, 0, 10042));
    timestamp = timestamp + 32'd1;
    for (int i = 0; i < 8; i++) begin
      send_sample(model.make_sample(timestamp, 0, 0, 0, 0, 0, 10042));
      timestamp = timestamp + 32'd1;
    end

    // read the live attitude, then see that no reload can have come before it
    for (int i = 0; i < 4; i++) begin
      read_register(ADDR_LIVE_Q + 16'(i), observed[i]);
    end
    read_status(data);
    if (data[STATUS_CAUGHT_UP]) begin
      fail("filter caught up before LIVE_Q was read, so the live attitude was not checked");
    end
    else if (!model.live_attitude_allowed(observed, candidates)) begin
      fail($sformatf("LIVE_Q after the commit take is (%08h %08h %08h %08h), no set gives it; candidates%s",
                     observed[0], observed[1], observed[2], observed[3], candidates));
    end
    settle("after the commit take");
  endtask

  // Commit R_POS and R_ATT, then one measurement moved from the filter's pose
  task automatic noise_range_update(inout logic [31:0] timestamp, input logic [31:0] position_noise,
                                    input logic [31:0] attitude_noise, input int shift [3], input real axis [3],
                                    input real angle, input bit against_correlation);
    logic [15:0] target;
    real turn [3];
    write_register(ADDR_R_POS, position_noise);
    write_register(ADDR_R_ATT, attitude_noise);
    write_register(ADDR_COMMIT, COMMIT_FILTER);
    stream_samples(3, timestamp, 1, 2500);
    wait_commit_clear(COMMIT_FILTER);

    // Turn against P(0,1) when asked
    // The first attitude update's gain then moves the second attitude innovation past the word range.
    target = model.newest_seq() - 16'd2;
    turn = axis;
    if (against_correlation && model.covariance_word(int'(target), 0, 1) < 0) begin
      turn[0] = -axis[0];
    end
    note($sformatf("R_POS 0x%07h, R_ATT 0x%07h, measurement moved by %0d %0d %0d and %0.3f rad about %0.1f %0.1f %0.1f",
                   position_noise, attitude_noise, shift[0], shift[1], shift[2], angle, turn[0], turn[1], turn[2]));
    send_pose(moved_pose(target, shift, turn, angle));
    settle($sformatf("measurement with R_POS 0x%07h and R_ATT 0x%07h", position_noise, attitude_noise));
  endtask

  // Pose of a sample, position shifted (LSB 2^-16 m) and attitude turned about a unit axis
  function automatic logic [255:0] moved_pose(input logic [15:0] target, input int shift [3], input real axis [3],
                                              input real angle, input int stamp_offset = 0);
    logic [255:0] data;
    real q [4];
    real r [4];
    real p [4];
    data = model.make_pose(target, stamp_offset, $urandom);
    for (int i = 0; i < 3; i++) begin
      data[223 - 32 * i -: 32] = data[223 - 32 * i -: 32] + 32'(shift[i]);
    end
    for (int c = 0; c < 4; c++) begin
      q[c] = real'($signed(data[127 - 32 * c -: 32])) / 1073741824.0;
    end
    r = '{$cos(angle / 2.0), axis[0] * $sin(angle / 2.0), axis[1] * $sin(angle / 2.0), axis[2] * $sin(angle / 2.0)};
    p[0] = q[0] * r[0] - q[1] * r[1] - q[2] * r[2] - q[3] * r[3];
    p[1] = q[0] * r[1] + q[1] * r[0] + q[2] * r[3] - q[3] * r[2];
    p[2] = q[0] * r[2] - q[1] * r[3] + q[2] * r[0] + q[3] * r[1];
    p[3] = q[0] * r[3] + q[1] * r[2] - q[2] * r[1] + q[3] * r[0];
    for (int c = 0; c < 4; c++) begin
      data[127 - 32 * c -: 32] = 32'($rtoi(p[c] * 1073741824.0));
    end
    return data;
  endfunction

  // ------------------------------------------------------------------
  // Register map and the 128-cycle strobe rule

  task automatic test_regmap();
    logic [31:0] data;
    logic [15:0] writable [$];
    logic [15:0] read_only [$];
    logic [15:0] unmapped [$];
    longint first;
    start_watchdog(400000);
    power_up();

    // reset values
    note("reset values");
    writable = {};
    for (int a = 16'h10; a <= 16'h1C; a++) writable.push_back(16'(a));
    writable.push_back(ADDR_PHOTON_OFFSET);
    for (int a = 16'h40; a <= 16'h63; a++) writable.push_back(16'(a));
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FILTER_SEQ, ADDR_MEAS_APPLIED, ADDR_MEAS_DROPPED,
                  ADDR_STROBE_IGNORED, ADDR_RELOADS, ADDR_CONFIG};
    for (int a = 16'h100; a <= 16'h113; a++) read_only.push_back(16'(a));
    unmapped = '{16'h0009, 16'h000F, 16'h001D, 16'h001F, 16'h0021, 16'h003F, 16'h0064, 16'h00FF,
                 16'h0114, 16'h0200, 16'h8000, 16'hFFFF};
    check_reset_values("after power-up", writable);
    read_register(ADDR_CONFIG, data);
    if (data[31:4] !== 28'h0 || data[3:0] < 4'd4 || data[3:0] > 4'd8) begin
      fail($sformatf("CONFIG reads 0x%08h, not a lane count from 4 to 8", data));
    end

    // writable registers keep their width
    note("write and read back");
    foreach (writable[i]) begin
      write_register(writable[i], 32'hA5C3_5A3C ^ {writable[i], writable[i]});
    end
    foreach (writable[i]) begin
      expect_register(writable[i], (32'hA5C3_5A3C ^ {writable[i], writable[i]}) & write_mask(writable[i]),
                      "write pattern");
      write_register(writable[i], ~(32'hA5C3_5A3C ^ {writable[i], writable[i]}));
      expect_register(writable[i], ~(32'hA5C3_5A3C ^ {writable[i], writable[i]}) & write_mask(writable[i]),
                      "inverted pattern");
    end

    // read-only and unmapped addresses
    note("read-only and unmapped addresses");
    foreach (read_only[i]) begin
      read_register(read_only[i], data);
      write_register(read_only[i], ~data);
      expect_register(read_only[i], data, "write to a read-only register");
    end
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after writes");

    // commit bits read back pending until taken
    write_register(ADDR_COMMIT, COMMIT_WARP | COMMIT_FILTER);
    expect_register(ADDR_COMMIT, COMMIT_WARP | COMMIT_FILTER, "both commits pending");
    read_status(data);
    if (data[STATUS_WARP_PENDING] !== 1'b1 || data[STATUS_FILTER_PENDING] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h does not show both commits pending", data));
    end
    spaced_strobe(5);
    drain_loads();
    expect_register(ADDR_COMMIT, COMMIT_FILTER, "warp commit taken by the strobe");
    send_sample(random_sample(32'd50, 1000));
    wait_idle();
    expect_register(ADDR_COMMIT, 32'h0, "filter commit taken by the sample");

    // 128-cycle strobe rule
    note("strobe spacing");
    spaced_strobe(10);
    first = last_strobe_edge;
    strobe_at(first + 1, 11);
    strobe_at(first + 127, 12);
    strobe_at(first + 128, 13);
    strobe_at(first + 128 + 127, 14);
    strobe_at(first + 128 + 128 + 5, 15);
    drain_loads();
    expect_register(ADDR_STROBE_IGNORED, {16'(model.slices_generated()), 16'(model.strobes_ignored())},
                    "strobe counters");
    if (model.strobes_ignored() != 3) begin
      fail($sformatf("strobe rule case counted %0d ignored strobes, expected 3", model.strobes_ignored()));
    end

    // core reset returns every register to its reset value
    note("core reset clears the registers");
    foreach (writable[i]) begin
      write_register(writable[i], 32'h0000_7777 + 32'(i));
    end
    write_register(ADDR_COMMIT, COMMIT_WARP);
    wait_core(100);
    pulse_core_reset(3, 6);
    wait_core(20);
    check_reset_values("after core reset", writable);
    expect_register(ADDR_STROBE_IGNORED, 32'h0, "strobe counters after core reset");

    // cfg reset leaves them
    note("cfg reset keeps the registers");
    write_register(ADDR_PHOTON_OFFSET, 32'h0001_2345);
    wait_cfg(3);
    pulse_cfg_reset(6, 5);
    wait_cfg(3);
    expect_register(ADDR_PHOTON_OFFSET, 32'h0001_2345, "cfg reset alone");
  endtask

  task automatic check_reset_values(input string what, input logic [15:0] writable [$]);
    logic [31:0] data;
    expect_register(ADDR_ID, ID_VALUE, {what, " ID"});
    read_status(data);
    if (data[4:1] !== 4'b0000) begin
      fail($sformatf("%s: STATUS 0x%08h shows a replay, measurement or commit pending", what, data));
    end
    expect_register(ADDR_MEAS_APPLIED, 32'h0, {what, " MEAS_APPLIED"});
    expect_register(ADDR_MEAS_DROPPED, 32'h0, {what, " MEAS_DROPPED"});
    expect_register(ADDR_STROBE_IGNORED, 32'h0, {what, " STROBE_IGNORED"});
    expect_register(ADDR_RELOADS, 32'h0, {what, " RELOADS"});
    expect_register(ADDR_COMMIT, 32'h0, {what, " COMMIT"});
    foreach (writable[i]) begin
      expect_register(writable[i], model.reset_value(writable[i]), {what, " shadow"});
    end
    for (int i = 0; i < 16; i++) begin
      expect_register(ADDR_FILTER_STATE + 16'(i), (i == 0) ? QUAT_ONE : 32'h0, {what, " filter state"});
    end
    for (int i = 0; i < 4; i++) begin
      expect_register(ADDR_LIVE_Q + 16'(i), (i == 0) ? QUAT_ONE : 32'h0, {what, " live attitude"});
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset alone in mid-traffic (R6)

  // Samples with imu_valid held high, so the first transfer after a reset is offered at once
  task automatic sample_traffic();
    longint seen;
    imu_valid = 1'b1;
    imu_data = random_sample(traffic_stamp, 2000);
    seen = imu_accept_count;
    while (!traffic_stop) begin
      @(negedge core_clk);
      if (imu_accept_count != seen) begin
        seen = imu_accept_count;
        traffic_stamp = traffic_stamp + 1;
        imu_data = random_sample(traffic_stamp, 2000);
      end
    end
    imu_valid = 1'b0;
  endtask

  // Measurements now and then, aimed at samples since the last reset
  task automatic pose_traffic();
    while (!traffic_stop) begin
      wait_core(3000 + $urandom_range(3000));
      if (!traffic_stop && model.have_sample() && model.newest_seq() > 16'd30 && model.newest_seq() < 16'h8000) begin
        pose_valid = 1'b1;
        pose_data = model.make_pose(model.newest_seq() - 16'd12, 0, $urandom);
        begin
          longint seen;
          int waited;
          seen = pose_accept_count;
          waited = 0;
          while (pose_accept_count == seen && !traffic_stop && waited < 20000) begin
            @(negedge core_clk);
            waited++;
          end
        end
        pose_valid = 1'b0;
      end
    end
  endtask

  // Register reads of ID, which no reset changes
  task automatic register_traffic();
    while (!traffic_stop) begin
      expect_register(ADDR_ID, ID_VALUE, "ID during traffic");
      wait_cfg($urandom_range(3));
    end
  endtask

  task automatic test_reset_core();
    int resets_before;
    start_watchdog(1500000);
    power_up();
    traffic_stop = 1'b0;
    traffic_stamp = 32'd1000;
    strobe_stop = 1'b0;
    fork
      sample_traffic();
      pose_traffic();
      register_traffic();
      strobe_loop(500);
    join_none

    // R6: ten phases within a cycle, lengths from the minimum up
    resets_before = core_reset_count;
    for (int phase = 0; phase < 10; phase++) begin
      wait_core(4000 + $urandom_range(4000));
      note($sformatf("R6 core reset at phase %0d/10, %0d cycles", phase, 4 + (phase % 3) * 5));
      pulse_core_reset(phase, 4 + (phase % 3) * 5);
    end
    wait_core(6000);
    traffic_stop = 1'b1;
    strobe_stop = 1'b1;
    wait_core(600);
    drain_loads();
    settle("after core resets");
    if (core_reset_count - resets_before != 10) begin
      fail($sformatf("R6 %0d core resets seen, 10 applied", core_reset_count - resets_before));
    end

    // R6: core resets while the shared multipliers generate a slice or integrate a sample
    resets_before = core_reset_count;
    for (int offset = 6; offset <= 86; offset += 16) begin
      reset_during_slice(offset);
    end
    for (int offset = 5; offset <= 25; offset += 5) begin
      reset_during_integration(offset);
    end
    stream_samples(6, traffic_stamp, 1, 2000);
    spaced_strobe(slice_counter);
    drain_loads();
    settle("after resets in multiplier use");
    if (core_reset_count - resets_before != 11) begin
      fail($sformatf("R6 %0d core resets in multiplier use seen, 11 applied", core_reset_count - resets_before));
    end
  endtask

  // Pin low before edge E puts the core in reset at E+3, offset edges after a given edge
  task automatic core_reset_after(input longint index, input int offset);
    wait_edge(index + offset - 5);
    pulse_core_reset(offset % 10, 4);
    if (core_entry_edge != index + offset) begin
      fail($sformatf("R6 the core entered reset at edge %0d, %0d edges after edge %0d", core_entry_edge,
                     core_entry_edge - index, index));
    end
  endtask

  // Core reset offset edges after a strobe, then a live attitude from reset and the next slice
  task automatic reset_during_slice(input int offset);
    longint strobe_edge;
    stream_samples(4, traffic_stamp, 1, 2000);
    wait_strobe_spacing();
    pulse_strobe(slice_counter);
    slice_counter = (slice_counter + 1) % 79;
    strobe_edge = core_edge;
    expect_accepted_strobe(strobe_edge);
    note($sformatf("R6 core reset %0d edges into the generation of a slice", offset));
    core_reset_after(strobe_edge, offset);
    check_after_busy_reset($sformatf("core reset %0d edges after a strobe", offset));
  endtask

  // Core reset offset edges after a sample's transfer, while live_att integrates it
  task automatic reset_during_integration(input int offset);
    stream_samples(3, traffic_stamp, 1, 2000);
    note($sformatf("R6 core reset %0d edges after a transfer, during its integration", offset));
    core_reset_after(imu_accept_edge, offset);
    check_after_busy_reset($sformatf("core reset %0d edges after a transfer", offset));
  endtask

  task automatic check_after_busy_reset(input string what);
    wait_core(4);
    for (int i = 0; i < 4; i++) begin
      expect_register(ADDR_LIVE_Q + 16'(i), (i == 0) ? QUAT_ONE : 32'h0, {what, ": live attitude"});
    end
    stream_samples(2, traffic_stamp, 1, 2000);
    spaced_strobe(slice_counter);
    slice_counter = (slice_counter + 1) % 79;
    drain_loads();
  endtask

  // ------------------------------------------------------------------
  // cfg reset alone in mid-traffic (R6) and core reset in each cycle of a register transfer (R5)

  task automatic test_reset_cfg();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    bit done;
    realtime ack_time;
    start_watchdog(2500000);
    power_up();
    traffic_stop = 1'b0;
    traffic_stamp = 32'd2000;
    strobe_stop = 1'b0;
    fork
      sample_traffic();
      strobe_loop(600);
    join_none

    // R6: ten phases of a cfg cycle, each inside a write, then an access in the first cycle after it
    for (int phase = 0; phase < 10; phase++) begin
      previous = 32'h0000_0A00 + 32'(phase);
      written = 32'h0000_0B00 + 32'(phase);
      write_register(ADDR_PHOTON_OFFSET, previous);
      note($sformatf("R6 cfg reset at phase %0d/10, %0d cfg cycles into a write", phase, phase % 5));
      fork
        cfg_access(1'b1, ADDR_PHOTON_OFFSET, written, data, done, ack_time);
        begin
          @(posedge cfg_req);
          wait_cfg(phase % 5);
          pulse_cfg_reset(phase, 4 + (phase % 2) * 3);
        end
      join
      first_access_after_cfg_reset();

      // the interrupted write either happened once or not at all; the core kept the rest
      read_register(ADDR_PHOTON_OFFSET, data);
      if (data !== previous && data !== written) begin
        fail($sformatf("R6 register reads 0x%08h after a cfg reset in a write", data));
      end
      model.sync_register(ADDR_PHOTON_OFFSET, data);
      expect_register(ADDR_ID, ID_VALUE, "ID after cfg reset");
      wait_core(2000);
    end
    traffic_stop = 1'b1;
    strobe_stop = 1'b1;
    wait_core(700);
    drain_loads();
    settle("after cfg resets");

    // R5: core reset at each core cycle of a read and of a write
    note("R5 core reset in each cycle of a register transfer");
    acked_before_reset = 0;
    carried_after_reset = 0;
    for (int offset = 0; offset < 90; offset++) begin
      core_reset_during_access(1'b0, offset);
      core_reset_during_access(1'b1, offset);
    end
    note($sformatf("R5 %0d accesses acknowledged before the core reset, %0d carried out after it",
                   acked_before_reset, carried_after_reset));
    if (acked_before_reset == 0 || carried_after_reset == 0) begin
      fail("R5 the sweep did not reach both sides of the core reset");
    end

    // both resets at their minimum length together
    note("both resets together at minimum length");
    write_register(ADDR_PHOTON_OFFSET, 32'h55);
    fork
      pulse_core_reset(2, 4);
      pulse_cfg_reset(7, 4);
    join
    first_access_after_cfg_reset();
    expect_register(ADDR_PHOTON_OFFSET, 32'h0, "both resets");
    stream_samples(5, traffic_stamp, 1, 2000);
    settle("after both resets");
  endtask

  // Request raised at the falling edge before the first functional cfg edge
  task automatic first_access_after_cfg_reset();
    logic [31:0] data;
    bit done;
    realtime ack_time;
    @(negedge cfg_clk);
    while (cfg_busy || cfg_rst_n !== 1'b1) begin
      @(negedge cfg_clk);
    end
    if (cfg_edge >= cfg_release_edge + 2) begin
      fail($sformatf("first access after cfg reset: the port was still busy at cfg edge %0d, release edge %0d", cfg_edge, cfg_release_edge));
    end
    while (cfg_edge < cfg_release_edge + 1) begin
      @(negedge cfg_clk);
    end
    cfg_access(1'b0, ADDR_ID, 32'h0, data, done, ack_time);
    if (!done || data !== ID_VALUE) begin
      fail($sformatf("first access after cfg reset: done %0d, data 0x%08h", done, data));
    end
  endtask

  // Core reset asserted offset core cycles after the request rises
  task automatic core_reset_during_access(input bit write, input int offset);
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] data;
    bit done;
    realtime ack_time;
    previous = 32'h0000_1000 + 32'(offset);
    written = 32'h0002_0000 + 32'(offset);
    write_register(ADDR_PHOTON_OFFSET, previous);
    fork
      cfg_access(write, ADDR_PHOTON_OFFSET, written, data, done, ack_time);
      begin
        @(posedge cfg_req);
        repeat (offset) @(posedge core_clk);
        pulse_core_reset(offset % 10, 4);
      end
    join
    if (!done) begin
      fail($sformatf("R5 access with core reset at offset %0d not acknowledged", offset));
      return;
    end
    if (ack_time < core_entry_time) begin
      acked_before_reset++;
    end
    if (!write) begin
      if (data === 32'h0) begin
        carried_after_reset++;
      end
      if (data !== previous && data !== 32'h0) begin
        fail($sformatf("R5 read at offset %0d returned 0x%08h", offset, data));
      end
      if (ack_time < core_entry_time && data !== previous) begin
        fail($sformatf("R5 read acknowledged before the core reset at offset %0d lost its data", offset));
      end
    end
    else begin
      read_register(ADDR_PHOTON_OFFSET, data);
      if (data !== written && data !== 32'h0) begin
        fail($sformatf("R5 write at offset %0d left 0x%08h", offset, data));
      end
      if (ack_time < core_entry_time && data === written) begin
        fail($sformatf("R5 write at offset %0d ran again after the core reset", offset));
      end
      if (data === written) begin
        carried_after_reset++;
      end
      model.sync_register(ADDR_PHOTON_OFFSET, data);
    end
  endtask

  // ------------------------------------------------------------------
  // Minimum-length resets from a random start (R6)

  // Random inputs to a domain only while it is in reset
  task automatic drive_random_core();
    while (random_core) begin
      imu_valid = 1'($urandom);
      imu_data = {$urandom, $urandom, $urandom, $urandom};
      pose_valid = 1'($urandom);
      pose_data = {8{$urandom}};
      slice_strobe = 1'($urandom);
      slice_index = 7'($urandom);
      @(negedge core_clk);
    end
    imu_valid = 1'b0;
    pose_valid = 1'b0;
    slice_strobe = 1'b0;
  endtask

  task automatic drive_random_cfg();
    while (random_cfg) begin
      cfg_req = 1'($urandom);
      cfg_we = 1'($urandom);
      cfg_addr = 16'($urandom);
      cfg_wdata = $urandom;
      @(negedge cfg_clk);
    end
    cfg_req = 1'b0;
    cfg_we = 1'b0;
  endtask

  // Pin low across exactly four rising edges; random inputs stop before the release
  task automatic minimum_core_reset(input int phase);
    @(posedge core_clk);
    #(core_period_ns * (real'(phase) + 0.5) / 10.0);
    core_rst_n = 1'b0;
    random_core = 1'b1;
    fork
      drive_random_core();
    join_none
    repeat (3) @(posedge core_clk);
    random_core = 1'b0;
    @(posedge core_clk);
    #(core_period_ns * 0.45);
    core_rst_n = 1'b1;
  endtask

  task automatic minimum_cfg_reset(input int phase);
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS * (real'(phase) + 0.5) / 10.0);
    cfg_rst_n = 1'b0;
    random_cfg = 1'b1;
    fork
      drive_random_cfg();
    join_none
    repeat (3) @(posedge cfg_clk);
    random_cfg = 1'b0;
    @(posedge cfg_clk);
    #(CFG_PERIOD_NS * 0.45);
    cfg_rst_n = 1'b1;
  endtask

  task automatic test_reset_random();
    logic [31:0] timestamp;
    start_watchdog(1500000);
    timestamp = 32'd400;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cfg_busy = 1'b0;
    cfg_abort = 1'b0;

    // power-up: both pins low from time zero across four edges each, random inputs meanwhile
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    random_core = 1'b1;
    random_cfg = 1'b1;
    fork
      drive_random_core();
      drive_random_cfg();
    join_none
    fork
      begin
        repeat (3) @(posedge core_clk);
        random_core = 1'b0;
        @(posedge core_clk);
        #(core_period_ns * 0.3);
        core_rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge cfg_clk);
        random_cfg = 1'b0;
        @(posedge cfg_clk);
        #(CFG_PERIOD_NS * 0.3);
        cfg_rst_n = 1'b1;
      end
    join
    short_function_check("power-up at minimum length", timestamp);

    // core alone, cfg alone, both together
    note("minimum-length core reset alone");
    minimum_core_reset(7);
    short_function_check("core reset at minimum length", timestamp);
    note("minimum-length cfg reset alone");
    minimum_cfg_reset(3);
    short_function_check("cfg reset at minimum length", timestamp);
    note("minimum-length resets together");
    fork
      minimum_core_reset(1);
      minimum_cfg_reset(8);
    join
    short_function_check("both resets at minimum length", timestamp);
  endtask

  // A few samples, a strobe, a measurement and a full state check
  task automatic short_function_check(input string what, inout logic [31:0] timestamp);
    wait_cfg(6);
    expect_register(ADDR_ID, ID_VALUE, {what, " ID"});
    stream_samples(40, timestamp, 1, 2500);
    spaced_strobe(3);
    send_measurement(model.newest_seq() - 16'd8, 0);
    drain_loads();
    settle(what);
  endtask

  // ------------------------------------------------------------------
  // Dispatch

  task automatic run_test();
    slice_counter = 0;
    strobe_stop = 1'b1;
    case (test_name)
      "workload": test_workload();
      "late_latch": test_late_latch();
      "replay_strobe": test_replay_strobe();
      "window": test_window();
      "window_phases": test_window_phases();
      "window_search": test_window_search();
      "wrap": test_wrap();
      "held": test_held();
      "pose_burst": test_pose_burst();
      "commit": test_commit();
      "regmap": test_regmap();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_random": test_reset_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin
    int watchdog_cycles;
    error_count = 0;
    imu_accept_count = 0;
    pose_accept_count = 0;
    pose_transfer_edge = -10;
    pose_transfer_edge_previous = -10;
    warp_load_count = 0;
    strobe_seen = 1'b0;
    commit_in_flight = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0416;
    end
    cycles_per_us = int'(1000.0 / core_period_ns);
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    model = new(cycles_per_us);
    note($sformatf("seed %0d, core period %0.4f ns, %0d cycles per microsecond", seed, core_period_ns,
                   cycles_per_us));
    run_test();
    finish_run();
  end

endmodule
