// reg_file unit testbench sources
model/fixed_pkg.sv
model/nominal_model_pkg.sv
rtl/olney_pkg.sv
rtl/reg_file.sv
tests/unit/reg_file_tb.sv
