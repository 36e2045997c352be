// sample_ring unit testbench sources
model/sram/fakeram_256x64.sv
rtl/sram_256x64.sv
rtl/sample_ring.sv
tests/unit/sample_ring_tb.sv
