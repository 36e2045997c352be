// Survivor 30 miter

module survivor_30_miter
  import olney_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              mc_start,
  input  logic [3:0]        mc_op,
  input  logic [33*28-1:0]  np_f,
  input  logic [15*28-1:0]  q_diag,
  input  logic              st_out_ready,
  input  logic              st_in_valid,
  input  logic [27:0]       st_in_data,
  input  logic              mm_read_req,
  input  logic [3:0]        mm_read_row,
  input  logic [3:0]        mm_read_col,
  input  logic              mm_gain_write,
  input  logic [3:0]        mm_gain_index,
  input  logic [27:0]       mm_gain_data,
  input  logic              mm_rank_start
);

  localparam int LANES = 4;

  logic        started = 1'b0;
  logic [32:0] stale = '0;
  logic        gold_busy;
  logic        mutant_busy;
  logic        gold_done;
  logic        mutant_done;
  logic        gold_out_valid;
  logic        mutant_out_valid;
  logic [27:0] gold_out_data;
  logic [27:0] mutant_out_data;
  logic        gold_in_ready;
  logic        mutant_in_ready;
  logic        gold_read_valid;
  logic        mutant_read_valid;
  logic [27:0] gold_read_data;
  logic [27:0] mutant_read_data;
  logic        gold_rank_done;
  logic        mutant_rank_done;
  logic        idle;
  logic        start;
  logic        rank_start;
  logic        gain_write;

  mac_engine #(
    .LANES (LANES)
  ) gold (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .mc_start      (mc_start),
    .mc_op         (mc_op),
    .mc_busy       (gold_busy),
    .mc_done       (gold_done),
    .np_f          (np_f),
    .q_diag        (q_diag),
    .st_out_valid  (gold_out_valid),
    .st_out_ready  (st_out_ready),
    .st_out_data   (gold_out_data),
    .st_in_valid   (st_in_valid),
    .st_in_ready   (gold_in_ready),
    .st_in_data    (st_in_data),
    .mm_read_req   (mm_read_req),
    .mm_read_row   (mm_read_row),
    .mm_read_col   (mm_read_col),
    .mm_read_valid (gold_read_valid),
    .mm_read_data  (gold_read_data),
    .mm_gain_write (mm_gain_write),
    .mm_gain_index (mm_gain_index),
    .mm_gain_data  (mm_gain_data),
    .mm_rank_start (mm_rank_start),
    .mm_rank_done  (gold_rank_done)
  );

  mac_engine_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .mc_start      (mc_start),
    .mc_op         (mc_op),
    .mc_busy       (mutant_busy),
    .mc_done       (mutant_done),
    .np_f          (np_f),
    .q_diag        (q_diag),
    .st_out_valid  (mutant_out_valid),
    .st_out_ready  (st_out_ready),
    .st_out_data   (mutant_out_data),
    .st_in_valid   (st_in_valid),
    .st_in_ready   (mutant_in_ready),
    .st_in_data    (st_in_data),
    .mm_read_req   (mm_read_req),
    .mm_read_row   (mm_read_row),
    .mm_read_col   (mm_read_col),
    .mm_read_valid (mutant_read_valid),
    .mm_read_data  (mutant_read_data),
    .mm_gain_write (mm_gain_write),
    .mm_gain_index (mm_gain_index),
    .mm_gain_data  (mm_gain_data),
    .mm_rank_start (mm_rank_start),
    .mm_rank_done  (mutant_rank_done)
  );

  // Decode the requests that the original accepts
  assign idle = !gold_busy;
  assign start = mc_start && idle;
  assign rank_start = mm_rank_start && idle && !mc_start;
  assign gain_write = mm_gain_write && idle && !(start && mc_op == MC_PROPAGATE);

  // Mark the coefficients that the copy may have overwritten since they were last written
  // A propagation start loads the whole file in both units; any other start loads it in
  // the copy only, and a gain write then mends its own word.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (start && mc_op == MC_PROPAGATE) begin
      stale <= '0;
    end else if (start) begin
      stale <= '1;
    end else if (gain_write && mm_gain_index <= 4'd14) begin
      stale[mm_gain_index] <= 1'b0;
    end
  end

  // Hold scan_en low, and start after a reset, as the interface requires after power-up
  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
  end

  // Start both units' banks with the same contents, and keep them alike
  for (genvar word = 0; word < 64; word++) begin : g_word
    always_comb begin
      if (!started) begin
        assume (gold.u_bank_0.u_macro.memory[word] == mutant.u_bank_0.u_macro.memory[word]);
        assume (gold.u_bank_1.u_macro.memory[word] == mutant.u_bank_1.u_macro.memory[word]);
        assume (gold.u_bank_2.u_macro.memory[word] == mutant.u_bank_2.u_macro.memory[word]);
        assume (gold.u_bank_3.u_macro.memory[word] == mutant.u_bank_3.u_macro.memory[word]);
        assume (gold.u_bank_4.u_macro.memory[word] == mutant.u_bank_4.u_macro.memory[word]);
        assume (gold.u_bank_5.u_macro.memory[word] == mutant.u_bank_5.u_macro.memory[word]);
        assume (gold.u_bank_6.u_macro.memory[word] == mutant.u_bank_6.u_macro.memory[word]);
        assume (gold.u_bank_7.u_macro.memory[word] == mutant.u_bank_7.u_macro.memory[word]);
      end
`ifndef SEEN_TO_FAIL
      assert (gold.u_bank_0.u_macro.memory[word] == mutant.u_bank_0.u_macro.memory[word]);
      assert (gold.u_bank_1.u_macro.memory[word] == mutant.u_bank_1.u_macro.memory[word]);
      assert (gold.u_bank_2.u_macro.memory[word] == mutant.u_bank_2.u_macro.memory[word]);
      assert (gold.u_bank_3.u_macro.memory[word] == mutant.u_bank_3.u_macro.memory[word]);
      assert (gold.u_bank_4.u_macro.memory[word] == mutant.u_bank_4.u_macro.memory[word]);
      assert (gold.u_bank_5.u_macro.memory[word] == mutant.u_bank_5.u_macro.memory[word]);
      assert (gold.u_bank_6.u_macro.memory[word] == mutant.u_bank_6.u_macro.memory[word]);
      assert (gold.u_bank_7.u_macro.memory[word] == mutant.u_bank_7.u_macro.memory[word]);
`endif
    end
  end

  // Start a rank-one update only on gains written since the last engine start
  // The rank-one table reads coefficients 0 to 14 and the unit entry. The seen-to-fail
  // run drops this assumption and the invariants.
`ifndef SEEN_TO_FAIL
  always_comb begin
    if (rank_start) begin
      assume (stale[14:0] == '0);
    end
  end
`endif

  // Compare the outputs and the bank pins in every cycle
  always_comb begin
    assert (gold_busy == mutant_busy);
    assert (gold_done == mutant_done);
    assert (gold_out_valid == mutant_out_valid);
    assert (gold_out_data == mutant_out_data);
    assert (gold_in_ready == mutant_in_ready);
    assert (gold_read_valid == mutant_read_valid);
    assert (gold_read_data == mutant_read_data);
    assert (gold_rank_done == mutant_rank_done);
    assert (gold.bank_enable_q == mutant.bank_enable_q);
    assert (gold.bank_write_q == mutant.bank_write_q);
    assert (gold.bank_address_q == mutant.bank_address_q);
    assert (gold.bank_data_q == mutant.bank_data_q);
  end

`ifndef SEEN_TO_FAIL
  // Let a coefficient differ only while it is marked, and mark none that a running
  // operation reads
  always_comb begin
    for (int i = 0; i < 33; i++) begin
      if (!stale[i]) begin
        assert (gold.coefficients_q[i] == mutant.coefficients_q[i]);
      end
    end
    if (started && (gold.fetch_q || gold.entry_valid_q)) begin
      assert (gold.state_q == 3'd1);
    end
    if (started && gold.entry_valid_q && gold.entry_end_q) begin
      assert (!gold.fetch_q);
    end
    if (started && gold.entry_valid_q) begin
      for (int l = 0; l < LANES; l++) begin
        if (gold.lane_valid_field_q[l] && gold.lane_coefficient_field_q[l] < 6'd33) begin
          assert (!stale[gold.lane_coefficient_field_q[l]]);
        end
      end
    end
    if (started && gold.state_q == 3'd1 && gold.rank_q) begin
      assert (stale[14:0] == '0);
    end
    if (started && gold.state_q == 3'd1 && !gold.rank_q) begin
      assert (stale == '0);
    end
  end
`endif

`include "registers.svh"

endmodule
