// pose_in unit testbench sources
rtl/olney_pkg.sv
model/filter_model_pkg.sv
model/sram/fakeram_256x64.sv
rtl/sram_256x64.sv
rtl/sample_ring.sv
rtl/pose_in.sv
tests/unit/pose_in_tb.sv
