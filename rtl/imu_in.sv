// Inertial sample input

module imu_in
  import olney_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,

  // sensor hub
  input  logic         imu_valid,
  input  logic [127:0] imu_data,
  output logic         imu_ready,

  // sample ring write port
  output logic         ring_we,
  output logic [9:0]   ring_waddr,
  output logic [127:0] ring_wdata,

  // forwarded sample
  output logic         smp_valid,
  output logic [127:0] smp_data,
  output logic [15:0]  smp_seq,
  output logic [31:0]  smp_core_time,
  input  logic         live_done,

  // window
  output logic [15:0]  newest_seq,
  output logic [15:0]  oldest_seq,
  output logic         have_sample,
  input  logic [15:0]  oldest_needed_seq,
  output logic         sample_offered,

  output logic [31:0]  core_time
);

  logic         valid_port;
  logic         ready_port;
  logic [127:0] data_port;
  logic [31:0]  arrival_port;
  logic         accepted;
  logic         busy;
  logic         hold;
  logic         ring_full;
  logic [15:0]  next_seq;
  logic [15:0]  overwritten_seq;
  logic [15:0]  hold_distance;
  logic [31:0]  timestamp;
  logic [31:0]  stamp;
  logic [31:0]  difference;
  logic [31:0]  candidate;
  logic [31:0]  margin;
  logic         take_difference;
  logic         stage_valid;
  logic [31:0]  stamp_stage;
  logic [31:0]  limit_stage;
  logic [31:0]  offset;
  logic [31:0]  offset_bound;

  // Count core cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      core_time <= '0;
    end
    else begin
      core_time <= core_time + 32'd1;
    end
  end

  // Port registers
  // The data and arrival registers load only while ready is high, so they hold the accepted sample until ready rises again.
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_port <= 1'b0;
      ready_port <= 1'b0;
    end
    else begin
      valid_port <= imu_valid;
      ready_port <= imu_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (imu_ready) begin
      data_port <= imu_data;
      arrival_port <= core_time;
    end
  end

  assign accepted = valid_port && ready_port;
  assign sample_offered = valid_port;

  // Ready for one cycle at a time
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      imu_ready <= 1'b0;
    end
    else begin
      imu_ready <= !imu_ready && !accepted && !busy && !hold;
    end
  end

  // Wait for live_att to integrate the sample
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end
    else if (accepted) begin
      busy <= 1'b1;
    end
    else if (live_done) begin
      busy <= 1'b0;
    end
  end

  // Hold while the next slot holds a needed sample
  assign overwritten_seq = newest_seq + 16'd1 - 16'd1024;
  assign hold_distance = overwritten_seq - oldest_needed_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end
    else begin
      hold <= have_sample && !hold_distance[15];
    end
  end

  // Offset tracker, first stage
  assign timestamp = data_port[127:96];
  assign stamp = timestamp * 32'(CYCLES_PER_US);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      stamp_stage <= stamp;
      limit_stage <= arrival_port - offset_bound;
    end
  end

  // Offset tracker, second stage
  assign difference = arrival_port - stamp_stage;
  assign candidate = stamp_stage + offset_bound;
  assign margin = limit_stage - stamp_stage;
  assign take_difference = !have_sample || margin[31];

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      if (take_difference) begin
        offset <= difference;
        smp_core_time <= arrival_port;
      end
      else begin
        offset <= offset_bound;
        smp_core_time <= candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    offset_bound <= offset + 32'd8;
  end

  // Store the sample
  // The ring is written one edge before newest_seq moves, so a read that follows newest_seq finds the new sample.
  assign next_seq = newest_seq + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_we <= 1'b0;
    end
    else begin
      ring_we <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      ring_waddr <= next_seq[9:0];
    end
  end

  assign ring_wdata = data_port;

  // Number and forward the sample
  always_ff @(posedge clk) begin
    if (rst) begin
      newest_seq <= 16'hFFFF;
      oldest_seq <= '0;
      have_sample <= 1'b0;
      ring_full <= 1'b0;
      smp_valid <= 1'b0;
    end
    else begin
      smp_valid <= stage_valid;
      if (stage_valid) begin
        newest_seq <= next_seq;
        have_sample <= 1'b1;
        if (ring_full || next_seq == 16'd1023) begin
          ring_full <= 1'b1;
          oldest_seq <= next_seq - 16'd1023;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      smp_seq <= next_seq;
    end
  end

  assign smp_data = data_port;

endmodule
