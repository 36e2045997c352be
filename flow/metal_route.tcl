# Olney-PWG metal ECO routing

set_thread_count $::env(NUM_CORES)
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_LAYOUT_DIR)/1_patch.def
set block [ord::get_db_block]

set touched {}
set list [open $::env(METAL_LAYOUT_DIR)/touched_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
  dict set touched $name 1
}
close $list

# Hold every other signal wire: the router leaves special nets alone and
# routes around their shapes, so each held net's wires become special wires
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal route: held $held nets as special wires, routing [dict size $touched]"

# Route the touched nets alone, on the layers of the base
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(METAL_REPORTS_DIR)/route.drc.rpt -verbose 1
set drc_report [open $::env(METAL_REPORTS_DIR)/route.drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "metal route: $violations violations left by the router"
if {$violations} {
  error "metal route: the router left $violations violations"
}
write_def $::env(METAL_LAYOUT_DIR)/2_route.def
puts "metal route: wrote 2_route"
