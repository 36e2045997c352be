// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_early,
  output logic rst
);

  logic pin_asserted;
  logic scan_mode_n;
  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Invert the pin and the mode
  INVx1_ASAP7_75t_R u_pin_inverter (
    .A (rst_n),
    .Y (pin_asserted)
  );

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  // Sample the pin for both edges of the reset
  // The flops have no asynchronous set, so the reset reaches the domain's D pins
  // only just after a clock edge, on assertion as well as on release.
  // The early tap is the second stage, because the first stage of a synchronizer
  // may feed nothing but the next flop.
  always_ff @(posedge clk) begin
    stage1_q <= pin_asserted;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // Bypass in scan mode
  // Each bypass is one kit AND-OR cell, so that synthesis cannot fold the pin into
  // the domain's logic where the functional mode's case analysis on scan_mode would
  // no longer cut it from the flops.
  AO22x1_ASAP7_75t_R u_early_bypass (
    .A1 (scan_mode),
    .A2 (pin_asserted),
    .B1 (scan_mode_n),
    .B2 (stage2_q),
    .Y  (rst_early)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (pin_asserted),
    .B1 (scan_mode_n),
    .B2 (stage3_q),
    .Y  (rst)
  );

endmodule
