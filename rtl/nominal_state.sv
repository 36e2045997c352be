// Working and checkpoint nominal state

module nominal_state (
  input  logic          clk,
  input  logic          rst,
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

  assign load_words = load_state;
  assign working = working_words;

  // Exchange the sets on a swap rather than toggle a pointer, which saves a read multiplexer on every word
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst || clear) begin
        working_words[i] <= (i == 0) ? QUAT_ONE : 28'd0;
      end else if (load) begin
        working_words[i] <= load_words[i];
      end else if (swap) begin
        working_words[i] <= checkpoint_words[i];
      end else if (write_enable[i]) begin
        working_words[i] <= write_data;
      end
    end
  end

  // Copy during reset too, so two reset cycles leave both sets at the reset state
  always_ff @(posedge clk) begin
    if (rst || copy || swap) begin
      checkpoint_words <= working_words;
    end
  end

endmodule
