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
  logic stage3_q;

  // Sample the pin for both edges of the reset
  // The flops have no asynchronous set, so the reset reaches the domain's D pins
  // only just after a clock edge, on assertion as well as on release.
  // The early tap is the second stage, because the first stage of a synchronizer
  // may feed nothing but the next flop.
  always_ff @(posedge clk) begin
    stage1_q <= !rst_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // Bypass in scan mode
  assign rst_early = scan_mode ? !rst_n : stage2_q;
  assign rst = scan_mode ? !rst_n : stage3_q;

endmodule
