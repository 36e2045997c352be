# Layout dump for the ECO checks

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]

# Write every cell but the fillers, with its kind, master and place
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    CORE_SPACER {continue}
    CORE_WELLTAP {set kind tap}
    default {set kind [expr {[$master isBlock] ? "macro" : "cell"}]}
  }
  lassign [$inst getLocation] x y
  puts $out "$kind [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  incr cells
}

# Write every shape of the supply nets
set shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        puts $out "via [$net getName] [$via getName] $x $y"
      } else {
        puts $out "wire [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]"
      }
      incr shapes
    }
  }
}
close $out
puts "dump: $cells cells and $shapes supply shapes of $::env(DUMP_DB)"
if {!$cells || !$shapes} {
  error "dump: $::env(DUMP_DB) has no cells or no supply shapes"
}
