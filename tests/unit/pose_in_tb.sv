// pose_in unit testbench

module pose_in_tb;
  import olney_pkg::*;
  import filter_model_pkg::*;

  localparam int TRIALS = 600;

  logic         clk;
  logic         rst;
  logic         rst_early;
  logic         pose_valid;
  logic [255:0] pose_data;
  logic         pose_ready;
  logic [15:0]  newest_seq;
  logic [15:0]  oldest_seq;
  logic         have_sample;
  logic         pr_req;
  logic [9:0]   pr_addr;
  logic         pr_gnt;
  logic         pr_rvalid;
  logic [127:0] pr_rdata;
  logic         pm_pending;
  logic         pm_search;
  logic         pm_take;
  logic         pm_valid;
  logic         pm_found;
  logic [15:0]  pm_target_seq;
  logic [31:0]  pm_target_stamp;
  logic [95:0]  pm_pos;
  logic [127:0] pm_quat;
  logic [31:0]  pm_stamp;

  logic         ring_we;
  logic [9:0]   ring_waddr;
  logic [127:0] ring_wdata;
  logic         fr_req;
  logic [9:0]   fr_addr;
  logic         fr_gnt;
  logic         fr_rvalid;
  logic [127:0] fr_rdata;

  pose_in dut (.*);

  sample_ring u_ring (
    .clk        (clk),
    .rst        (rst),
    .ring_we    (ring_we),
    .ring_waddr (ring_waddr),
    .ring_wdata (ring_wdata),
    .fr_req     (fr_req),
    .fr_addr    (fr_addr),
    .fr_gnt     (fr_gnt),
    .fr_rvalid  (fr_rvalid),
    .fr_rdata   (fr_rdata),
    .pr_req     (pr_req),
    .pr_addr    (pr_addr),
    .pr_gnt     (pr_gnt),
    .pr_rvalid  (pr_rvalid),
    .pr_rdata   (pr_rdata)
  );

  logic [31:0]  ring_stamp [1024];
  logic [255:0] sent[$];
  logic         ring_full;
  logic [31:0]  last_stamp;
  logic         m_accepted;
  logic         m_ready;
  logic         m_ready_next;
  int           m_count;
  logic         model_on;
  int cycle;
  int errors;
  int found_count;
  int missed_count;
  int searches;
  int double_accepts;
  int fast_takes;
  int written_searches;
  int pushed_targets;
  int retaken_windows;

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

  // Ready rule and queue count, cycle by cycle
  always @(posedge clk) begin
    cycle++;
    if (model_on && !rst) begin
      if (pose_ready !== m_ready) begin
        fail($sformatf("pose_ready %b, expected %b", pose_ready, m_ready));
      end
      if (pm_pending !== (m_count != 0)) begin
        fail("pm_pending");
      end
    end
    if (rst) begin
      model_on = 1'b1;
      m_ready = 1'b0;
      m_accepted = 1'b0;
      m_count = 0;
    end
    else if (model_on) begin
      m_ready_next = pose_ready_next(rst_early, m_count, m_accepted);
      m_count = m_count + (m_accepted ? 1 : 0) - ((pm_take && m_count != 0) ? 1 : 0);
      if (m_count > 2) begin
        fail("queue over two entries");
      end
      m_accepted = pose_valid && m_ready;
      m_ready = m_ready_next;
    end
  end

  always @(posedge clk) begin
    if (pose_valid && pose_ready) begin
      sent.push_back(pose_data);
    end
  end

  // Port F steals cycles from the search, except from one with samples stored during it: the filter
  // starts a search only when it has fed every sample, so port F then rests
  bit f_quiet;
  always @(negedge clk) begin
    fr_req <= !f_quiet && $urandom_range(2) == 0;
    fr_addr <= 10'($urandom);
  end

  // Store n samples as imu_in would
  task automatic store_samples(input int n, input logic ordered);
    for (int i = 0; i < n; i++) begin
      @(negedge clk);
      if (ordered) begin
        last_stamp = last_stamp + 32'($urandom_range(3));
      end
      else begin
        last_stamp = $urandom;
      end
      ring_we <= 1'b1;
      ring_waddr <= 10'(newest_seq + 16'd1);
      ring_wdata <= {last_stamp, 96'd0};
      ring_stamp[10'(newest_seq + 16'd1)] = last_stamp;
      @(negedge clk);
      ring_we <= 1'b0;
      newest_seq <= newest_seq + 16'd1;
      have_sample <= 1'b1;
      if (newest_seq + 16'd1 == 16'd1023) begin
        ring_full = 1'b1;
      end
      oldest_seq <= oldest_stored(ring_full, newest_seq + 16'd1);
    end
  endtask

  // Offer one pose; up to two may be taken back to back
  task automatic offer_pose(input logic [31:0] stamp);
    pose_valid <= 1'b1;
    pose_data <= {stamp, 32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom),
                  32'($urandom), 32'($urandom)};
    do begin
      @(posedge clk);
    end while (!pose_ready);
    @(negedge clk);
    pose_valid <= 1'b0;
  endtask

  // Pick a pose timestamp around the window
  function automatic logic [31:0] pick_stamp();
    int count;
    int position;
    count = have_sample ? int'(16'(newest_seq - oldest_seq)) + 1 : 0;
    if (count == 0) begin
      return $urandom;
    end
    position = $urandom_range(count - 1);
    case ($urandom_range(4))
      0: return ring_stamp[10'(oldest_seq)] - 32'd1;
      1: return ring_stamp[10'(newest_seq)] + 32'($urandom_range(5));
      2: return ring_stamp[10'(oldest_seq + 16'(position))];
      default: return ring_stamp[10'(oldest_seq + 16'(position))] + 32'($urandom_range(2));
    endcase
  endfunction

  // Search for the head and compare with the model. With writes above 0, that many samples are stored
  // from delay cycles into the search, at least 27 cycles apart as the interface spaces transfers.
  task automatic search_head(input int writes = 0, input int delay = 0);
    logic [31:0] stamps [RING_DEPTH];
    logic [255:0] expected;
    int count;
    int position;
    int wait_cycles;
    logic [15:0] saved_newest;
    logic [15:0] saved_oldest;
    logic saved_have;
    logic [15:0] answer;
    count = have_sample ? int'(16'(newest_seq - oldest_seq)) + 1 : 0;
    for (int i = 0; i < count; i++) begin
      stamps[i] = ring_stamp[10'(oldest_seq + 16'(i))];
    end
    // The interface promises the search's answer with samples arriving during it only for increasing
    // timestamps, so a window that holds unordered ones is searched without writes.
    for (int i = 1; i < count; i++) begin
      if (time_diff(stamps[i], stamps[i - 1]) < 0) begin
        writes = 0;
      end
    end
    expected = sent.pop_front();
    if (pm_stamp !== expected[255:224]) begin
      fail("pm_stamp");
    end
    if (pm_pos !== {expected[159:128], expected[191:160], expected[223:192]}) begin
      fail("pm_pos");
    end
    if (pm_quat !== {expected[31:0], expected[63:32], expected[95:64], expected[127:96]}) begin
      fail("pm_quat");
    end
    position = search_position(stamps, count, expected[255:224]);
    saved_newest = newest_seq;
    saved_oldest = oldest_seq;
    saved_have = have_sample;
    f_quiet = writes > 0;
    answer = saved_oldest + 16'(position);
    @(negedge clk);
    pm_search <= 1'b1;
    @(negedge clk);
    pm_search <= 1'b0;

    // Newest sample and have_sample are latched with the window, so scramble them while the search runs.
    // The oldest sample number tells pose_in which slots new samples have taken.
    wait_cycles = 0;
    fork
      begin
        while (!pm_valid && wait_cycles < 400) begin
          @(negedge clk);
          wait_cycles++;
        end
      end
      begin
        if (writes == 0) begin
          newest_seq <= 16'($urandom);
          have_sample <= 1'($urandom);
        end
        else begin
          if (time_diff(last_stamp, expected[255:224]) <= 0) begin
            last_stamp = expected[255:224] + 32'd1;
          end
          repeat (delay) @(negedge clk);
          for (int w = 0; w < writes; w++) begin
            if (w > 0) begin
              repeat ($urandom_range(25, 38)) @(negedge clk);
            end
            store_samples(1, 1'b1);
          end
        end
      end
    join
    if (wait_cycles >= 400) begin
      fail("search did not finish in 400 cycles");
      $display("BENCH FAIL search timeout");
      $finish;
    end
    searches++;
    if (writes == 0) begin
      newest_seq <= saved_newest;
      have_sample <= saved_have;
    end

    // Every answer is exact for the samples stored when the search read its oldest sample. A first read that
    // finds the oldest slot rewritten takes the window again, one sample later, so a target on the oldest
    // sample then comes back without an answer, naming that sample.
    if (writes > 0) begin
      f_quiet = 1'b0;
      if (oldest_seq != saved_oldest) begin
        written_searches++;
      end
      if (position >= 1) begin
        if (pm_found !== 1'b1 || pm_target_seq !== answer) begin
          fail($sformatf("pm_found %b pm_target_seq %0d with %0d writes from cycle %0d, expected %0d", pm_found,
                         pm_target_seq, writes, delay, answer));
        end
        else if (pm_target_stamp !== stamps[position]) begin
          fail($sformatf("pm_target_stamp 0x%08h, expected 0x%08h", pm_target_stamp, stamps[position]));
        end
        if (position < writes) begin
          pushed_targets++;
        end
      end
      else if (position == 0) begin
        if (pm_target_seq !== answer || (pm_found && pm_target_stamp !== stamps[0])) begin
          fail($sformatf("pm_target_seq %0d on the oldest sample with %0d writes from cycle %0d, expected %0d",
                         pm_target_seq, writes, delay, answer));
        end
        if (!pm_found) begin
          retaken_windows++;
        end
      end
      else if (pm_found || (pm_target_seq !== saved_oldest - 16'd1 && pm_target_seq !== saved_oldest)) begin
        fail($sformatf("pm_found %b pm_target_seq %0d with %0d writes and no answer, expected %0d or %0d", pm_found,
                       pm_target_seq, writes, saved_oldest - 16'd1, saved_oldest));
      end
    end
    else if (pm_found !== (position >= 0)) begin
      fail($sformatf("pm_found %b, expected position %0d of %0d", pm_found, position, count));
    end
    else if (position >= 0) begin
      found_count++;
      if (pm_target_seq !== saved_oldest + 16'(position)) begin
        fail($sformatf("pm_target_seq %0d, expected %0d", pm_target_seq, saved_oldest + 16'(position)));
      end
      if (pm_target_stamp !== stamps[position]) begin
        fail($sformatf("pm_target_stamp 0x%08h, expected 0x%08h", pm_target_stamp, stamps[position]));
      end
    end
    else begin
      missed_count++;
      // Without an answer the target is the sample just before the oldest one searched
      if (pm_target_seq !== saved_oldest - 16'd1) begin
        fail($sformatf("pm_target_seq %0d without an answer, expected %0d", pm_target_seq, saved_oldest - 16'd1));
      end
    end
    pm_take <= 1'b1;
    @(negedge clk);
    pm_take <= 1'b0;
  endtask

  initial begin
    rst = 1'b1;
    rst_early = 1'b1;
    pose_valid = 1'b0;
    pose_data = '0;
    pm_search = 1'b0;
    pm_take = 1'b0;
    f_quiet = 1'b0;
    ring_we = 1'b0;
    newest_seq = 16'hFFFF;
    oldest_seq = '0;
    have_sample = 1'b0;
    ring_full = 1'b0;
    last_stamp = 32'hFFFF_FF00;
    repeat (4) @(negedge clk);
    rst_early <= 1'b0;
    @(negedge clk);
    rst <= 1'b0;
    repeat (3) @(negedge clk);

    $display("pose_in_tb: %0d trials", TRIALS);
    for (int trial = 0; trial < TRIALS; trial++) begin
      int poses;
      logic taken;
      if (trial % 100 == 0) begin
        $display("pose_in_tb: trial %0d, newest %0d", trial, newest_seq);
      end
      if (trial > 0) begin
        // unordered timestamps only in the first half, and the second half starts with a full ring of ordered
        // ones, so that its searches can have samples stored during them
        if (trial == TRIALS / 2) begin
          store_samples(1100, 1'b1);
        end
        store_samples($urandom_range(trial % 7 == 0 ? 1100 : 40), trial % 13 != 5 || trial >= TRIALS / 2);
      end

      // one or two poses, the second offered at once
      // in searches with samples stored during them, often aim at one of the three oldest samples
      poses = 1 + $urandom_range(1);
      if (ring_full && trial % 3 == 1 && trial % 4 != 0) begin
        offer_pose(ring_stamp[10'(oldest_seq + 16'((trial / 4) % 3))] + 32'($urandom_range(1)));
      end
      else begin
        offer_pose(pick_stamp());
      end
      if (poses == 2) begin
        pose_valid <= 1'b1;
        pose_data[255:224] <= pick_stamp();
        @(posedge clk);
        taken = pose_ready;
        @(negedge clk);
        pose_valid <= 1'b0;
        if (taken) begin
          double_accepts++;

          // drop the first while the second enters the queue
          if ($urandom_range(1) == 0) begin
            pm_take <= 1'b1;
            @(negedge clk);
            pm_take <= 1'b0;
            void'(sent.pop_front());
            fast_takes++;
          end
        end
      end
      repeat (3) @(negedge clk);
      while (sent.size() > 0) begin
        if (ring_full && trial % 3 == 1) begin
          search_head(1 + (trial / 3) % 3, ($urandom_range(3) == 0) ? $urandom_range(4) : $urandom_range(80));
        end
        else begin
          search_head();
        end
      end
    end

    $display("pose_in_tb: searches %0d, found %0d, none %0d, second pose taken at once %0d, taken while entering %0d",
             searches, found_count, missed_count, double_accepts, fast_takes);
    $display("pose_in_tb: searches with samples stored during them %0d, targets pushed out by then %0d, windows taken again %0d",
             written_searches, pushed_targets, retaken_windows);
    if (found_count == 0 || missed_count == 0 || double_accepts == 0 || fast_takes == 0 || written_searches == 0
        || pushed_targets == 0 || retaken_windows == 0) begin
      fail("a search outcome or the second pose never exercised");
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
