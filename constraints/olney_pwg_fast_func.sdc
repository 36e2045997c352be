# Olney-PWG 1,056 MHz grade, functional mode

# Clocks
create_clock -name core_clk -period 947.0 [get_ports core_clk]
create_clock -name cfg_clk -period 10000.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]

# Scan held off: the functional mode never shifts, and the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

# Derates: 5% on cells and nets, 10% on the typical-only SRAM views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]

# Slew limit
set_max_transition 150.0 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Inertial samples
set_input_delay {*}$core_outside -max 550.0 [get_ports {imu_valid imu_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {imu_valid imu_data[*]}]
set_output_delay {*}$core_outside -max 550.0 [get_ports imu_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports imu_ready]

# Pose measurements
set_input_delay {*}$core_outside -max 450.0 [get_ports {pose_valid pose_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pose_valid pose_data[*]}]
set_output_delay {*}$core_outside -max 450.0 [get_ports pose_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pose_ready]

# Slice strobe
set_input_delay {*}$core_outside -max 420.0 [get_ports {slice_strobe slice_index[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {slice_strobe slice_index[*]}]

# Homographies
set_output_delay {*}$core_outside -max 420.0 [get_ports {warp_homography[*] warp_slice[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {warp_homography[*] warp_slice[*]}]

# Register port
set_input_delay {*}$cfg_outside -max 4000.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_outside -max 4000.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan inputs held low: SI is not sampled while scan_en is low, and the scan
# outputs are gated low by scan_en, so no scan port is timed in this mode
set_case_analysis 0 [get_ports {scan_in[*]}]

# Resets, asynchronous at the pins
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]

# Bound each reset pin by one core period: it is asynchronous, so its hold check means nothing
set_max_delay -ignore_clock_latency 947.0 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# Request into core_clk: one core period to the synchronizer, and no hold check across the crossing
set_max_delay -ignore_clock_latency 947.0 -from [get_cells *u_cfg_port.request_q*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells *u_cfg_port.request_q*] -to [get_clocks core_clk]

# Held access into core_clk: stable while the request is open, sampled only after it is synchronized
set_max_delay -ignore_clock_latency 947.0 -from [get_cells {*u_cfg_port.write_q* *u_cfg_port.address_q* *u_cfg_port.write_data_q*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {*u_cfg_port.write_q* *u_cfg_port.address_q* *u_cfg_port.write_data_q*}] -to [get_clocks core_clk]

# Acknowledge into cfg_clk: one core period to the synchronizer, and no hold check across the crossing
set_max_delay -ignore_clock_latency 947.0 -from [get_cells *u_cfg_port.acknowledge_q*] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells *u_cfg_port.acknowledge_q*] -to [get_clocks cfg_clk]

# Held read data into cfg_clk: stable while the acknowledge is high, sampled only after it is synchronized
set_max_delay -ignore_clock_latency 947.0 -from [get_cells *u_cfg_port.read_hold_q*] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_cells *u_cfg_port.read_hold_q*] -to [get_clocks cfg_clk]
