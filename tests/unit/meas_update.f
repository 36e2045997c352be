// meas_update unit testbench sources
rtl/olney_pkg.sv
model/fixed_pkg.sv
model/nominal_model_pkg.sv
model/cov_schedule_pkg.sv
model/cov_model_pkg.sv
model/meas_model_pkg.sv
model/sram/fakeram7_64x28.sv
model/cells/ICGx1_ASAP7_75t_R.sv
rtl/sram_64x28.sv
rtl/clock_gate.sv
rtl/mac_schedule_rom.sv
rtl/mac_network.sv
rtl/mac_lane.sv
rtl/mac_engine.sv
rtl/reciprocal.sv
rtl/meas_update.sv
tests/unit/meas_update_tb.sv
