# Olney-PWG density and overflow report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set density_report $::env(REPORTS_DIR)/density.rpt
# Tile the core evenly with bins of about 20 um. A remainder column of 2 um
# at the east edge, full of output port buffers, read 99% in run 06.
set columns [expr {int(round(double([$core dx]) / (20 * $dbu)))}]
set rows [expr {int(round(double([$core dy]) / (20 * $dbu)))}]
set bin_x [expr {int(ceil(double([$core dx]) / $columns))}]
set bin_y [expr {int(ceil(double([$core dy]) / $rows))}]

# Spread an area over the 20 um bins that a box covers
proc add_box {table x0 y0 x1 y1} {
  upvar $table bins
  set core [[ord::get_db_block] getCoreArea]
  set bin_x $::bin_x
  set bin_y $::bin_y
  for {set column [expr {($x0 - [$core xMin]) / $bin_x}]} {$column * $bin_x + [$core xMin] < $x1} {incr column} {
    for {set row [expr {($y0 - [$core yMin]) / $bin_y}]} {$row * $bin_y + [$core yMin] < $y1} {incr row} {
      set bx0 [expr {[$core xMin] + $column * $bin_x}]
      set by0 [expr {[$core yMin] + $row * $bin_y}]
      set dx [expr {min($x1, $bx0 + $bin_x) - max($x0, $bx0)}]
      set dy [expr {min($y1, $by0 + $bin_y) - max($y0, $by0)}]
      if {$dx > 0 && $dy > 0} {
        dict incr bins "$column $row" [expr {wide($dx) * $dy}]
      }
    }
  }
}

# Sum the row area and the standard cell area in each bin
set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  add_box row_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set cell_area {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {![$inst isPlaced]} {
    error "density: [$inst getName] is not placed"
  }
  add_box cell_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Print the bins, north at the top, as cell area over row area in percent
set out [open $density_report w]
puts $out "Placement density in bins of about 20 um (standard cells over row area, %; '--' has no rows), north at the top"
set fullest 0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.0f |" [expr {([$core yMin] + $row * $bin_y) / double($dbu)}]]
  for {set column 0} {$column < $columns} {incr column} {
    set free [expr {[dict exists $row_area "$column $row"] ? [dict get $row_area "$column $row"] : 0}]
    set used [expr {[dict exists $cell_area "$column $row"] ? [dict get $cell_area "$column $row"] : 0}]
    if {$free < 0.05 * $bin_x * $bin_y} {
      append line "  --"
    } else {
      set percent [expr {100.0 * $used / $free}]
      set fullest [expr {max($fullest, $percent)}]
      append line [format " %3.0f" $percent]
    }
  }
  puts $out $line
}
puts $out [format "fullest bin %.0f%%" $fullest]

# Name the regions of the plan from the macros that bound them
proc bounds {macros pattern} {
  set found [lsearch -all -inline -index 0 $macros $pattern]
  if {$found eq {}} {
    error "density: no macro matches $pattern"
  }
  list [tcl::mathfunc::min {*}[lmap m $found {lindex $m 1}]] [tcl::mathfunc::min {*}[lmap m $found {lindex $m 2}]] \
       [tcl::mathfunc::max {*}[lmap m $found {lindex $m 3}]] [tcl::mathfunc::max {*}[lmap m $found {lindex $m 4}]]
}
lassign [bounds $macros *u_ring_mem_*] ring_x0 ring_y0 ring_x1 ring_y1
lassign [bounds $macros *u_snap_mem_*] snap_x0 snap_y0 snap_x1 snap_y1
proc region {x y} {
  if {$x < $::ring_x1} {
    return [expr {$y < $::ring_y1 ? "ring" : "west"}]
  }
  if {$x >= $::snap_x1} {
    return east
  }
  return [expr {$y >= $::snap_y0 ? "snapshots" : "centre"}]
}

# Sum global-route overflow and use by region over the signal layers
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "density: no global route to read"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
set figures {}
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set name [region [lindex $grid_x $i] [lindex $grid_y $j]]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      dict incr figures "$name capacity" [expr {int($capacity)}]
      dict incr figures "$name usage" [expr {int($usage)}]
      if {$usage > $capacity} {
        dict incr figures "$name overflow" [expr {int($usage - $capacity)}]
        dict incr figures "$name gcells" 1
      }
    }
  }
}
puts $out "\nGlobal-route use and overflow by region, M2 to M7"
puts $out [format "%-10s %10s %10s %7s %9s %14s" region capacity usage use% overflow "overflowed gcell-layers"]
set total 0
foreach name {west ring centre snapshots east} {
  set capacity [expr {[dict exists $figures "$name capacity"] ? [dict get $figures "$name capacity"] : 0}]
  set usage [expr {[dict exists $figures "$name usage"] ? [dict get $figures "$name usage"] : 0}]
  set overflow [expr {[dict exists $figures "$name overflow"] ? [dict get $figures "$name overflow"] : 0}]
  set gcells [expr {[dict exists $figures "$name gcells"] ? [dict get $figures "$name gcells"] : 0}]
  set total [expr {$total + $overflow}]
  puts $out [format "%-10s %10d %10d %7.1f %9d %14d" $name $capacity $usage [expr {$capacity ? 100.0 * $usage / $capacity : 0}] $overflow $gcells]
}
puts $out "total overflow $total"
close $out
puts "density: fullest bin [format %.0f $fullest]%, total overflow $total, see $density_report"
