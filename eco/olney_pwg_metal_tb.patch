--- a/tb/olney_pwg_tb.sv
+++ b/tb/olney_pwg_tb.sv
@@ -12,6 +12,11 @@
 //   CASE2     back-to-back samples around a strobe in a replay
 //   CASE3     timestamp wrap
 //   CASE4     held sample extrapolation
+//   H1        CONTROL read-back
+//   H2        warp outputs held under HOLD_OUTPUT
+//   H3        HOLD_OUTPUT released
+//   H4        HOLD_OUTPUT across each reset alone
+//   H5        CONTROL write against the load at edge 95
 
 module olney_pwg_tb;
 
@@ -142,6 +147,30 @@
   } load_check_t;
   load_check_t load_checks[$];
 
+  // CONTROL writes, each with the window of core edges in which it can act (edge W)
+  typedef struct {
+    logic value;
+    longint first_edge;
+    longint last_edge;
+  } control_write_t;
+  control_write_t control_writes[$];
+  logic hold_base;
+
+  // register port access: 0 idle, 1 taken at C0, 2 acknowledged
+  int cfg_access_state;
+  bit cfg_access_control;
+  realtime control_c0_time;
+  longint control_first_core_edge;
+  longint core_edge_at_cfg_previous;
+  realtime core_rise_time;
+  realtime core_rise_period;
+
+  // load outcome by check edge (0 driven, 1 held, 2 neither) and whether both were allowed
+  int load_outcome[longint];
+  bit load_free[longint];
+  int held_loads;
+  int driven_loads;
+
   // ------------------------------------------------------------------
   // Messages and verdict
 
@@ -257,6 +286,8 @@
   always @(posedge core_clk) begin : core_monitor
     longint index;
     index = core_edge;
+    core_rise_period = $realtime - core_rise_time;
+    core_rise_time = $realtime;
     core_pin_history = {core_pin_history[3:0], core_rst_n === 1'b1};
     core_pin_known = {core_pin_known[3:0], 1'b1};
     core_time_now = core_functional_before() ? core_time_now + 1 : 32'h0;
@@ -273,6 +304,7 @@
       model.reset_core();
       load_checks.delete();
       strobe_seen = 1'b0;
+      control_reset_core(index);
     end
 
     // R6: ready outputs low from the reset edge on
@@ -319,7 +351,7 @@
       load_now = 1'b1;
       check = load_checks.pop_front();
       warp_load_count++;
-      check_load(check, index);
+      check_control_load(check, index);
     end
     if (!load_now && core_functional_before()
         && (warp_homography !== warp_previous || warp_slice !== warp_slice_previous)) begin
@@ -377,6 +409,142 @@
   endtask
 
   // ------------------------------------------------------------------
+  // HOLD_OUTPUT (H2 to H5)
+
+  // Record each CONTROL write at C0 and bound its edge W
+  // W is three core edges after the first core edge that follows C0 (two synchronizer flops, then the
+  // issue), or four when the synchronizer resolves late, and at least one core edge before the cfg edge
+  // at which cfg_ack rises.
+  function automatic void track_cfg_access();
+    control_write_t write;
+    if (!cfg_functional()) begin
+      if (cfg_access_state == 1 && cfg_access_control) begin
+        control_writes[$].last_edge = NEVER;
+      end
+      cfg_access_state = 0;
+    end
+    else begin
+      case (cfg_access_state)
+        0: begin
+          if (cfg_req === 1'b1) begin
+            cfg_access_state = 1;
+            cfg_access_control = cfg_we === 1'b1 && cfg_addr === ADDR_CONTROL;
+            if (cfg_access_control) begin
+              control_c0_time = $realtime;
+              control_first_core_edge = core_edge + 1;
+              write.value = cfg_wdata[0];
+              write.first_edge = core_edge + 4;
+              write.last_edge = core_edge + 5;
+              control_writes.push_back(write);
+            end
+          end
+        end
+        1: begin
+          if (cfg_ack === 1'b1) begin
+            cfg_access_state = 2;
+            if (cfg_access_control && control_writes[$].last_edge > core_edge_at_cfg_previous - 1) begin
+              control_writes[$].last_edge = core_edge_at_cfg_previous - 1;
+              if (control_writes[$].last_edge < control_writes[$].first_edge) begin
+                fail($sformatf("cfg_ack of a CONTROL write rose at cfg edge %0d, before core edge %0d at which it can act",
+                               cfg_edge - 1, control_writes[$].first_edge));
+              end
+            end
+          end
+        end
+        default: begin
+          if (cfg_ack === 1'b0) begin
+            cfg_access_state = 0;
+          end
+        end
+      endcase
+    end
+    core_edge_at_cfg_previous = core_edge;
+  endfunction
+
+  // Clear HOLD_OUTPUT at a core reset
+  // The bench does not follow a CONTROL write that is still open when the core enters reset, so it fails there.
+  function automatic void control_reset_core(input longint index);
+    foreach (control_writes[i]) begin
+      if (control_writes[i].last_edge >= index) begin
+        fail($sformatf("a CONTROL write is open when the core enters reset at edge %0d, which the bench does not follow",
+                       index));
+      end
+    end
+    control_writes.delete();
+    hold_base = 1'b0;
+  endfunction
+
+  // Values of HOLD_OUTPUT that can govern a load at this edge
+  function automatic void hold_candidates(input longint load_edge, output bit may_hold, output bit may_drive);
+    while (control_writes.size() > 0 && control_writes[0].last_edge < load_edge) begin
+      hold_base = control_writes[0].value;
+      void'(control_writes.pop_front());
+    end
+    may_hold = hold_base === 1'b1;
+    may_drive = hold_base !== 1'b1;
+    foreach (control_writes[i]) begin
+      if (control_writes[i].first_edge < load_edge) begin
+        may_hold = may_hold || control_writes[i].value === 1'b1;
+        may_drive = may_drive || control_writes[i].value !== 1'b1;
+      end
+    end
+  endfunction
+
+  // Judge a load at edge 95, seen here at edge 96
+  // Both outcomes pass while the edge W of a CONTROL write is not known, but only if both outputs move together.
+  task automatic check_control_load(input load_check_t check, input longint index);
+    bit may_hold;
+    bit may_drive;
+    bit slice_kept;
+    bit homography_kept;
+    hold_candidates(index - 1, may_hold, may_drive);
+    load_free[index] = may_hold && may_drive;
+    if (!may_hold) begin
+      load_outcome[index] = 0;
+      driven_loads++;
+      check_load(check, index);
+      return;
+    end
+
+    // the case itself: a drive must change both outputs
+    if (check.index === warp_slice_previous) begin
+      fail($sformatf("H2 the case itself is wrong: slice %0d, loaded at edge %0d, has the index already driven",
+                     check.index, index - 1));
+    end
+    for (int i = 0; i < check.expected.count; i++) begin
+      if (check.expected.candidate[i] === warp_previous) begin
+        fail($sformatf("H2 the case itself is wrong: slice %0d, loaded at edge %0d, would drive the homography already driven",
+                       check.index, index - 1));
+        break;
+      end
+    end
+
+    slice_kept = warp_slice === warp_slice_previous;
+    homography_kept = warp_homography === warp_previous;
+    if (slice_kept && homography_kept) begin
+      load_outcome[index] = 1;
+      held_loads++;
+      if (check.expected.undecided) begin
+        fail($sformatf("H2 the case itself is wrong: the held load at edge %0d leaves a warp commit undecided", index - 1));
+      end
+    end
+    else if (!may_drive) begin
+      load_outcome[index] = 2;
+      fail($sformatf("H2 load at edge %0d under HOLD_OUTPUT changed %s", index - 1,
+                     slice_kept ? "warp_homography" : (homography_kept ? "warp_slice" : "warp_slice and warp_homography")));
+    end
+    else if (slice_kept || homography_kept) begin
+      load_outcome[index] = 2;
+      fail($sformatf("H5 load at edge %0d changed only %s", index - 1, slice_kept ? "warp_homography" : "warp_slice"));
+    end
+    else begin
+      load_outcome[index] = 0;
+      driven_loads++;
+      check_load(check, index);
+    end
+  endtask
+
+  // ------------------------------------------------------------------
   // Register port monitor (four-phase rules, R5, R6)
 
   always @(posedge cfg_clk) begin : cfg_monitor
@@ -384,6 +552,7 @@
     index = cfg_edge;
     cfg_pin_history = {cfg_pin_history[3:0], cfg_rst_n === 1'b1};
     cfg_pin_known = {cfg_pin_known[3:0], 1'b1};
+    track_cfg_access();
 
     // R6: acknowledge low from the reset edge on
     if (cfg_pin_known[3] && !cfg_pin_history[3] && cfg_ack !== 1'b0) begin
@@ -1805,7 +1974,7 @@
     read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FILTER_SEQ, ADDR_MEAS_APPLIED, ADDR_MEAS_DROPPED,
                   ADDR_STROBE_IGNORED, ADDR_RELOADS, ADDR_CONFIG};
     for (int a = 16'h100; a <= 16'h113; a++) read_only.push_back(16'(a));
-    unmapped = '{16'h0009, 16'h000F, 16'h001D, 16'h001F, 16'h0021, 16'h003F, 16'h0064, 16'h00FF,
+    unmapped = '{16'h000A, 16'h000F, 16'h001D, 16'h001F, 16'h0021, 16'h003F, 16'h0064, 16'h00FF,
                  16'h0114, 16'h0200, 16'h8000, 16'hFFFF};
     check_reset_values("after power-up", writable);
     read_register(ADDR_CONFIG, data);
@@ -1875,6 +2044,7 @@
       write_register(writable[i], 32'h0000_7777 + 32'(i));
     end
     write_register(ADDR_COMMIT, COMMIT_WARP);
+    write_register(ADDR_CONTROL, CONTROL_HOLD_OUTPUT);
     wait_core(100);
     pulse_core_reset(3, 6);
     wait_core(20);
@@ -1884,10 +2054,12 @@
     // cfg reset leaves them
     note("cfg reset keeps the registers");
     write_register(ADDR_PHOTON_OFFSET, 32'h0001_2345);
+    write_register(ADDR_CONTROL, CONTROL_HOLD_OUTPUT);
     wait_cfg(3);
     pulse_cfg_reset(6, 5);
     wait_cfg(3);
     expect_register(ADDR_PHOTON_OFFSET, 32'h0001_2345, "cfg reset alone");
+    expect_register(ADDR_CONTROL, CONTROL_HOLD_OUTPUT, "cfg reset alone CONTROL");
   endtask
 
   task automatic check_reset_values(input string what, input logic [15:0] writable [$]);
@@ -1902,6 +2074,7 @@
     expect_register(ADDR_STROBE_IGNORED, 32'h0, {what, " STROBE_IGNORED"});
     expect_register(ADDR_RELOADS, 32'h0, {what, " RELOADS"});
     expect_register(ADDR_COMMIT, 32'h0, {what, " COMMIT"});
+    expect_register(ADDR_CONTROL, 32'h0, {what, " CONTROL"});
     foreach (writable[i]) begin
       expect_register(writable[i], model.reset_value(writable[i]), {what, " shadow"});
     end
@@ -2329,6 +2502,239 @@
   endtask
 
   // ------------------------------------------------------------------
+  // CONTROL and HOLD_OUTPUT (H1 to H5)
+
+  task automatic test_control();
+    logic [31:0] timestamp;
+    int held_before;
+    int outcome;
+    bit free;
+    longint distance;
+    int oldest_new;
+    int newest_old;
+    start_watchdog(600000);
+    power_up();
+
+    // H1: reset value and read-back of the one bit
+    note("H1 CONTROL read-back");
+    expect_register(ADDR_ID, ID_VALUE, "H1 ID");
+    expect_register(ADDR_CONTROL, 32'h0, "H1 CONTROL after power-up");
+    write_register(ADDR_CONTROL, 32'h1);
+    expect_register(ADDR_CONTROL, 32'h1, "H1 CONTROL after a write of 1");
+    write_register(ADDR_CONTROL, 32'h0);
+    expect_register(ADDR_CONTROL, 32'h0, "H1 CONTROL after a write of 0");
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFF);
+    expect_register(ADDR_CONTROL, 32'h1, "H1 CONTROL after a write of 0xFFFFFFFF");
+    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
+    expect_register(ADDR_CONTROL, 32'h0, "H1 CONTROL after a write of 0xFFFFFFFE");
+    write_register(ADDR_CONTROL, 32'h8000_0001);
+    expect_register(ADDR_CONTROL, 32'h1, "H1 CONTROL after a write of 0x80000001");
+    write_register(ADDR_CONTROL, 32'h0);
+    expect_register(ADDR_CONTROL, 32'h0, "H1 CONTROL cleared");
+
+    // a warp set and turning samples, so that every load changes both outputs
+    configure_warp(1, 32'd3000);
+    timestamp = 32'd6000;
+    stream_turning_samples(12, timestamp);
+    spaced_strobe(slice_counter);
+    slice_counter = (slice_counter + 1) % 79;
+    drain_loads();
+
+    // H2: three accepted strobes and one ignored under HOLD_OUTPUT, samples between them
+    note("H2 three slices under HOLD_OUTPUT");
+    write_register(ADDR_CONTROL, CONTROL_HOLD_OUTPUT);
+    expect_register(ADDR_CONTROL, 32'h1, "H2 CONTROL set");
+    held_before = held_loads;
+    for (int i = 0; i < 3; i++) begin
+      stream_turning_samples(4, timestamp);
+      spaced_strobe(slice_counter);
+      slice_counter = (slice_counter + 1) % 79;
+      if (i == 1) begin
+        strobe_at(last_strobe_edge + 40, 77);
+      end
+      drain_loads();
+      expect_register(ADDR_STROBE_IGNORED, {16'(model.slices_generated()), 16'(model.strobes_ignored())},
+                      $sformatf("H2 STROBE_IGNORED after held slice %0d", i));
+    end
+    if (held_loads - held_before != 3) begin
+      fail($sformatf("H2 %0d of 3 loads under HOLD_OUTPUT held the outputs", held_loads - held_before));
+    end
+    if (model.strobes_ignored() != 1) begin
+      fail($sformatf("H2 the case itself is wrong: %0d ignored strobes, expected 1", model.strobes_ignored()));
+    end
+    note($sformatf("H2 %0d loads held, %0d slices generated and %0d strobes ignored", held_loads - held_before,
+                   model.slices_generated(), model.strobes_ignored()));
+
+    // H3: the next load after a write of 0 drives the newest slice
+    note("H3 HOLD_OUTPUT released");
+    write_register(ADDR_CONTROL, 32'h0);
+    expect_register(ADDR_CONTROL, 32'h0, "H3 CONTROL cleared");
+    stream_turning_samples(4, timestamp);
+    expect_driven_load("H3 first load after the release");
+
+    // H4: a core reset alone clears the bit
+    note("H4 core reset alone with HOLD_OUTPUT set");
+    write_register(ADDR_CONTROL, CONTROL_HOLD_OUTPUT);
+    expect_held_load("H4 load before the core reset");
+    pulse_core_reset(3, 4);
+    wait_core(20);
+    expect_register(ADDR_CONTROL, 32'h0, "H4 CONTROL after a core reset");
+    expect_register(ADDR_ID, ID_VALUE, "H4 ID after a core reset");
+    stream_turning_samples(12, timestamp);
+    expect_driven_load("H4 first load after the core reset");
+
+    // H4: a register-port reset alone keeps it
+    note("H4 register-port reset alone with HOLD_OUTPUT set");
+    configure_warp(2, 32'd2500);
+    write_register(ADDR_CONTROL, CONTROL_HOLD_OUTPUT);
+    expect_held_load("H4 load before the register-port reset");
+    pulse_cfg_reset(4, 4);
+    first_access_after_cfg_reset();
+    expect_register(ADDR_CONTROL, 32'h1, "H4 CONTROL after a register-port reset");
+    stream_turning_samples(4, timestamp);
+    expect_held_load("H4 load after the register-port reset");
+    write_register(ADDR_CONTROL, 32'h0);
+    expect_driven_load("H4 load after the release");
+
+    // H5: writes whose nominal edge W walks across the load at edge 95, then the next load
+    note("H5 CONTROL writes around the load at edge 95");
+    oldest_new = 1000;
+    newest_old = -1000;
+    for (int lead = -5; lead <= 6; lead++) begin
+      for (int value = 1; value >= 0; value--) begin
+        control_write_at_load(1'(value), lead, outcome, free, distance);
+        if (outcome == (value == 1 ? 1 : 0)) begin
+          oldest_new = (distance < oldest_new) ? int'(distance) : oldest_new;
+        end
+        else if (outcome == (value == 1 ? 0 : 1)) begin
+          newest_old = (distance > newest_old) ? int'(distance) : newest_old;
+        end
+      end
+    end
+
+    // the written value alone governs a load well after the acknowledge
+    for (int value = 1; value >= 0; value--) begin
+      control_write_at_load(1'(value), 40, outcome, free, distance);
+      if (free) begin
+        fail("H5 the case itself is wrong: the load 40 edges after the nominal edge W still allowed both values");
+      end
+    end
+
+    // W may move by one edge from access to access, never more
+    if (oldest_new == 1000 || newest_old == -1000) begin
+      fail("H5 the sweep did not see both the old and the new value govern the load");
+    end
+    else begin
+      note($sformatf("H5 the new value governed loads from %0d edges after the first core edge after C0 on, the old one up to %0d, so W is %0d edges after that edge",
+                     oldest_new, newest_old, oldest_new - 1));
+      if (newest_old > oldest_new) begin
+        fail($sformatf("H5 the old value governed a load %0d edges after the first core edge after C0, later than the new value did (%0d)",
+                       newest_old, oldest_new));
+      end
+    end
+
+    // counters and filter untouched
+    expect_register(ADDR_CONTROL, 32'h0, "H5 CONTROL at the end");
+    expect_register(ADDR_STROBE_IGNORED, {16'(model.slices_generated()), 16'(model.strobes_ignored())},
+                    "STROBE_IGNORED at the end");
+    settle("control");
+    note($sformatf("%0d loads held and %0d driven", held_loads, driven_loads));
+  endtask
+
+  // Samples of a fast turn, about 1,000 degrees per second
+  // Loads a few hundred cycles apart then differ in their homographies by several LSBs.
+  task automatic stream_turning_samples(input int count, inout logic [31:0] timestamp);
+    for (int i = 0; i < count; i++) begin
+      send_sample(model.make_sample(timestamp, 24000, -16000, 20000, $urandom_range(400) - 200,
+                                    $urandom_range(400) - 200, 10042 + $urandom_range(200) - 100));
+      timestamp = timestamp + 1;
+    end
+  endtask
+
+  // One accepted strobe whose load must drive, then one whose load must hold
+  task automatic expect_driven_load(input string what);
+    int driven_before;
+    driven_before = driven_loads;
+    spaced_strobe(slice_counter);
+    slice_counter = (slice_counter + 1) % 79;
+    drain_loads();
+    if (driven_loads != driven_before + 1 || load_outcome[last_strobe_edge + 96] != 0) begin
+      fail($sformatf("%s: the load at edge %0d did not drive the outputs", what, last_strobe_edge + 95));
+    end
+  endtask
+
+  task automatic expect_held_load(input string what);
+    int held_before;
+    held_before = held_loads;
+    spaced_strobe(slice_counter);
+    slice_counter = (slice_counter + 1) % 79;
+    drain_loads();
+    if (held_loads != held_before + 1 || load_outcome[last_strobe_edge + 96] != 1) begin
+      fail($sformatf("%s: the load at edge %0d did not hold the outputs", what, last_strobe_edge + 95));
+    end
+  endtask
+
+  // CONTROL write whose nominal edge W lies lead edges before the load at edge 95, then the next load
+  // The nominal W is three edges after the first core edge that follows C0, after the two synchronizer
+  // flops and the issue. C0 is planned twelve cfg cycles ahead, and the strobe is placed from it.
+  task automatic control_write_at_load(input logic value, input int lead, output int outcome, output bit free,
+                                       output longint distance);
+    realtime c0_time;
+    longint first_core_edge;
+    longint strobe_edge;
+    longint check_edge;
+    int slice;
+    drain_loads();
+    wait_strobe_spacing();
+
+    // plan C0 and the strobe
+    @(posedge cfg_clk);
+    #(CFG_PERIOD_NS / 10.0);
+    c0_time = cfg_edge_time + 12 * CFG_PERIOD_NS;
+    first_core_edge = core_edge + 1 + longint'($floor((c0_time - core_rise_time) / core_rise_period));
+    strobe_edge = first_core_edge + 3 + lead - 95;
+    check_edge = strobe_edge + 96;
+    slice = slice_counter;
+    slice_counter = (slice_counter + 1) % 79;
+
+    // strobe, and a request raised at the falling cfg edge before C0
+    fork
+      strobe_at(strobe_edge, slice);
+      begin
+        wait_cfg(11);
+        write_register(ADDR_CONTROL, 32'(value));
+      end
+    join
+    if (control_c0_time - c0_time > 0.01 || c0_time - control_c0_time > 0.01
+        || control_first_core_edge != first_core_edge) begin
+      fail($sformatf("H5 the case itself is wrong: C0 at %0t with core edge %0d after it, planned %0t and %0d",
+                     control_c0_time, control_first_core_edge, c0_time, first_core_edge));
+    end
+    expect_accepted_strobe(strobe_edge);
+    expect_register(ADDR_CONTROL, 32'(value), "H5 CONTROL after the write");
+    drain_loads();
+
+    // load at edge 95: either value may govern while the write's edge is not known
+    outcome = load_outcome.exists(check_edge) ? load_outcome[check_edge] : 3;
+    free = load_free.exists(check_edge) ? load_free[check_edge] : 1'b0;
+    distance = strobe_edge + 95 - first_core_edge;
+    note($sformatf("H5 write of %0d, nominal W at edge %0d, load at edge %0d: %s%s", value, 95 - lead,
+                   strobe_edge + 95, (outcome == 1) ? "held" : ((outcome == 0) ? "driven" : "wrong"),
+                   free ? ", either allowed" : ""));
+    if (outcome == 3) begin
+      fail($sformatf("H5 no load checked at edge %0d", strobe_edge + 95));
+    end
+
+    // the next load obeys the written value
+    if (value) begin
+      expect_held_load("H5 load after a write of 1");
+    end
+    else begin
+      expect_driven_load("H5 load after a write of 0");
+    end
+  endtask
+
+  // ------------------------------------------------------------------
   // Dispatch
 
   task automatic run_test();
@@ -2345,10 +2751,16 @@
       "held": test_held();
       "pose_burst": test_pose_burst();
       "commit": test_commit();
-      "regmap": test_regmap();
+      // The sign-off takes twelve runs at most, so the register map's run
+      // also carries the CONTROL case
+      "regmap": begin
+        test_regmap();
+        test_control();
+      end
       "reset_core": test_reset_core();
       "reset_cfg": test_reset_cfg();
       "reset_random": test_reset_random();
+      "control": test_control();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2366,6 +2778,14 @@
     warp_load_count = 0;
     strobe_seen = 1'b0;
     commit_in_flight = 1'b0;
+    hold_base = 1'b0;
+    cfg_access_state = 0;
+    cfg_access_control = 1'b0;
+    core_edge_at_cfg_previous = 0;
+    core_rise_time = 0;
+    core_rise_period = 0;
+    held_loads = 0;
+    driven_loads = 0;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
--- a/tb/tb_register_pkg.sv
+++ b/tb/tb_register_pkg.sv
@@ -12,6 +12,9 @@
   localparam logic [15:0] ADDR_COMMIT = 16'h0007;
   localparam logic [15:0] ADDR_CONFIG = 16'h0008;
 
+  // control register
+  localparam logic [15:0] ADDR_CONTROL = 16'h0009;
+
   // filter set
   localparam logic [15:0] ADDR_GYRO_SCALE = 16'h0010;
   localparam logic [15:0] ADDR_ACCEL_SCALE = 16'h0013;
@@ -35,12 +38,15 @@
   localparam logic [15:0] ADDR_LIVE_Q = 16'h0110;
 
   // fixed values
-  localparam logic [31:0] ID_VALUE = 32'h4F504731;
+  localparam logic [31:0] ID_VALUE = 32'h4F504732;
   localparam logic [31:0] SCALE_ONE = 32'd65536;
   localparam logic [31:0] HALF_DT_RESET = 32'd16777;
   localparam logic [31:0] ENTRY_ONE = 32'h0010_0000;
   localparam logic [31:0] QUAT_ONE = 32'h0400_0000;
 
+  // control bits
+  localparam logic [31:0] CONTROL_HOLD_OUTPUT = 32'h1;
+
   // commit bits
   localparam logic [31:0] COMMIT_WARP = 32'h1;
   localparam logic [31:0] COMMIT_FILTER = 32'h2;
