# Olney-PWG global placement

set previous_stage 5_scan_swap
set stage 6_place
source $::env(FLOW_DIR)/open_stage.tcl

# Place for timing and routes, the rows filled to 60% where cells gather
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/save_stage.tcl
