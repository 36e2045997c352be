# Olney-PWG floorplan picture of the routed layout

# Read the kit's views and the final DEF
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Show the macros and the placement density of the standard cells; hide the
# wiring, the supply mesh and the cells themselves, which at this scale only
# cover the density map
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Pads/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Map the density of the standard cells alone in 5 um bins: the map counts
# only the selected cells, so that the macros stay clear of it
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    gui::selection_add_inst $inst
  }
}
gui::set_heatmap Placement UseSelectedOnly 1
gui::set_heatmap Placement GridX 5.0
gui::set_heatmap Placement GridY 5.0
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true

# Label each group of macros at its centre, and each macro by its number
set groups {
  u_sample_ring.*     ring
  u_snapshot_store.*  snapshots
  u_mac_engine.*      banks
}
set dbu [$block getDbUnitsPerMicron]
set labels 0
foreach {pattern group} $groups {
  set members {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match $pattern [$inst getName]]} continue
    lappend members [list [$inst getName] $inst]
  }
  if {![llength $members]} {
    error "picture: no macro matches $pattern"
  }
  set number 0
  set x_sum 0.0
  set y_sum 0.0
  foreach member [lsort -dictionary -index 0 $members] {
    set box [[lindex $member 1] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    gui::add_label $x [expr {$y - 5.0}] $number center white 11
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    incr number
    incr labels
  }
  gui::add_label [expr {$x_sum / $number}] [expr {$y_sum / $number}] $group center white 16
}
puts "picture: labelled $labels macros"

# Draw at the width asked for, 1600 pixels by default
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $width $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
  error "picture: no image written"
}
puts "picture: wrote $::env(PICTURE_FILE)"
