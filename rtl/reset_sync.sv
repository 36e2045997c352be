// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_early,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // Sample the pin on both edges of reset so that every flop of the domain enters and leaves reset on a clock edge
  always_ff @(posedge clk) begin
    stage1_q <= !rst_n;
    stage2_q <= stage1_q;
  end

  // Bypass in scan mode
  assign rst_early = scan_mode ? !rst_n : stage1_q;
  assign rst = scan_mode ? !rst_n : stage2_q;

endmodule
