# Constraint and macro checks

# Fail on a port or endpoint that no constraint times
set setup_report $::env(REPORTS_DIR)/$stage.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops > $setup_report
set setup_file [open $setup_report]
set findings [string trim [read $setup_file]]
close $setup_file
if {$findings ne ""} {
  puts $findings
  error "constraints: check_setup found gaps, see $setup_report"
}

# Fail on a macro that is not fixed in the core, off the grid, or overlapping another
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "constraints: macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "constraints: macro [$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "constraints: macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "constraints: macro [$inst getName] overlaps $name"
    }
  }
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "constraints: $stage clean, [llength $macros] macros legal"
