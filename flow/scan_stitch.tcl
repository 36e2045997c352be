# Olney-PWG scan chains

set previous_stage 6_place
set stage 7_stitch
source $::env(FLOW_DIR)/open_stage.tcl

set block [ord::get_db_block]
set core_chains 8

# Sort the scan flops by clock domain, by their names in the database
proc db_name {cell} {
  return [[sta::sta_to_db_inst $cell] getName]
}
set cfg_flops [lsort [lmap cell [all_registers -clock cfg_clk -edge_triggered] {db_name $cell}]]
set core_flops {}
set cfg_domain {}
foreach name $cfg_flops {
  dict set cfg_domain $name 1
}
set core_domain {}
foreach cell [all_registers -clock core_clk -edge_triggered] {
  dict set core_domain [db_name $cell] 1
}
foreach inst [$block getInsts] {
  if {![string match SDFH*_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[dict exists $cfg_domain $name]} continue
  if {![dict exists $core_domain $name]} {
    error "scan stitch: $name is clocked by neither core_clk nor cfg_clk"
  }
  lappend core_flops $name
}
puts "scan stitch: [llength $core_flops] core_clk flops, [llength $cfg_flops] cfg_clk flops"

# Order flops in a strip from north to south in 10 um bands, alternating
# west-east and east-west, so that each link is short
proc snake {names} {
  set band_height [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach name $names {
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set band [expr {-int($y / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Cut the core_clk flops into eight strips of equal count from west to east
set by_x {}
foreach name $core_flops {
  lappend by_x [list [lindex [[$block findInst $name] getLocation] 0] $name]
}
set by_x [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [snake [lrange $by_x $first $last]]
}
lappend chains [snake $cfg_flops]

# Keep a synchronizer's first stage off the end of a chain: the shift-out
# path would then start at a flop that samples another domain
proc clear_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [lindex $chain $index]]} break
  }
  if {$index < 0} {
    error "scan stitch: a chain holds only synchronizer first stages"
  }
  set end [lindex $chain $index]
  return [linsert [lreplace $chain $index $index] end $end]
}
set chains [lmap chain $chains {clear_end $chain}]

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Link each chain: scan_in to the first SI, each QN to the next SI, and the
# last QN through an AND with scan_en to the scan_out buffer, in place of its
# tie. The gate holds scan_out low while scan_en is low, as the RTL does, so
# the functional mode sees no scan output toggle.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]]
set scan_enable [$block findNet scan_en]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set names [lindex $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan stitch: scan_out\[$chain\] is not driven by a port buffer"
  }
  set buffer [$driver getInst]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  lassign [$buffer getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $gated
  puts [format "scan stitch: chain %d, %d flops, %s to %s" $chain [llength $names] [lindex $names 0] [lindex $names end]]
}
global_connect

# Remove tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Check the balance of the core_clk chains
set lengths [lmap chain [lrange $chains 0 [expr {$core_chains - 1}]] {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
puts [format "scan stitch: core_clk chains %s, spread %.2f%%" $lengths $spread]
if {$spread > 2.0} {
  error "scan stitch: core_clk chains differ by more than 2%"
}

source $::env(FLOW_DIR)/check_constraints.tcl
source $::env(FLOW_DIR)/save_stage.tcl
