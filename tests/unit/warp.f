// live_att and warp_gen unit testbench sources
model/fixed_pkg.sv
model/warp_model_pkg.sv
rtl/olney_pkg.sv
rtl/warp_pkg.sv
model/cells/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/warp_lane.sv
rtl/warp_mul4.sv
rtl/live_att.sv
rtl/warp_gen.sv
tests/unit/warp_tb.sv
