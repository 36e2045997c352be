// nominal_prop unit testbench sources
model/fixed_pkg.sv
model/nominal_model_pkg.sv
rtl/olney_pkg.sv
rtl/nominal_pkg.sv
model/cells/ICGx1_ASAP7_75t_R.sv
rtl/clock_gate.sv
rtl/mul_pipe.sv
rtl/nominal_accumulator.sv
rtl/nominal_state.sv
rtl/nominal_prop.sv
tests/unit/nominal_prop_tb.sv
