// snapshot_store unit testbench sources
rtl/olney_pkg.sv
model/filter_model_pkg.sv
model/sram/fakeram_256x128.sv
rtl/sram_256x128.sv
rtl/snapshot_store.sv
tests/unit/snapshot_store_tb.sv
