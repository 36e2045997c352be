# Olney-PWG 1,056 MHz speed grade: the specification's limits
# Same RTL, outline and pins as the base; held to the reliability review's
# hold uncertainty (10 ps) and transition limit (150 ps) from the start
kind = "block"
kit = "asap7"

# planned size: about 52,000 cells, with room for synthesis settings
cells = 104000

[timing]
max_slew_ns = 0.150
max_delay_ns = 0.947

# clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.947
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# clock pins
[[timing.port]]
name = ["core_clk", "cfg_clk"]
driver = "BUFx4_ASAP7_75t_R"

# functional interfaces: the neighbours' delays, unchanged in absolute time
[[timing.port]]
name = ["imu_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["pose_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["slice_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["warp_*"]
modes = ["func"]
output_ns = [0.0, 0.420]
load_ff = 5.0

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every other pin, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# SRAM power for IR analysis (estimates at 960 MHz, scaled by 1.1 for the grade)
[power]
macro_mw.fakeram_256x64 = 1.32
macro_mw.fakeram_256x128 = 2.2
macro_mw.fakeram7_64x28 = 0.44

# throughput: lane-cycles per propagation, about 190 x 6
[[goal]]
figure = "lane_cycles"
value = "bench_propagate_cycles * bench_lanes"
max = 1200

# the base's outline: 266.652 x 179.01 um
[[goal]]
figure = "die_area_um2"
min = 47700
max = 47740
