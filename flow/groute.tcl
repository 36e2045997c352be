# Olney-PWG global route

set previous_stage 8_repair
set stage 9_groute
source $::env(FLOW_DIR)/open_stage.tcl

# Route signals on M2 to M7 with a quarter of each layer held back
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing

source $::env(FLOW_DIR)/check_port_buffers.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(SCRIPTS_DIR)/report_density.tcl
source $::env(FLOW_DIR)/save_stage.tcl
