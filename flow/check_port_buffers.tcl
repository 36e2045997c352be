# Port buffer check

# Fail where a port meets anything but buffers: every input but the clocks,
# and every output, keeps a buffer of its own at the port. A port that meets
# nothing has nothing to buffer.
set buffered_ports 0
set bare_ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
  if {![llength $pins]} continue
  set bare 0
  foreach pin $pins {
    set cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set bare 1
    }
  }
  if {$bare} {
    lappend bare_ports [get_name $port]
  } else {
    incr buffered_ports
  }
}
if {[llength $bare_ports]} {
  error "port buffers: $stage has [llength $bare_ports] ports that meet logic: [join [lrange $bare_ports 0 9] {, }]"
}
puts "port buffers: $stage has a buffer at each of $buffered_ports ports"
