// imu_in unit testbench sources
rtl/olney_pkg.sv
model/filter_model_pkg.sv
rtl/imu_in.sv
tests/unit/imu_in_tb.sv
