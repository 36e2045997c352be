// Testbench lane count

module olney_pwg_lanes;
  parameter int LANES = 8;

  // Build the design under the top-level testbench with another lane count
  defparam olney_pwg_tb.dut.LANES = LANES;
endmodule
