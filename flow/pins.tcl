# Olney-PWG pins

set previous_stage 2_macros
set stage 3_pins
source $::env(FLOW_DIR)/open_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc macro_box {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set bbox [$inst getBBox]
    set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  if {$box eq {}} {
    error "pins: no macro matches $pattern"
  }
  return [lmap edge $box {expr {$edge / double($dbu)}}]
}

set ring [macro_box "*u_ring_mem_*"]
set snapshots [macro_box "*u_snap_mem_*"]

# Copy every pin from the base's pin stage where a grade of the same block
# is built, so that the top can take either grade; the pin placer's result
# follows the netlist, which differs between grades
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set text [read [open $def_file]]
  set pins [regexp -all -inline {\n\s*- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $text]
  set copied 0
  foreach {match name layer x1 y1 x2 y2 x y} $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $def_file is not a port here"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $pin setPlacementStatus PLACED
    incr copied
  }
  if {$copied != [llength [$block getBTerms]]} {
    error "pins: $def_file gives $copied pins for [llength [$block getBTerms]] ports"
  }
  puts "pins: copied $copied pins from $def_file"
}

if {[info exists ::env(PINS_FROM_DEF)] && $::env(PINS_FROM_DEF) ne ""} {
  copy_pins $::env(PINS_FROM_DEF)
} else {
  # Put inertial samples and pose measurements on the west edge above the ring, buses in order
  set west_low [expr {[lindex $ring 3] + 4.0}]
  set west_region left:$west_low-[expr {$die_height - 4.0}]
  set_io_pin_constraint -pin_names [port_names {imu_valid imu_ready}] -region $west_region
  set_io_pin_constraint -pin_names [port_names {imu_data[*]}] -region $west_region -group -order
  set_io_pin_constraint -pin_names [port_names {pose_valid pose_ready}] -region $west_region
  set_io_pin_constraint -pin_names [port_names {pose_data[*]}] -region $west_region -group -order

  # Put the slice strobe and homographies on the east edge
  set east_region right:4.0-[expr {$die_height - 4.0}]
  set_io_pin_constraint -pin_names [port_names {slice_strobe slice_index[*]}] -region $east_region -group -order
  set_io_pin_constraint -pin_names [port_names {warp_slice[*]}] -region $east_region -group -order
  set_io_pin_constraint -pin_names [port_names {warp_homography[*]}] -region $east_region -group -order

  # Put the register port, its clock and reset, and scan on the north edge over the west band
  set north_west top:4.0-[expr {[lindex $snapshots 0] - 2.0}]
  set_io_pin_constraint -pin_names [port_names {cfg_clk cfg_rst_n cfg_req cfg_we cfg_ack}] -region $north_west
  set_io_pin_constraint -pin_names [port_names {cfg_addr[*]}] -region $north_west -group -order
  set_io_pin_constraint -pin_names [port_names {cfg_wdata[*]}] -region $north_west -group -order
  set_io_pin_constraint -pin_names [port_names {cfg_rdata[*]}] -region $north_west -group -order
  set_io_pin_constraint -pin_names [port_names {scan_en scan_mode scan_in[*] scan_out[*]}] -region $north_west

  # Put the core clock root and its reset on the north edge at the centre band's west end
  set north_centre top:[expr {[lindex $ring 2] + 2.0}]-[expr {[lindex $snapshots 0] + 20.0}]
  set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] -region $north_centre

  # Place on M4 and M6 across the west and east edges, M5 and M7 on the north
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 4.0
}

# Check that every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}

source $::env(FLOW_DIR)/save_stage.tcl
