# Olney-PWG clock trees

set previous_stage 8_repair
set stage 10_cts
source $::env(FLOW_DIR)/backend_settings.tcl
estimate_parasitics -placement

# Take the SRAM clock pins off their nets, so that the builder does not give
# the macros a tree of their own, early against the registers
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_register_clock] {
    set iterm [$block findITerm [get_full_name $pin]]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: took [llength $sram_pins] SRAM clock pins off the clock nets"

# Build both trees of BUFx12-class buffers; the router's own settings bound
# the skew, so that the builder does not trade it for slack, and aim the
# clock-pin slew well inside 60 ps at SS
set clock_vt [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
clock_tree_synthesis \
  -buf_list [list BUFx12f_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt] \
  -root_buf BUFx16f_ASAP7_75t_$clock_vt \
  {*}$::env(CTS_ARGS)

# Hang each SRAM clock pin on the register tree: a copy of the nearest leaf
# buffer, fed from that buffer's own input, drives the macro alone. A macro
# pin is 25 fF, so sharing a leaf net with 40 flops would slow its edge to 125 ps.
set sram_index 0
foreach entry $sram_pins {
  lassign $entry iterm root_name

  # Collect the leaf nets reached from the clock source through buffers alone
  set frontier [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set registers 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master_name [[[$load getInst] getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend frontier [[[$load getInst] findITerm Y] getNet]
      } elseif {[string match SDF* $master_name]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }

  # Find the leaf buffer nearest the macro pin
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best_distance 1e30
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest [$driver getInst]
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf buffer of $root_name for [[$iterm getInst] getName]"
  }

  # Place its copy at the macro pin
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s, a copy of %s %.1f um away" [[$iterm getInst] getName] [$buffer getName] \
    [$nearest getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr sram_index
}
global_connect

# Legalize the tree buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Read the constraints again, so that port budgets count from the tree's mean arrival
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
# Keep the flow's setup margins, which sign-off does not read
if {[info exists ::env(MARGIN_SDC_FILE)] && $::env(MARGIN_SDC_FILE) ne ""} {
  read_sdc $::env(MARGIN_SDC_FILE)
}
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/check_port_buffers.tcl

# Reports
report_cts -out_file $::env(REPORTS_DIR)/$stage.cts.rpt
report_stage_timing $stage

source $::env(FLOW_DIR)/save_stage.tcl
