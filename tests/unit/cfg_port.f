// cfg_port unit testbench sources
rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/cfg_port.sv
tests/unit/cfg_port_tb.sv
