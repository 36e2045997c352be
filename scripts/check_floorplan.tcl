# Olney-PWG floorplan and scan check

set previous_stage $::env(CHECK_STAGE)

# Stop without the stage's database
set database $::env(RESULTS_DIR)/$previous_stage.odb
if {![file exists $database]} {
  puts "floorplan check: FAIL, no database at $database"
  exit 1
}
source $::env(FLOW_DIR)/open_stage.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "floorplan check: FAIL $text"
}
proc pass {text} {
  puts "floorplan check: ok   $text"
}
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Check utilization (cells and macros over the core, taps aside) and the outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set text [format "core %.1f x %.1f um, aspect %.3f, utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [microns [$core dx]] [microns [$core dy]] $aspect $utilization $cell_area $macro_area]
if {abs($aspect - 1.5) > 0.02} {
  fail "aspect: $text"
} elseif {$utilization < $::env(CORE_UTILIZATION) - 1.0 || $utilization > 75.0} {
  fail "utilization out of 51% to 75%: $text"
} else {
  pass $text
}

# Check the threshold flavours: SLVT at most 32% of the cells, taps aside
set flavours {}
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour
  dict incr flavours $flavour
  incr cells
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set text [join [lmap {flavour count} $flavours {format "%sVT %.1f%%" $flavour [expr {100.0 * $count / $cells}]}] ", "]
if {$slvt > 0.32 * $cells} {
  fail "SLVT over 32% of $cells cells: $text"
} else {
  pass "$cells cells: $text"
}

# Count the macros
if {[llength $macros] != 20} {
  fail "[llength $macros] macros, expected 20"
}
proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc find_macro {pattern} {
  set found [lsearch -all -inline -glob [lmap inst $::macros {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] macros match $pattern"
    return {}
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

# Check orientation: in each facing pair the MY macro stands west of its R0 partner across a channel
set pairs {}
foreach row {0 1 2 3} {
  lappend pairs "*u_ring_mem_${row}_0*" "*u_ring_mem_${row}_1*"
}
lappend pairs *u_snap_mem_0* *u_snap_mem_1* *u_snap_mem_2* *u_snap_mem_3*
foreach bank {0 1 2 3} {
  lappend pairs "*u_bank_${bank}*" "*u_bank_[expr {$bank + 4}]*"
}
set facing 0
foreach {west east} $pairs {
  set west_inst [find_macro $west]
  set east_inst [find_macro $east]
  if {$west_inst eq {} || $east_inst eq {}} continue
  lassign [box_of $west_inst] wx0 wy0 wx1 wy1
  lassign [box_of $east_inst] ex0 ey0 ex1 ey1
  if {[$west_inst getOrient] ne "MY" || [$east_inst getOrient] ne "R0"} {
    fail "[$west_inst getName] [$west_inst getOrient] and [$east_inst getName] [$east_inst getOrient], expected MY and R0"
  } elseif {$wy0 != $ey0 || $ex0 - $wx1 < 10 * $dbu} {
    fail "[$west_inst getName] and [$east_inst getName] do not face each other across a channel of 10 um or more"
  } else {
    incr facing
  }
}
if {$facing == 10} {
  pass "10 facing macro pairs, pins towards their shared channels"
}

# Check the regions: ring in the south-west corner, snapshots along the north edge
set ring_box {}
foreach inst $macros {
  if {![string match *u_ring_mem_* [$inst getName]]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  if {$ring_box eq {}} {
    set ring_box [list $x0 $y0 $x1 $y1]
  }
  lset ring_box 0 [expr {min([lindex $ring_box 0], $x0)}]
  lset ring_box 1 [expr {min([lindex $ring_box 1], $y0)}]
  lset ring_box 2 [expr {max([lindex $ring_box 2], $x1)}]
  lset ring_box 3 [expr {max([lindex $ring_box 3], $y1)}]
}
if {$ring_box eq {} || [lindex $ring_box 0] != [$core xMin] || [lindex $ring_box 1] != [$core yMin]} {
  fail "the ring is not in the core's south-west corner"
} else {
  pass "ring in the south-west corner, [format %.1f [microns [expr {[lindex $ring_box 2] - [lindex $ring_box 0]}]]] x [format %.1f [microns [expr {[lindex $ring_box 3] - [lindex $ring_box 1]}]]] um"
}
set north_gap 0
foreach inst $macros {
  if {[string match *u_snap_mem_* [$inst getName]]} {
    set north_gap [expr {max($north_gap, [$core yMax] - [lindex [box_of $inst] 3])}]
  }
}
if {$north_gap > 2.16 * $dbu} {
  fail "a snapshot macro stands [microns $north_gap] um below the north edge"
} else {
  pass "snapshot row along the north edge"
}

# Check keep-outs: no cell within 2 um of a macro, soft blockages at the channel mouths
set halo [expr {2 * $dbu - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_of $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of $macro] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $halo && $mx0 - $halo < $x1 && $y0 < $my1 + $halo && $my0 - $halo < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "floorplan check: [$inst getName] lies within 2 um of [$macro getName]"
      }
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside macro halos"
} elseif {$soft < 6} {
  fail "$soft soft blockages, expected 6 at the channel mouths"
} else {
  pass "macro halos clear, $soft soft blockages at channel mouths"
}

# Check pin sides by interface
set wrong 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    imu_* - pose_* { set side west }
    slice_* - warp_* { set side east }
    default { set side north }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : "south"}]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$found ne $side || $layer > 7} {
    incr wrong
    if {$wrong <= 5} {
      puts "floorplan check: port $name on the $found edge at level $layer, expected the $side edge at M7 or below"
    }
  }
  incr counted
}
if {$wrong} {
  fail "$wrong of $counted ports off their edge or above M7"
} else {
  pass "$counted ports on their edges (west imu and pose, east slice and warp, north the rest), M7 or below"
}

# Check routing layers: signals on M1 to M7, the supply pins on M9
set top_signal $::env(MAX_ROUTING_LAYER)
if {[[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel] > 7} {
  fail "signals may be routed up to $top_signal"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
      break
    }
  }
}
set supply_pins {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no supply pin $net"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set supply_pins [[$box getTechLayer] getName] 1
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets use layers above M7"
} elseif {[dict keys $supply_pins] ne "M9"} {
  fail "supply pins on [dict keys $supply_pins], expected M9"
} else {
  pass "signals limited to $top_signal, supply pins on M9"
}

# Trace each scan chain from scan_in through SI and QN to scan_out, across
# the buffers that repair puts on long links
proc follow {net} {
  set sinks {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend sinks $inst
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match scan_out_gate_* [$inst getName]]} {
      lassign [follow [[$inst findITerm Y] getNet]] more_sinks more_ports
      lappend sinks {*}$more_sinks
      lappend ports {*}$more_ports
    }
  }
  list $sinks $ports
}
set cfg_domain {}
foreach cell [all_registers -clock cfg_clk -edge_triggered] {
  dict set cfg_domain [[sta::sta_to_db_inst $cell] getName] 1
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    fail "chain $chain has no scan_in port"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set last {}
  set domains {}
  while 1 {
    lassign [follow $net] next ports
    if {[llength $next] > 1} {
      fail "chain $chain forks after $length flops"
      break
    }
    if {[llength $next] == 0} break
    set inst [lindex $next 0]
    if {[dict exists $on_chain [$inst getName]]} {
      fail "chain $chain loops at [$inst getName]"
      break
    }
    dict set on_chain [$inst getName] $chain
    dict set domains [expr {[dict exists $cfg_domain [$inst getName]] ? "cfg_clk" : "core_clk"}] 1
    set last [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {"scan_out\[$chain\]" ni $ports} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {[string match *stage1_q* $last]} {
    fail "chain $chain ends on the synchronizer first stage $last"
  }
  set expected [expr {$chain < 8 ? "core_clk" : "cfg_clk"}]
  if {[dict keys $domains] ne $expected} {
    fail "chain $chain holds flops of [dict keys $domains], expected $expected only"
  }
  lappend lengths $length
}
set unchained 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
  # Spare flip-flops stand outside the chains by plan (specification, Scan):
  # each is a DFFHQNx1 of the spare stage whose D is tied low
  if {[string match DFF* [[$inst getMaster] getName]]} {
    set data [[$inst findITerm D] getNet]
    if {[string match spare_* [$inst getName]] && [string match DFFHQNx1_* [[$inst getMaster] getName]] \
        && $data ne "NULL" && [string match spare_*_low [$data getName]]} {
      incr spare_flops
    } else {
      fail "[$inst getName] is a flop without scan"
    }
  }
}
puts "floorplan check: $spare_flops spare flip-flops outside the chains"
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}
if {[llength $lengths] == 9} {
  set core_lengths [lrange $lengths 0 7]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
  set text [format "chains %s, core_clk spread %.2f%%, cfg_clk chain %d of %d cfg_clk flops" \
    $lengths $spread [lindex $lengths 8] [dict size $cfg_domain]]
  if {$spread > 2.0 || $shortest == 0} {
    fail "unbalanced $text"
  } elseif {[lindex $lengths 8] != [dict size $cfg_domain]} {
    fail "the cfg_clk chain misses flops: $text"
  } else {
    pass $text
  }
}

if {[llength $failures]} {
  puts "floorplan check: FAIL, [llength $failures] findings on $previous_stage"
  exit 1
}
puts "floorplan check: PASS on $previous_stage"
