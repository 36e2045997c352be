// Testbench lane count

module olney_pwg_lanes;
  parameter int LANES = 8;

  // Build the design under the top-level testbench with another lane count
  defparam olney_pwg_tb.dut.LANES = LANES;

  // Report the lane count that the design took
  initial $display("bench lanes: %0d", olney_pwg_tb.dut.LANES);
endmodule
