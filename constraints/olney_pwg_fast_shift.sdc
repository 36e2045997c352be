# Olney-PWG 1,056 MHz grade, scan shift mode

# Clocks
create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name cfg_clk -period 10000.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 30.0 [all_clocks]
set_clock_uncertainty -hold 10.0 [all_clocks]

# Shift: scan_en holds every scan flop on its chain and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Scan mode: the tester holds scan_mode high for the whole test, so the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]

# Resets: the tester holds both reset pins inactive while it shifts
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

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

# Core ports, shifted at the tester's pace
set core_inputs [get_ports {imu_valid imu_data[*] pose_valid pose_data[*] slice_strobe slice_index[*]}]
set core_outputs [get_ports {imu_ready pose_ready warp_homography[*] warp_slice[*]}]
set_input_delay {*}$core_outside -max 4000.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 4000.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 4000.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4000.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# Scan chains: 0 to 7 on core_clk, 8 on cfg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4000.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 4000.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$cfg_outside -max 4000.0 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 4000.0 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[8]}]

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
