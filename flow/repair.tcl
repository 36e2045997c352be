# Olney-PWG design repair and legal placement

set previous_stage 7_stitch
set stage 8_repair
source $::env(FLOW_DIR)/open_stage.tcl
estimate_parasitics -placement

# Buffer every switching port, as sign-off asks
buffer_ports -buffer_cell BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]

# Repair slew, load and fanout with 30% in hand: nets then stay under 150 ps
# at SS, so the ECO's tighter limit finds little to fix. Include the nets of
# scan_en and scan_mode, which the functional constraints hold constant and
# repair would else pass over.
repair_design -slew_margin 30 -cap_margin 10 -case_ports

# Legalize
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/save_stage.tcl
