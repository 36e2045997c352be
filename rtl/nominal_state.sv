// Working and checkpoint nominal state

module nominal_state (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          swap,
  input  logic          copy,
  input  logic          load,
  input  logic          clear,
  input  logic [447:0]  load_state,
  input  logic [15:0]   write_enable,
  input  logic [27:0]   write_data,
  output logic [447:0]  working
);

  localparam logic [27:0] QUAT_ONE = 28'd67108864;

  logic [15:0][27:0] working_words;
  logic [15:0][27:0] checkpoint_words;
  logic [15:0][27:0] load_words;
  logic [15:0] word_enable;
  logic [15:0] word_clk;
  logic checkpoint_enable;
  logic checkpoint_clk;

  assign load_words = load_state;
  assign working = working_words;

  // Gate each working word by its own update
  // Exchange the sets on a swap rather than toggle a pointer, which saves a read multiplexer on every word.
  for (genvar i = 0; i < 16; i++) begin : g_word
    assign word_enable[i] = rst | clear | load | swap | write_enable[i];

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      if (rst || clear) begin
        working_words[i] <= (i == 0) ? QUAT_ONE : 28'd0;
      end else if (load) begin
        working_words[i] <= load_words[i];
      end else if (swap) begin
        working_words[i] <= checkpoint_words[i];
      end else begin
        working_words[i] <= write_data;
      end
    end
  end

  // Copy during reset too, so two reset cycles leave both sets at the reset state
  assign checkpoint_enable = rst | copy | swap;

  clock_gate u_checkpoint_gate (
    .clk         (clk),
    .enable      (checkpoint_enable),
    .test_enable (scan_en),
    .gated_clk   (checkpoint_clk)
  );

  always_ff @(posedge checkpoint_clk) begin
    checkpoint_words <= working_words;
  end

endmodule
