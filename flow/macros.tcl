# Olney-PWG macro placement

set previous_stage 1_floorplan
set stage 2_macros
source $::env(FLOW_DIR)/open_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Put macros on the row and M4 track grid (2.16 um) and on the site grid
proc place {pattern x y orientation} {
  set x [expr {$::core_x0 + round(($x - $::core_x0) / 0.054) * 0.054}]
  set y [expr {$::core_y0 + floor(($y - $::core_y0) / 2.16 + 1e-6) * 2.16}]
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "macros: soft blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}

# Stand facing pairs that meet back to back one site apart. Each macro's M4
# obstruction is one wide shape, which M4 keeps 0.072 um from other metal,
# and widths rounded up to whole sites leave only 0.02 um.
set pair_gap 0.054

# Place the ring as two rows of four in the south-west corner. Each ring row
# is a facing pair (MY pins east, R0 pins west) that shares its address
# channel. Widths are rounded up to whole sites.
set ring_width 16.74
set ring_height 42.0
set ring_channel 14.04
set ring_row_gap 5.52
set ring_right [expr {$core_x0 + 4 * $ring_width + 2 * $ring_channel + $pair_gap}]
set ring_top [expr {$core_y0 + 2 * $ring_height + $ring_row_gap}]
set ring_channels {}
foreach {level rows} {0 {0 1} 1 {2 3}} {
  set y [expr {$core_y0 + $level * ($ring_height + $ring_row_gap)}]
  set x $core_x0
  foreach row $rows {
    place "*u_ring_mem_${row}_0*" $x $y MY
    set x [expr {$x + $ring_width}]
    lappend ring_channels $x
    set x [expr {$x + $ring_channel}]
    place "*u_ring_mem_${row}_1*" $x $y R0
    set x [expr {$x + $ring_width + $pair_gap}]
  }
}

# Keep the ring channels' north mouths free for their wires
foreach x [lsort -unique -real $ring_channels] {
  soft_blockage $x $ring_top [expr {$x + $ring_channel}] [expr {$ring_top + 8.0}]
}

# Keep cells off the ring's north-east corner. The ring's top edge cuts the
# global router's gcells there, and that corner gcell overflowed by one track
# in two grade layouts (runs 20 and 22).
soft_blockage [expr {$ring_right - 2.0}] $ring_top [expr {$ring_right + 5.4}] [expr {$ring_top + 5.4}]

# Place the snapshots in a row of four along the north edge of the centre
# band, in facing pairs, ending at the east band. The channel left to the west of the row
# joins the west band to the centre band past the ring's north-east corner.
set snap_width 16.74
set snap_height 84.0
set snap_channel 14.04
set east_band 45.0
set snap_row_width [expr {4 * $snap_width + 2 * $snap_channel + $pair_gap}]
set snap_x0 [expr {$core_x1 - $east_band - $snap_row_width}]

# Align the row's south edge to the rows (0.27 um) and to the global router's
# gcells (0.57 um), both counted from the die's origin. A gcell cut by the
# row's edge keeps two M2 tracks east of the row's west end, and the wires
# that run west from the channel mouths along that edge overflowed there by
# one track in three of four layouts of run 06.
set snap_grid 5.13
set snap_y [expr {floor(($core_y1 - $snap_height) / $snap_grid) * $snap_grid}]

if {$snap_x0 - $ring_right < 10.0} {
  error "macros: the snapshot row's west channel is [expr {$snap_x0 - $ring_right}] um, under 10 um"
}
puts [format "macros: west channel %.1f um between the ring and the snapshot row" [expr {$snap_x0 - $ring_right}]]
set x $snap_x0
set snap_channels {}
foreach {first second} {0 1 2 3} {
  place "*u_snap_mem_${first}*" $x $snap_y MY
  set x [expr {$x + $snap_width}]
  lappend snap_channels $x
  set x [expr {$x + $snap_channel}]
  place "*u_snap_mem_${second}*" $x $snap_y R0
  set x [expr {$x + $snap_width + $pair_gap}]
}

# Keep the snapshot channels' south mouths free
foreach x $snap_channels {
  soft_blockage $x [expr {$snap_y - 8.0}] [expr {$x + $snap_channel}] $snap_y
}

# Keep the rows under the row's south edge free of cells for 5.4 um. The
# placement above snaps the row to the 2.16 um grid, which moves its south
# edge off the gcells, and the wires that run along that edge overflowed
# the cut gcells by one track in base layouts with spare cells (run 22).
set snap_bottom [expr {[[[find_macro *u_snap_mem_0*] getBBox] yMin] / double($dbu)}]
set snap_x1 [expr {$snap_x0 + $snap_row_width}]
soft_blockage [expr {$snap_x0 - 5.4}] [expr {$snap_bottom - 5.4}] [expr {$snap_x1 + 5.4}] $snap_bottom

# Place the covariance banks in two columns of four in the middle of the
# centre band, pin edges facing the crossbar channel between them
set bank_width 14.634
set bank_height 6.0
set bank_channel 18.0
set bank_gap 2.64
set centre_x [expr {($ring_right + $core_x1 - $east_band) / 2}]
set cluster_height [expr {4 * $bank_height + 3 * $bank_gap}]
set cluster_y0 [expr {$core_y0 + floor((($core_y0 + $snap_y - $cluster_height) / 2 - $core_y0) / 2.16) * 2.16}]
set cluster_y1 [expr {$cluster_y0 + $cluster_height}]
set left_x [expr {$centre_x - $bank_channel / 2 - $bank_width}]
set right_x [expr {$centre_x + $bank_channel / 2}]
for {set slot 0} {$slot < 4} {incr slot} {
  set y [expr {$cluster_y1 - ($slot + 1) * $bank_height - $slot * $bank_gap}]
  place "*u_bank_${slot}*" $left_x $y MY
  place "*u_bank_[expr {$slot + 4}]*" $right_x $y R0
}

# Keep the crossbar channel's mouths free
set channel_x0 [expr {$left_x + $bank_width}]
set channel_x1 $right_x
soft_blockage $channel_x0 $cluster_y1 $channel_x1 [expr {$cluster_y1 + 5.4}]
soft_blockage $channel_x0 [expr {$cluster_y0 - 5.4}] $channel_x1 $cluster_y0

# Check that every macro is placed, and at least M4's wide-metal spacing
# from the others
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macros: [$inst getName] was not placed"
  }
  lappend macros $inst
}
set spacing [expr {round(0.072 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($gap_x, $gap_y) < $spacing} {
      error "macros: [$inst getName] stands [expr {max($gap_x, $gap_y) / double($dbu)}] um from [$other getName]"
    }
  }
}
puts "macros: [llength $macros] macros placed, each at least 0.072 um from the others"

source $::env(FLOW_DIR)/save_stage.tcl
