# Olney-PWG design repair and legal placement

set previous_stage 7_spares
set stage 8_repair
source $::env(FLOW_DIR)/open_stage.tcl
estimate_parasitics -placement

# Buffer every switching port, as sign-off asks
set port_buffer BUFx2_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
buffer_ports -buffer_cell $port_buffer

# Buffer the inputs that buffer_ports passes over because the functional
# constraints hold them constant: scan_en, scan_mode and the scan inputs.
# Later repairs take out a buffer put in by hand on a net that they see as
# constant, so each is kept with set_dont_touch.
# A scan input's buffer drives the wire from the pin to the delay buffers
# beside its chain's first flop, which reached 153 ps of slew at SS behind a
# BUFx2 once the timing ECO had buffered it (run 23), so it is a BUFx4.
set scan_port_buffer BUFx4_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set hand_buffers 0
foreach port [all_inputs -no_clocks] {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port]]
  if {![llength $loads]} continue
  if {[llength $loads] == 1 && [get_property [get_property [get_cells -of_objects $loads] liberty_cell] is_buffer]} continue
  set cell [expr {[string match {scan_in*} [get_name $port]] ? $scan_port_buffer : $port_buffer}]
  set buffer [insert_buffer -net [get_name $port] -buffer_cell $cell -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr hand_buffers
}
puts "repair: buffered $hand_buffers ports under case analysis by hand"

# Give each scan input four more buffers behind its port buffer. A scan-in
# path starts at a 0 ps minimum input delay, and the first flop of a chain
# may sit on a leaf of the tree that is 35 ps later than the mean that the
# input delay counts from. The flow's estimate of that skew was about 10 ps
# short of the extracted one, so the hold repair left such paths at 3.9 ps
# (run 05) and 3.5 ps (run 06, two buffers) at FF in sign-off.
set delay_buffers 0
foreach port [get_ports {scan_in[*]}] {
  set port_cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port]]]
  set out_net [get_nets -of_objects [get_pins -of_objects $port_cell -filter "direction == output"]]
  set loads [get_pins -of_objects $out_net -filter "direction == input"]
  foreach step {1 2 3 4} {
    set buffer [insert_buffer -load_pins $loads -buffer_cell $port_buffer \
      -buffer_name scan_in_delay -net_name scan_in_delay_net]
    set_dont_touch $buffer
    incr delay_buffers
  }
}
puts "repair: $delay_buffers delay buffers behind the scan inputs"

# Repair slew, load and fanout with 30% in hand: nets then stay under 150 ps
# at SS, so the ECO's tighter limit finds little to fix. Include the nets of
# scan_en and scan_mode, which the functional constraints hold constant and
# repair would else pass over.
repair_design -slew_margin 30 -cap_margin 10 -case_ports

# Legalize
detailed_placement
check_placement -verbose

source $::env(FLOW_DIR)/check_port_buffers.tcl
source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/report_timing.tcl
source $::env(FLOW_DIR)/save_stage.tcl
