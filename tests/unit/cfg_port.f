// cfg_port unit testbench sources
model/cells/INVx1_ASAP7_75t_R.sv
model/cells/AO22x1_ASAP7_75t_R.sv
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/cfg_port.sv
tests/unit/cfg_port_tb.sv
