# Damaged copies of the ECO for its checks

set ::env(RESULTS_DIR) [file dirname $::env(FAULT_DB)]
set ::env(SDC_FILE) $::env(FAULT_SDC)
set previous_stage [file rootname [file tail $::env(FAULT_DB)]]
set clock_tree_built 1
source $::env(FLOW_DIR)/backend_settings.tcl
read_spef $::env(FAULT_SPEF)
set fault_dir $::env(FAULT_DIR)

# Move every 30th standard cell by one site, over 3% of the cells
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set shifted {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [incr index] % 30} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  lappend shifted $inst $x $y
}
write_db $fault_dir/moved_cells.odb
foreach {inst x y} $shifted {
  $inst setLocation $x $y
}
puts "eco faults: moved_cells.odb has [expr {[llength $shifted] / 3}] cells moved by one site"

# Move one macro by 1 um
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} break
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
write_db $fault_dir/moved_macro.odb
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "eco faults: moved_macro.odb has [$inst getName] moved by 1 um"

# Swap the cells of the worst functional path at SS for the weakest of their
# kind until that path fails setup
set scene [sta::find_scene slow]
set swaps 0
for {set round 0} {$round < 20 && [sta::worst_slack_scene $scene max] >= 0} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property [get_property $cell liberty_cell] is_sequential]} continue
    set family [regsub {x[0-9p]+(f?)_ASAP7_75t_[A-Z]+$} $master {}]
    set weakest ""
    set weakest_area 1e9
    foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_R] {
      set area [get_property $candidate area]
      if {$area < $weakest_area} {
        set weakest $candidate
        set weakest_area $area
      }
    }
    if {$weakest ne "" && [get_name $weakest] ne $master} {
      replace_cell $cell $weakest
      incr swaps
    }
  }
}
set worst [expr {[sta::worst_slack_scene $scene max] * 1e12}]
if {$worst >= 0} {
  error "eco faults: $swaps swaps left the functional setup WNS at $worst ps"
}
write_db $fault_dir/slow_path.odb
puts [format "eco faults: slow_path.odb has %d cells swapped for weaker ones, func setup WNS %.1f ps at SS" $swaps $worst]

# Cut one supply strap on M5
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} break
  }
}
odb::dbSBox_destroy $box
write_db $fault_dir/cut_strap.odb
puts "eco faults: cut_strap.odb has one M5 strap of VDD removed"
