// filter_ctrl unit testbench sources
rtl/olney_pkg.sv
model/filter_model_pkg.sv
model/sram/fakeram_256x64.sv
model/sram/fakeram_256x128.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/imu_in.sv
rtl/sample_ring.sv
rtl/pose_in.sv
rtl/snapshot_store.sv
rtl/filter_ctrl_snapshot.sv
rtl/filter_ctrl.sv
tests/unit/filter_ctrl_tb.sv
