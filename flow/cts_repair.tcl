# Olney-PWG repair behind the clock trees

set previous_stage 10_cts
set stage 11_cts_repair
set clock_tree_built 1
source $::env(FLOW_DIR)/backend_settings.tcl
estimate_parasitics -placement

# Hold signal edges to the flow's own slew target, below the 200 ps limit of the
# constraints, so that the routed base leaves the ECO few nets to mend
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]

# Buffer slew, load and fanout with the scan ports free of their functional
# case analysis: the scan enable switches between shift and capture, and its
# tree would otherwise go unrepaired as a constant
unset_case_analysis [get_ports {scan_en scan_mode}]
set instances_before [llength [$block getInsts]]

# Bound the fanout to the 64 pins that the check below allows. Without the
# bound, one net of the scan_en tree drove 66 pins (run 22).
set_max_fanout 64 [current_design]
repair_design
puts "repair: repair_design added [expr {[llength [$block getInsts]] - $instances_before}] instances"
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Check that scan_en reaches its flops through a buffer tree
set scan_nets [list [get_nets -of_objects [get_ports scan_en]]]
set scan_buffers 0
set scan_fanout 0
while {[llength $scan_nets]} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set scan_fanout [expr {max($scan_fanout, [llength $loads])}]
  foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_buffer]} {
      incr scan_buffers
      lappend scan_nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
}
puts "repair: scan_en tree of $scan_buffers buffers, largest fanout $scan_fanout"
if {$scan_fanout > 64} {
  error "repair: scan_en drives $scan_fanout pins from one net"
}

# Repair setup at both corners, then hold with a few ps in hand in the
# functional and the shift mode
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set instances_before [llength [$block getInsts]]
set area_before [sta::format_area [rsz::design_area] 1]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $instances_before}]
puts "repair: hold repair added $hold_buffers instances, design area $area_before to [sta::format_area [rsz::design_area] 1] um2"
repair_shift_hold $stage -placement

# Legalize
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/check_port_buffers.tcl

report_stage_timing $stage
report_clock_spread $stage
report_design_area

source $::env(FLOW_DIR)/save_stage.tcl
