// Pose measurement input

module pose_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  // tracking accelerator
  input  logic         pose_valid,
  input  logic [255:0] pose_data,
  output logic         pose_ready,

  // window from imu_in
  input  logic [15:0]  newest_seq,
  input  logic [15:0]  oldest_seq,
  input  logic         have_sample,

  // sample ring read port P
  output logic         pr_req,
  output logic [9:0]   pr_addr,
  input  logic         pr_gnt,
  input  logic         pr_rvalid,
  input  logic [127:0] pr_rdata,

  // head measurement and search
  output logic         pm_pending,
  input  logic         pm_search,
  input  logic         pm_take,
  output logic         pm_valid,
  output logic         pm_found,
  output logic [15:0]  pm_target_seq,
  output logic [31:0]  pm_target_stamp,
  output logic [95:0]  pm_pos,
  output logic [127:0] pm_quat,
  output logic [31:0]  pm_stamp
);

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_STEP,
    SEARCH_ADDRESS,
    SEARCH_READ,
    SEARCH_UPDATE,
    SEARCH_DONE
  } search_state_t;

  logic         valid_port;
  logic         ready_port;
  logic [255:0] data_port;
  logic         accepted;
  logic [255:0] entry [2];
  logic [1:0]   count;
  logic         pop;
  search_state_t state;
  logic [15:0]  base_seq;
  logic [10:0]  low;
  logic [10:0]  high;
  logic [10:0]  middle;
  logic [11:0]  middle_sum;
  logic [10:0]  low_minus_high;
  logic [31:0]  stamp_difference;
  logic         not_later;
  logic [31:0]  probe_stamp;
  logic [31:0]  low_stamp;
  logic [15:0]  window_span;
  logic [15:0]  window_moved;
  logic [1:0]   probes;
  logic         first_probe;
  logic         in_prefix;
  logic         probe_overwritten;

  // Port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_port <= 1'b0;
      ready_port <= 1'b0;
    end
    else begin
      valid_port <= pose_valid;
      ready_port <= pose_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_port <= pose_data;
  end

  assign accepted = valid_port && ready_port;

  // Ready only with the queue empty
  // A registered ready can admit one more measurement after the one it sees, so it falls with one entry free.
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      pose_ready <= 1'b0;
    end
    else begin
      pose_ready <= count == 2'd0 && !accepted;
    end
  end

  // Two-entry queue, head in entry 0
  assign pop = pm_take && count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end
    else begin
      count <= count + {1'b0, accepted} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (accepted) begin
      if (count == 2'd0 || (count == 2'd1 && pop)) begin
        entry[0] <= data_port;
      end
      else begin
        entry[1] <= data_port;
      end
    end
  end

  assign pm_pending = count != 2'd0;

  // Head fields
  assign pm_stamp = entry[0][255:224];
  assign pm_pos = {entry[0][159:128], entry[0][191:160], entry[0][223:192]};
  assign pm_quat = {entry[0][31:0], entry[0][63:32], entry[0][95:64], entry[0][127:96]};

  // Search terms
  assign window_span = newest_seq - oldest_seq;
  assign window_moved = oldest_seq - base_seq;
  assign low_minus_high = low - high;
  assign middle_sum = {low[10], low} + {high[10], high} + 12'd1;
  assign stamp_difference = pm_stamp - pr_rdata[127:96];

  // Search for the newest sample not later than the head
  // The three oldest samples are probed first, in order, and the rest is halved. A sample accepted during the
  // search takes the oldest slot, and transfers are at least 27 cycles apart (imu_ready waits for live_att),
  // so the slots that the search probes after its third read stay unwritten until it ends: the fourth sample
  // after the first read comes at least 82 cycles after that read, and the last probe is granted about 60
  // cycles after it (ten halving probes of five cycles, one cycle more for each ring write).
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEARCH_IDLE;
      pr_req <= 1'b0;
      pm_valid <= 1'b0;
    end
    else begin
      pm_valid <= 1'b0;
      case (state)
        SEARCH_IDLE: begin
          if (pm_search) begin
            state <= SEARCH_STEP;
          end
        end
        SEARCH_STEP: begin
          if (low_minus_high[10]) begin
            state <= SEARCH_ADDRESS;
          end
          else begin
            state <= SEARCH_DONE;
          end
        end
        SEARCH_ADDRESS: begin
          pr_req <= 1'b1;
          state <= SEARCH_READ;
        end
        SEARCH_READ: begin
          if (pr_gnt) begin
            pr_req <= 1'b0;
          end
          if (pr_rvalid) begin
            state <= SEARCH_UPDATE;
          end
        end
        SEARCH_UPDATE: begin
          state <= SEARCH_STEP;
        end
        default: begin
          pm_valid <= 1'b1;
          state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  // Window and bounds
  // A first probe that finds the oldest slot already rewritten takes the window again and probes the new oldest
  // sample, so the window always holds the samples stored when the oldest one was read.
  always_ff @(posedge clk) begin
    if ((state == SEARCH_IDLE && pm_search) || (state == SEARCH_UPDATE && first_probe && probe_overwritten)) begin
      base_seq <= oldest_seq;
      low <= 11'h7FF;
      probes <= 2'd0;
      if (have_sample) begin
        high <= {1'b0, window_span[9:0]};
      end
      else begin
        high <= 11'h7FF;
      end
    end
    else if (state == SEARCH_UPDATE) begin
      if (in_prefix) begin
        probes <= probes + 2'd1;
      end
      if (not_later) begin
        low <= middle;
      end
      else begin
        high <= middle - 11'd1;
      end
    end
  end

  assign first_probe = probes == 2'd0;
  assign in_prefix = probes != 2'd3;

  // In the prefix low is the last sample read, -1 before the first, so the next probe is the one after it.
  always_ff @(posedge clk) begin
    if (state == SEARCH_STEP) begin
      if (in_prefix) begin
        middle <= low + 11'd1;
      end
      else begin
        middle <= middle_sum[11:1];
      end
    end
    if (state == SEARCH_ADDRESS) begin
      pr_addr <= base_seq[9:0] + middle[9:0];
    end
  end

  // Mark a probe whose slot a new sample has taken since the window was taken
  // Writes have priority over reads, so none lands between the grant and the read.
  always_ff @(posedge clk) begin
    if (state == SEARCH_READ && pr_gnt) begin
      probe_overwritten <= {5'd0, middle} < window_moved;
    end
  end

  // The ring's read register is shared with port F, so the timestamp is compared in the cycle of pr_rvalid.
  always_ff @(posedge clk) begin
    if (state == SEARCH_READ && pr_rvalid) begin
      not_later <= !stamp_difference[31];
      probe_stamp <= pr_rdata[127:96];
    end
  end

  // Keep the timestamp of the newest qualifying probe, which is the target's once the search ends
  always_ff @(posedge clk) begin
    if (state == SEARCH_UPDATE && not_later && !(first_probe && probe_overwritten)) begin
      low_stamp <= probe_stamp;
    end
  end

  assign pm_target_stamp = low_stamp;

  // Result
  always_ff @(posedge clk) begin
    if (state == SEARCH_DONE) begin
      pm_found <= !low[10];
      pm_target_seq <= base_seq + {{5{low[10]}}, low};
    end
  end

  // Only the first probe can find its slot rewritten, and it then takes the window again
  // The reset itself is unknown before its first edge, so the check waits for it.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (state == SEARCH_UPDATE && !first_probe) |-> !probe_overwritten);

endmodule
