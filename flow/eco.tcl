# Olney-PWG timing ECO

set previous_stage 13_finish
set stage eco
set clock_tree_built 1
source $::env(FLOW_DIR)/backend_settings.tcl
set start_time [clock seconds]
set final_dir $::env(ECO_FINAL_DIR)
file mkdir $final_dir $::env(REPORTS_DIR)

# Add the shift mode, with a scene at each corner
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
set scenes {}
foreach mode {func shift} {
  foreach scene [get_scenes -modes $mode *] {
    lappend scenes $mode [get_name $scene]
  }
}

# Read the base's extracted parasitics; new nets get placement estimates
estimate_parasitics -placement
read_spef $::env(ECO_BASE_SPEF)

# Bar SLVT, the clock-tree buffers and the base's barred cells
set_dont_use $::env(ECO_DONT_USE)

# Take the fillers out and record every other cell as the base left it
remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Record each signal net's pins, to find the nets that the repairs touch
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set base_pins [net_pins]

# Freeze the clock trees: every clock net, and every cell on one (buffers,
# gates, registers, macros), since resizing a sink moves its clock pin
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
foreach pin [all_registers -clock_pins] {
  dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set frozen_cells 0
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr frozen_cells
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr frozen_cells
  }
}
puts "eco: froze [dict size $clock_nets] clock nets and $frozen_cells cells on them and macros"

# Sort a failing endpoint or slew pin into a class for the reports
proc pin_class {name} {
  if {[string first / $name] < 0} {
    return port
  }
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set pin_name [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} {
    return "SRAM $pin_name"
  }
  if {[string match ICG* $master]} {
    return "clock gate $pin_name"
  }
  if {[get_property [get_property $cell liberty_cell] is_sequential]} {
    return "register $pin_name"
  }
  if {[get_property [get_property $cell liberty_cell] is_buffer]} {
    return "buffer $pin_name"
  }
  return "gate $pin_name"
}

# Pins over the current slew limit in a scene, with their slews
proc slew_violators {scene} {
  with_output_to_variable text {report_check_types -max_slew -violators -verbose -scenes $scene}
  set pins {}
  foreach {all pin slew} [regexp -all -inline -line {^Pin (\S+) .*\n.*\nslew\s+(\S+)} $text] {
    dict set pins $pin $slew
  }
  return $pins
}

# Count hold ends under the margin and pins over the slew limit and the
# repair's target in every scene, by class. The scan ports are free in the
# functional mode, so that the scan enable tree is measured too.
proc report_violations {label} {
  set report [open $::env(REPORTS_DIR)/eco_$label.violations.rpt w]
  foreach {mode scene} $::scenes {
    set classes {}
    set failing 0
    set under 0
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      incr under
      if {$slack < 0} {
        incr failing
        dict incr classes [pin_class $pin]
      }
      puts $report [format "hold %s %s %.1f" $scene $pin $slack]
    }
    puts "eco: $label $scene hold: $failing ends fail, $under under the $::env(ECO_HOLD_MARGIN) ps margin; failing by class: $classes"
  }
  set target [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  foreach {mode scene} $::scenes {
    set_mode $mode
    if {$mode eq "func"} {
      unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set over_limit [slew_violators $scene]
    set_max_transition $target [current_design]
    set over_target [slew_violators $scene]
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
    if {$mode eq "func"} {
      set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
    set classes {}
    dict for {pin slew} $over_limit {
      dict incr classes [pin_class $pin]
    }
    dict for {pin slew} $over_target {
      puts $report "slew $scene $pin $slew"
    }
    puts [format "eco: %s %s slew: %d pins over %.0f ps, %d over the %.0f ps target; over the limit by class: %s" \
      $label $scene [dict size $over_limit] $::env(ECO_SLEW_LIMIT) [dict size $over_target] $target $classes]
  }
  set_mode func
  close $report
}

# Setup slack of every endpoint in every scene, in ps
proc setup_slacks {} {
  set slacks {}
  foreach {mode scene} $::scenes {
    set ends {}
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
      dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    dict set slacks $scene $ends
  }
  return $slacks
}

# Stop when an endpoint that met setup at the start fails it now, or when a
# scene's worst or total setup slack falls; report each scene's figures
proc check_setup {step} {
  set now [setup_slacks]
  foreach {mode scene} $::scenes {
    set crossed {}
    set worst_loss 0.0
    dict for {pin slack} [dict get $::start_slacks $scene] {
      if {![dict exists $now $scene $pin]} {
        error "eco: $step lost the setup check at $pin in $scene"
      }
      set after [dict get $now $scene $pin]
      set worst_loss [expr {max($worst_loss, $slack - $after)}]
      if {$slack >= 0 && $after < 0} {
        lappend crossed [format "%s %.1f to %.1f ps" $pin $slack $after]
      }
    }
    if {[llength $crossed]} {
      error "eco: $step made [llength $crossed] endpoints fail setup in $scene: [join [lrange $crossed 0 9] {, }]"
    }
    set scene_object [sta::find_scene $scene]
    set worst [expr {[sta::worst_slack_scene $scene_object max] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene_object max] * 1e12}]
    lassign [dict get $::start_figures $scene] worst_before total_before
    if {$worst < min($worst_before, 0.0) - 0.05 || $total < $total_before - 0.05} {
      error [format "eco: %s worsened setup in %s from WNS %.1f, TNS %.1f to %.1f, %.1f ps" \
        $step $scene $worst_before $total_before $worst $total]
    }
    puts [format "eco: %s %s setup WNS %.1f TNS %.1f ps, none failing that met, largest loss at an end %.1f ps" \
      $step $scene $worst $total $worst_loss]
  }
}

# Worst and total setup slack of every scene, in ps
proc setup_figures {} {
  set figures {}
  foreach {mode scene} $::scenes {
    set scene_object [sta::find_scene $scene]
    dict set figures $scene [list [expr {[sta::worst_slack_scene $scene_object max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene_object max] * 1e12}]]
  }
  return $figures
}

# Report what the ECO constraints break in the base
proc report_slacks {label} {
  foreach mode {func shift} {
    dict for {key figures} [mode_slack $mode] {
      puts "eco: $label $mode $key WNS TNS $figures ps"
    }
  }
}
report_slacks base
report_violations base
set start_slacks [setup_slacks]
set start_figures [setup_figures]

# Open an incremental global route around the edits
global_route -start_incremental

# Repair slew in the functional mode, with the scan ports free so that the
# scan enable tree is held to the limit as well, then in the shift mode
set instances_before [llength [$block getInsts]]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
check_setup "func slew repair"
set_mode shift
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_mode func
check_setup "shift slew repair"
puts "eco: slew repair added [expr {[llength [$block getInsts]] - $instances_before}] instances"

# Repair hold in each mode
set instances_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
check_setup "func hold repair"
set_mode shift
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
set_mode func
check_setup "shift hold repair"
puts "eco: hold repair added [expr {[llength [$block getInsts]] - $instances_before}] instances"

# Lock every cell that the repairs left as it was, so that only new and
# resized cells move when the rows are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changes against the base
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $name
  }
}
set removed 0
dict for {name figures} $base_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set change_report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
foreach {kind names} [list added $added resized $resized moved $moved] {
  foreach name $names {
    puts $change_report "$kind $name [[[$block findInst $name] getMaster] getName]"
  }
}
close $change_report
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved, $removed removed"

# Find the nets whose pins changed or moved; none may be a clock or supply net
set touched {}
set after_pins [net_pins]
dict for {name pins} $after_pins {
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [concat $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  if {[dict exists $clock_nets $name]} {
    error "eco: the repairs touched the clock net $name"
  }
}

# Take the touched nets' wires up and route them again
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires taken up"
global_route -end_incremental
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco.drc.rpt -verbose 1]

# The router can stop with DRT-1231, a pin without access, on nets that the
# ECO did not touch. Take up every signal wire but the clocks' then, keep the
# guides, and route again.
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "eco: detailed route stopped with DRT-1231, routing all $destroyed signal nets again"
  detailed_route {*}$route_args
}

# Count the router's markers and all of its checker's
set drc_report [open $::env(REPORTS_DIR)/eco.drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
drt::check_drc -output_file $::env(REPORTS_DIR)/eco.check_drc.rpt
set check_report [open $::env(REPORTS_DIR)/eco.check_drc.rpt]
set all_violations [regexp -all {violation type} [read $check_report]]
close $check_report
puts "eco: $violations violations left by the router, $all_violations in all by its checker"
if {$all_violations} {
  error "eco: the routed ECO has $all_violations violations"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco.antenna.rpt]
if {$antennas} {
  error "eco: $antennas antenna violations"
}

# Fill the rows again with the base's filler cells
set fill_cells {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose
source $::env(FLOW_DIR)/check_port_buffers.tcl

# Write the database and netlist before extraction, which drops the router's
# patches; the DEF, which make waits for, takes its name only at the end
write_db $final_dir/olney_pwg.odb
write_def $final_dir/olney_pwg.def.new
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $final_dir/olney_pwg.v

# Time the ECO on its own extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/olney_pwg.spef
read_spef $final_dir/olney_pwg.spef
report_slacks final
report_violations final
check_setup "routed ECO"
foreach {mode scene} $scenes {
  report_checks -scenes $scene -path_delay min_max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $::env(REPORTS_DIR)/eco.timing.rpt
}

file rename -force $final_dir/olney_pwg.def.new $final_dir/olney_pwg.def
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
