# Olney-PWG repair behind the clock trees

set previous_stage 10_cts
set stage 11_cts_repair
set clock_tree_built 1
source $::env(FLOW_DIR)/backend_settings.tcl
estimate_parasitics -placement

# Hold signal edges to the flow's own slew target, below the 200 ps limit of the
# constraints, so that the routed base leaves the ECO few nets to mend
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]

# Give each switching input port that still meets logic a buffer of its own
set port_buffer BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [get_property [get_property [get_cells -of_objects $loads] liberty_cell] is_buffer]} continue
  insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  incr port_buffers
}
puts "repair: buffered $port_buffers input ports that met logic"

# Buffer slew, load and fanout with the scan ports free of their functional
# case analysis: the scan enable switches between shift and capture, and its
# tree would otherwise go unrepaired as a constant
unset_case_analysis [get_ports {scan_en scan_mode}]
set instances_before [llength [$block getInsts]]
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

# Repair setup at both corners, then hold with a few ps in hand
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set instances_before [llength [$block getInsts]]
set area_before [sta::format_area [rsz::design_area] 1]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $instances_before}]
puts "repair: hold repair added $hold_buffers instances, design area $area_before to [sta::format_area [rsz::design_area] 1] um2"

# Legalize
detailed_placement
check_placement -verbose

report_stage_timing $stage
report_clock_spread $stage
report_design_area

source $::env(FLOW_DIR)/save_stage.tcl
