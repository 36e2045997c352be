# Olney-PWG metal ECO patch

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/read_libs.tcl
read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set start_instances [llength [$block getInsts]]

# Connect the spares and move the patched pins
source $::env(METAL_PATCH_TCL)
set touched [lsort -unique [lsearch -all -inline -not -exact $patch_nets_touched ""]]

# Take up the touched nets' wires, the only ones to be routed again
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal patch: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    error "metal patch: the patch touches the supply or clock net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
if {[llength [$block getInsts]] != $start_instances} {
  error "metal patch: the instance count changed"
}
puts "metal patch: [llength $touched] nets touched, $destroyed wires taken up"

set list [open $::env(METAL_LAYOUT_DIR)/touched_nets.txt w]
puts $list [join $touched "\n"]
close $list
write_db $::env(METAL_LAYOUT_DIR)/1_patch.odb
write_def $::env(METAL_LAYOUT_DIR)/1_patch.def
puts "metal patch: wrote 1_patch"
