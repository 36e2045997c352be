# Olney-PWG global and detailed route

set previous_stage 11_cts_repair
set stage 12_route
set clock_tree_built 1
source $::env(FLOW_DIR)/backend_settings.tcl
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]

# Route signals on M2 to M7 and clock trunks on M4 to M7, with part of the
# lower layers held back for the detailed router
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/$stage.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing ${stage}_global_first

# Repair slew and timing on the global routes' wires, slew with the scan
# ports free of their functional case analysis as behind the tree
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set instances_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "route: hold repair at global route added [expr {[llength [$block getInsts]] - $instances_before}] instances"
repair_shift_hold $stage -global_routing
detailed_placement
check_placement -verbose

# Route again from scratch around the repaired cells, twice: the second pass
# weighs nets by slacks on routed wires rather than placement estimates, and
# clears the single tracks that the first leaves over at the snapshot channels
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/$stage.congestion.rpt
estimate_parasitics -global_routing

# Report density by region and overflow, then timing, and keep this state
source $::env(SCRIPTS_DIR)/report_density.tcl
file copy -force $::env(REPORTS_DIR)/density.rpt $::env(REPORTS_DIR)/${stage}_global.density.rpt
report_stage_timing ${stage}_global
report_clock_spread ${stage}_global
set route_stage $stage
set stage ${route_stage}_global
source $::env(FLOW_DIR)/save_stage.tcl
set stage $route_stage

# Go on to detailed routing only without overflow, with 3% of the sites free in
# every 20 um bin, and with timing within a few ps in both modes
set slacks {}
foreach mode {func shift} {
  dict for {key figures} [mode_slack $mode] {
    dict lappend slacks [lindex $key 1] [lindex $figures 0]
  }
}
set setup_slack [tcl::mathfunc::min {*}[dict get $slacks setup]]
set hold_slack [tcl::mathfunc::min {*}[dict get $slacks hold]]
if {$total > 0 || $fullest > 97.0 || $setup_slack < -$::env(ROUTE_SLACK_LIMIT) || $hold_slack < -$::env(ROUTE_SLACK_LIMIT)} {
  error [format "route: not routing in detail: overflow %d, fullest bin %.0f%%, setup %.1f ps, hold %.1f ps" \
    $total $fullest $setup_slack $hold_slack]
}
puts [format "route: global route passes: overflow 0, fullest bin %.0f%%, setup %.1f ps, hold %.1f ps" \
  $fullest $setup_slack $hold_slack]

# Route in detail
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/$stage.drc.rpt -verbose 1

# Count the router's markers, then all markers of its checker, fixed wires
# and macros included
set drc_report [open $::env(REPORTS_DIR)/$stage.drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
drt::check_drc -output_file $::env(REPORTS_DIR)/$stage.check_drc.rpt
set check_report [open $::env(REPORTS_DIR)/$stage.check_drc.rpt]
set all_violations [regexp -all {violation type} [read $check_report]]
close $check_report
puts "route: $violations violations left by the router, $all_violations in all by its checker"

source $::env(FLOW_DIR)/check_port_buffers.tcl

# Check antennas. ASAP7's technology LEF has no antenna rules, so this finds
# nothing here; the stage stops if it ever does, since nothing repairs them.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/$stage.antenna.rpt]
if {$antennas} {
  error "route: $antennas antenna violations"
}
puts "route: no antenna violations"

source $::env(FLOW_DIR)/save_stage.tcl
