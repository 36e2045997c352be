# Olney-PWG spare cells

set previous_stage 7_stitch
set stage 7_spares
source $::env(FLOW_DIR)/open_stage.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Cells of one cluster besides its TIELO cell, all RVT. ASAP7 has no MUX2, so
# AO22 with an inverter on its select stands in for one.
set cluster_cells {
  INVx1 3 BUFx2 2 NAND2x1 3 NOR2x1 3 AND2x2 2 OR2x2 2 AOI21x1 1 OAI21x1 1
  AO22x1 1 XOR2x1 2 TIEHIx1 1 DFFHQNx1 2
}
set flavour R

# Grid pitch and the denser areas' offsets, in um
set grid_dx 32.0
set grid_dy 30.0
set dense_offset 12.0

# Keep-outs: every macro with its 2 um halo, and the covariance banks with
# the channels around them and 16 um beyond, where the crossbar channel's
# wires spread out. A cluster 16.5 um north of the banks overflowed a gcell
# of the grade there (run 22).
set keepouts {}
set bank_box {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  lappend keepouts [list [expr {$x0 - 2.0}] [expr {$y0 - 2.0}] [expr {$x1 + 2.0}] [expr {$y1 + 2.0}]]
  if {[string match *u_mac_engine.u_bank_* [$inst getName]]} {
    if {$bank_box eq ""} {
      set bank_box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $bank_box bx0 by0 bx1 by1
      set bank_box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
}
if {$bank_box eq ""} {
  error "spares: no covariance bank found"
}

# Channels narrower than 20 um between two macros carry their pins' wires
set macro_boxes $keepouts
foreach first $macro_boxes {
  lassign $first ax0 ay0 ax1 ay1
  foreach second $macro_boxes {
    lassign $second cx0 cy0 cx1 cy1
    set low [expr {max($ay0, $cy0)}]
    set high [expr {min($ay1, $cy1)}]
    if {$high > $low && $cx0 >= $ax1 && $cx0 - $ax1 < 20.0} {
      lappend keepouts [list $ax1 $low $cx0 $high]
    }
    set left [expr {max($ax0, $cx0)}]
    set right [expr {min($ax1, $cx1)}]
    if {$right > $left && $cy0 >= $ay1 && $cy0 - $ay1 < 20.0} {
      lappend keepouts [list $left $ay1 $right $cy0]
    }
  }
}
puts "spares: [expr {[llength $keepouts] - [llength $macro_boxes]}] macro channels kept free"
lassign $bank_box bx0 by0 bx1 by1
lappend keepouts [list [expr {$bx0 - 16.0}] [expr {$by0 - 16.0}] [expr {$bx1 + 16.0}] [expr {$by1 + 16.0}]]
puts [format "spares: bank keep-out %.1f %.1f %.1f %.1f" [expr {$bx0 - 16.0}] [expr {$by0 - 16.0}] [expr {$bx1 + 16.0}] [expr {$by1 + 16.0}]]

# A cluster spans 8 um east of its point and three rows north of it. It
# keeps 6 to 10 um from every keep-out, because its tie net's wires beside a
# macro's edge overflowed the gcells that the edge cuts (run 22).
proc point_free {x y} {
  if {$x < $::core_x0 + 5.0 || $x > $::core_x1 - 13.0 || $y < $::core_y0 + 2.0 || $y > $::core_y1 - 3.0} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 14.0 && $x < $x1 + 6.0 && $y > $y0 - 10.0 && $y < $y1 + 6.0} {
      return 0
    }
  }
  return 1
}

# Move a point to the nearest free place within a radius
proc nearest_free {x y radius_limit} {
  if {[point_free $x $y]} {
    return [list $x $y]
  }
  for {set radius 1.0} {$radius <= $radius_limit} {set radius [expr {$radius + 1.0}]} {
    for {set step 0} {$step < 16} {incr step} {
      set angle [expr {$step * 3.14159265 / 8.0}]
      set px [expr {$x + $radius * cos($angle)}]
      set py [expr {$y + $radius * sin($angle)}]
      if {[point_free $px $py]} {
        return [list $px $py]
      }
    }
  }
  return {}
}

# Keep a point only if no cluster stands within the spacing
proc add_point {x y area spacing} {
  foreach point $::points {
    lassign $point px py
    if {hypot($px - $x, $py - $y) < $spacing} {
      return
    }
  }
  lappend ::points [list $x $y $area]
}

# Centre and extent of the cells whose names match a pattern
proc group_extent {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  if {![llength $xs]} {
    error "spares: no cell matches $pattern"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set count [llength $xs]
  return [list [lindex $xs [expr {$count / 2}]] [lindex $ys [expr {$count / 2}]] \
    [lindex $ys [expr {$count / 10}]] [lindex $ys [expr {9 * $count / 10}]] $count]
}

# Place the denser areas first. The register port's core-side registers
# and the read-data registers stand in several groups: a cluster goes to
# each 25 um bin that holds three of them or more.
set points {}
set port_bins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_cfg_port.reg_*} $name] && ![string match {u_cfg_port.issue_q*} $name] \
    && ![string match {u_reg_file.reg_rdata*} $name]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set bin [list [expr {int($x / 25.0)}] [expr {int($y / 25.0)}]]
  dict lappend port_bins $bin [list $x $y]
}
dict for {bin members} $port_bins {
  if {[llength $members] < 3} continue
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set point [nearest_free $x $y 15.0]
  if {[llength $point]} {
    add_point {*}$point register_port 8.0
  }
}

# Matrix shadow registers: two clusters
lassign [group_extent u_reg_file.matrix_shadow*] x y
foreach dy {-0.5 0.5} {
  set point [nearest_free $x [expr {$y + $dy * $dense_offset}] 15.0]
  if {[llength $point]} {
    add_point {*}$point matrix_shadow 8.0
  }
}

# West port registers: the flops that take the inertial and pose inputs,
# three clusters spread over their height
set west_flops {}
foreach port [get_ports {imu_data[*] pose_data[*]}] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_property $cell liberty_cell] is_sequential]} {
      lappend west_flops [[sta::sta_to_db_inst $cell] getName]
    }
  }
}
if {![llength $west_flops]} {
  error "spares: no register takes a west data port"
}
set xs {}
set ys {}
foreach name $west_flops {
  lassign [[$block findInst $name] getLocation] x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set count [llength $xs]
set west_x [lindex $xs [expr {$count / 2}]]
set west_y0 [lindex $ys [expr {$count / 10}]]
set west_y1 [lindex $ys [expr {9 * $count / 10}]]
puts [format "spares: %d west port registers around x %.1f, y %.1f to %.1f" $count $west_x $west_y0 $west_y1]
foreach share {0.0 0.5 1.0} {
  set point [nearest_free $west_x [expr {$west_y0 + $share * ($west_y1 - $west_y0)}] 15.0]
  if {[llength $point]} {
    add_point {*}$point west_ports 8.0
  }
}

# East homography registers: three clusters spread over their height
lassign [group_extent u_warp_gen.warp_homography*] x y y0 y1
foreach share {0.0 0.5 1.0} {
  set point [nearest_free $x [expr {$y0 + $share * ($y1 - $y0)}] 15.0]
  if {[llength $point]} {
    add_point {*}$point east_outputs 8.0
  }
}
set dense [llength $points]

# Fill the rest of the standard-cell area on the grid. A point on a macro or
# keep-out moves to the nearest free place within half a pitch, and is
# dropped where a cluster already stands within half a pitch.
for {set y [expr {$core_y0 + $grid_dy / 2}]} {$y < $core_y1} {set y [expr {$y + $grid_dy}]} {
  for {set x [expr {$core_x0 + $grid_dx / 2}]} {$x < $core_x1} {set x [expr {$x + $grid_dx}]} {
    set point [nearest_free $x $y [expr {$grid_dy / 2}]]
    if {[llength $point]} {
      add_point {*}$point grid [expr {$grid_dy / 2}]
    }
  }
}
puts "spares: $dense points in the denser areas, [expr {[llength $points] - $dense}] on the grid"

# Tie a cluster's inputs to its TIELO cell and put its flops on core_clk.
# Gates get dont_touch, so that no repair sizes or removes them; the flops
# stay free of it, since the tree builder skips a sink that carries it.
set clock_net [[$block findBTerm core_clk] getNet]
set row_height 0.27
set spare_count 0
set spare_area 0.0
set cluster_index 0
proc add_cluster {x y area cells} {
  global block db dbu flavour clock_net row_height spare_count spare_area cluster_index
  set names {}
  foreach {cell count} $cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend names $cell
    }
  }
  set tie_cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$flavour] "spare_${cluster_index}_tielox1_0"]
  set tie_net [odb::dbNet_create $block "spare_${cluster_index}_low"]
  [$tie_cell findITerm L] connect $tie_net
  set slot 0
  foreach cell $names {
    set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "spares: no master $cell"
    }
    set inst [odb::dbInst_create $block $master [format "spare_%d_%s_%d" $cluster_index [string tolower $cell] $slot]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }
    if {![string match DFF* $cell]} {
      $inst setDoNotTouch 1
    }
    set column [expr {$slot % 8}]
    set row [expr {$slot / 8}]
    $inst setLocation [expr {round(($x + $column * 1.0) * $dbu)}] [expr {round(($y + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr slot
    incr spare_count
  }
  $tie_cell setLocation [expr {round(($x + min($slot, 8) * 1.0) * $dbu)}] [expr {round($y * $dbu)}]
  $tie_cell setPlacementStatus PLACED
  $tie_cell setDoNotTouch 1
  set spare_area [expr {$spare_area + [[$tie_cell getMaster] getWidth] * [[$tie_cell getMaster] getHeight] / double($dbu * $dbu)}]
  incr spare_count
  puts [format "spares: cluster %2d at %6.1f %6.1f (%s)" $cluster_index $x $y $area]
  incr cluster_index
}

foreach point $points {
  lassign $point x y area
  add_cluster $x $y $area $cluster_cells
}

# Beside each read-data register, an AO22, an OR2 and an inverter, the gates
# that a change of the register map puts ahead of its D input. These registers
# stand all over the centre, and a gate 50 um away cost a patch 260 ps (run 22).
set read_data 0
foreach inst [$block getInsts] {
  if {![string match {u_reg_file.reg_rdata*} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  add_cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $row_height}] read_data {AO22x1 1 OR2x2 1 INVx1 1}
  incr read_data
}
if {$read_data != 32} {
  error "spares: $read_data read-data registers, expected 32"
}

global_connect

set cells [llength [$block getInsts]]
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %d instances" \
  $cluster_index $spare_count $spare_area [expr {100.0 * $spare_count / $cells}] $cells]

source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/save_stage.tcl
