// Survivor 22 miter

module survivor_22_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         np_start,
  input  logic [2:0]   np_op,
  input  logic [127:0] np_sample,
  input  logic [447:0] np_load_state,
  input  logic [419:0] mu_dx,
  input  logic [53:0]  gyro_scale,
  input  logic [53:0]  accel_scale,
  input  logic [15:0]  half_dt
);

  logic         started = 1'b0;
  logic         gold_busy;
  logic         mutant_busy;
  logic         gold_done;
  logic         mutant_done;
  logic [447:0] gold_state;
  logic [447:0] mutant_state;
  logic [923:0] gold_f;
  logic [923:0] mutant_f;
  logic         gold_idle;
  logic         mutant_idle;
  logic [2:0]   open_edges = 3'd0;
  logic         sum_matches = 1'b0;
  logic [3:1]   valid = '0;
  logic [7:0]   index [1:3];

  nominal_prop gold (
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
    .np_busy       (gold_busy),
    .np_done       (gold_done),
    .np_state      (gold_state),
    .np_f          (gold_f)
  );

  nominal_prop_mutant mutant (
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
    .np_busy       (mutant_busy),
    .np_done       (mutant_done),
    .np_state      (mutant_state),
    .np_f          (mutant_f)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start in reset, as the interface requires after power-up, and hold scan_en low
  // Later resets may come at any time and last any length.
  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
  end

  // Compare the outputs in every cycle
  always_comb begin
    assert (gold_busy == mutant_busy);
    assert (gold_done == mutant_done);
    assert (gold_state == mutant_state);
    assert (gold_f == mutant_f);
  end

`ifndef SEEN_TO_FAIL
  // Between programs the unit is idle: its step is IDLE and its pipeline holds no write
  // A program ends with four idle steps before its finish step, so the entries that stay
  // in the stopped pipeline of the original write nothing when they move on.
  assign gold_idle = !gold.running && !gold.done;
  assign mutant_idle = !mutant.running && !mutant.done;

  always_comb begin
    if (started && gold_idle) begin
      assert (gold.micro == nominal_pkg::IDLE);
      assert (!gold.stage_1.last && !gold.stage_1.factor);
      assert (!gold.stage_2.last && !gold.stage_2.factor);
      assert (!gold.stage_3.last && !gold.stage_3.factor);
      assert (!gold.stage_4.last && !gold.stage_4.factor);
    end
    if (started && mutant_idle) begin
      assert (mutant.micro == nominal_pkg::IDLE);
    end
  end

  // Count the edges for which the original's gate has stayed open, up to seven
  // A register of the stopped pipeline matches its twin again once that many edges have
  // loaded it from matching values. The sum matches once it has restarted on a first product
  // with its pipeline matching.
  always_ff @(posedge clk) begin
    if (!gold.clock_enable) begin
      open_edges <= 3'd0;
    end else if (open_edges != 3'd7) begin
      open_edges <= open_edges + 3'd1;
    end
    sum_matches <= gold.clock_enable && open_edges >= 3'd3 && (gold.stage_3.first || sum_matches);
  end

  // Follow each program step down the original's pipeline by its step number
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (gold.clock_enable) begin
      valid <= {valid[2:1], gold.running};
      index[1] <= gold.step - 8'd1;
      index[2] <= index[1];
      index[3] <= index[2];
    end
  end

  // Tell a product that continues a sum
  function automatic logic continues(input logic [7:0] step);
    nominal_pkg::micro_t micro;
    micro = nominal_pkg::program_step(step);
    return !micro.first && micro != nominal_pkg::IDLE && !micro.finish;
  endfunction

  always_comb begin
    if (started) begin
      if (open_edges >= 3'd1) begin
        assert (gold.stage_1 == mutant.stage_1);
        assert (gold.a_operand == mutant.a_operand);
        assert (gold.b_operand == mutant.b_operand);
      end
      if (open_edges >= 3'd2) begin
        assert (gold.stage_2 == mutant.stage_2);
        assert (gold.u_multiplier.low_product == mutant.u_multiplier.low_product);
        assert (gold.u_multiplier.high_product == mutant.u_multiplier.high_product);
      end
      if (open_edges >= 3'd3) begin
        assert (gold.stage_3 == mutant.stage_3);
        assert (gold.u_multiplier.product == mutant.u_multiplier.product);
        assert (gold.start_word == mutant.start_word);
      end
      if (open_edges >= 3'd4) begin
        assert (gold.stage_4 == mutant.stage_4);
      end
      if (sum_matches) begin
        assert (gold.u_accumulator.accumulator == mutant.u_accumulator.accumulator);
      end
      if (!gold.running) begin
        assert (!gold.stage_1.first && !gold.stage_2.first && !gold.stage_3.first);
        assert (!gold.stage_1.last && !gold.stage_1.factor);
        assert (!gold.stage_2.last && !gold.stage_2.factor);
        assert (!gold.stage_3.last && !gold.stage_3.factor);
        assert (!gold.stage_4.last && !gold.stage_4.factor);
      end
      if (gold.stage_1.last || gold.stage_1.factor) begin
        assert (open_edges >= 3'd1);
      end
      if (gold.stage_2.last || gold.stage_2.factor) begin
        assert (open_edges >= 3'd2);
      end
      if (gold.stage_3.last || gold.stage_3.factor) begin
        assert (open_edges >= 3'd3);
      end
      if (gold.stage_4.last || gold.stage_4.factor) begin
        assert (open_edges >= 3'd4 && sum_matches);
      end
      if (gold.running) begin
        assert (gold.micro == nominal_pkg::program_step(gold.step - 8'd1));
      end
      if (valid[1]) begin
        assert (gold.stage_1.first == nominal_pkg::program_step(index[1]).first);
        assert (gold.stage_1.last == nominal_pkg::program_step(index[1]).last);
        assert (gold.stage_1.factor == nominal_pkg::program_step(index[1]).factor);
        if (gold.stage_1.first || gold.stage_1.last || gold.stage_1.factor || continues(index[1])) begin
          assert (open_edges >= 3'd1);
        end
      end else begin
        assert (!gold.stage_1.first && !gold.stage_1.last && !gold.stage_1.factor);
      end
      if (valid[2]) begin
        assert (gold.stage_2.first == nominal_pkg::program_step(index[2]).first);
        assert (gold.stage_2.last == nominal_pkg::program_step(index[2]).last);
        assert (gold.stage_2.factor == nominal_pkg::program_step(index[2]).factor);
        if (gold.stage_2.first || gold.stage_2.last || gold.stage_2.factor || continues(index[2])) begin
          assert (open_edges >= 3'd2);
        end
      end else begin
        assert (!gold.stage_2.first && !gold.stage_2.last && !gold.stage_2.factor);
      end
      if (valid[3]) begin
        assert (gold.stage_3.first == nominal_pkg::program_step(index[3]).first);
        assert (gold.stage_3.last == nominal_pkg::program_step(index[3]).last);
        assert (gold.stage_3.factor == nominal_pkg::program_step(index[3]).factor);
        if (gold.stage_3.first || gold.stage_3.last || gold.stage_3.factor || continues(index[3])) begin
          assert (open_edges >= 3'd3);
        end
      end else begin
        assert (!gold.stage_3.first && !gold.stage_3.last && !gold.stage_3.factor);
      end
      if (gold.running && valid[1]) begin
        assert (index[1] == gold.step - 8'd2);
      end
      if (valid[1] && valid[2]) begin
        assert (index[2] == index[1] - 8'd1);
      end
      if (valid[2] && valid[3]) begin
        assert (index[3] == index[2] - 8'd1);
      end
      if (valid[1] && !valid[2]) begin
        assert (index[1] == 8'd0 || index[1] == 8'd128);
      end
      if (valid[2] && !valid[3]) begin
        assert (index[2] == 8'd0 || index[2] == 8'd128);
      end
      if (gold.running && !valid[1]) begin
        assert (gold.step == 8'd1 || gold.step == 8'd129);
      end
      if (valid[3] && continues(index[3])) begin
        assert (sum_matches);
      end
      if (!gold.running) begin
        assert (gold.micro == nominal_pkg::IDLE);
        assert (!(valid[1] && continues(index[1])));
        assert (!(valid[2] && continues(index[2])));
        assert (!(valid[3] && continues(index[3])));
      end
    end
  end

  // Let a stage differ only while it holds no write in either unit
  always_comb begin
    if (gold.stage_1 != mutant.stage_1) begin
      assert (!gold.stage_1.last && !gold.stage_1.factor && !mutant.stage_1.last && !mutant.stage_1.factor);
    end
    if (gold.stage_2 != mutant.stage_2) begin
      assert (!gold.stage_2.last && !gold.stage_2.factor && !mutant.stage_2.last && !mutant.stage_2.factor);
    end
    if (gold.stage_3 != mutant.stage_3) begin
      assert (!gold.stage_3.last && !gold.stage_3.factor && !mutant.stage_3.last && !mutant.stage_3.factor);
    end
    if (gold.stage_4 != mutant.stage_4) begin
      assert (!gold.stage_4.last && !gold.stage_4.factor && !mutant.stage_4.last && !mutant.stage_4.factor);
    end
  end
`endif

`include "registers.svh"

endmodule
