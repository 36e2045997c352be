# Setup paths by class

source $::env(FLOW_DIR)/read_libs.tcl

# Open a netlist, or a database with its wires
set source $::env(CLASS_SOURCE)
if {[string match *.v $source]} {
  read_verilog $source
  link_design olney_pwg
} else {
  read_db $source
}

# Behind a built tree the port budgets count from its mean arrival
if {$::env(CLASS_PROPAGATED)} {
  set clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# Estimate or read the wires
set parasitics $::env(CLASS_PARASITICS)
if {$parasitics ne "none"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics ne "none"} {
  read_spef $parasitics
}
if {$::env(CLASS_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# Classes, first match wins: start pattern, end pattern. Ports and SRAM pins
# are found by kind before these.
set classes {
  {register read mux}        u_cfg_port.*                     u_reg_file.reg_rdata*
  {lane saturating accumulate} *                              u_mac_engine.g_lane*accumulator_q*
  {operand network}          *                                u_mac_engine.g_lane*operand_q*
  {operand network}          *                                u_mac_engine.g_lane*coefficient_q*
  {lane multiply}            *                                u_mac_engine.g_lane*
  {MAC engine control}       *                                u_mac_engine.*
  {timestamp compare}        *                                u_pose_in.*
  {shared warp multipliers}  *                                u_warp_mul4.*
  {warp multiplier results}  u_warp_mul4.*                    *
  {nominal integration}      *                                u_nominal_prop.*
  {measurement update}       *                                u_meas_update.*
  {live attitude}            *                                u_live_att.*
  {homography generator}     *                                u_warp_gen.*
  {sequencer}                *                                u_filter_ctrl.*
  {inertial input}           *                                u_imu_in.*
  {other}                    *                                *
}

proc path_class {start end start_kind end_kind} {
  if {$start_kind eq "port"} {
    return "input port"
  }
  if {$end_kind eq "port"} {
    return "output port"
  }
  if {$start_kind eq "sram"} {
    return "SRAM read"
  }
  if {$end_kind eq "sram"} {
    return "SRAM write"
  }
  foreach {name start_pattern end_pattern} $::classes {
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      return $name
    }
  }
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return sram
  }
  return cell
}

# Split a path's delay into cells and wires, and count its cells
proc path_makeup {path} {
  set cell_delay 0.0
  set wire_delay 0.0
  set levels 0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      if {[get_property $pin direction] eq "input"} {
        set wire_delay [expr {$wire_delay + $step}]
      } else {
        set cell_delay [expr {$cell_delay + $step}]
        incr levels
      }
    }
    set previous $arrival
  }
  return [format "%d cells, %.1f ps in cells, %.1f ps in wires" $levels $cell_delay $wire_delay]
}

# Find the worst path to each endpoint
set bin_ps 20
set histogram {}
set class_figures {}
set class_paths {}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
puts "classes: [llength $paths] endpoints"
foreach path $paths {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set class [path_class $start $end [pin_kind $start_pin] [pin_kind $end_pin]]

  # Count the endpoint in its slack bin, the worst bin opening at -200 ps
  set bin [expr {max(-200, int(floor($slack / $bin_ps)) * $bin_ps)}]
  dict incr histogram $bin

  if {![dict exists $class_figures $class]} {
    dict set class_figures $class [list 0 0 $slack "$start -> $end"]
    dict set class_paths $class [path_makeup $path]
  }
  lassign [dict get $class_figures $class] count failing worst example
  incr count
  if {$slack < 0} {
    incr failing
  }
  dict set class_figures $class [list $count $failing $worst $example]
}

# Write the histogram and the classes
set out [open $::env(CLASS_REPORT) w]
puts $out "endpoint setup slack at SS, $bin_ps ps bins (bin start in ps, endpoints)"
foreach bin [lsort -integer [dict keys $histogram]] {
  if {$bin > 200} continue
  puts $out [format "  %5d %6d" $bin [dict get $histogram $bin]]
}
set above 0
dict for {bin count} $histogram {
  if {$bin > 200} {
    incr above $count
  }
}
puts $out [format "  >200 %6d" $above]
puts $out ""
puts $out "classes by worst slack (endpoints, failing, worst slack in ps, worst path)"
set rows {}
dict for {class figures} $class_figures {
  lappend rows [list $class {*}$figures]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row class count failing worst example
  puts $out [format "  %-28s %6d %6d %8.1f  %s" $class $count $failing $worst $example]
  puts $out [format "  %-28s %s" "" [dict get $class_paths $class]]
}
close $out
puts "classes: wrote $::env(CLASS_REPORT)"
puts [format "classes: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
