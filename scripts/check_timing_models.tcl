# Timing model check

set corner $::env(CHECK_CORNER)
set role $::env(CHECK_ROLE)
set figures_file $::env(CHECK_DIR)/flat_$corner.txt
set edges_file $::env(CHECK_DIR)/edges_$corner.txt

# Conditions at the ports: name, load on every output in fF, and the edges at
# the data inputs and at the clock inputs: ideal, the transition that the
# block's own driving cells give at each port's load, or a transition in ps
set conditions {}
foreach {name load data_edge clock_edge} [expr {[info exists ::env(CHECK_CONDITIONS)] ? $::env(CHECK_CONDITIONS) : {}}] {
  lappend conditions [list $name $load $data_edge $clock_edge]
}

# Port groups of the functional mode: name, inputs, outputs
set groups {
  inertial {imu_valid imu_data[*]} {imu_ready}
  pose {pose_valid pose_data[*]} {pose_ready}
  strobe {slice_strobe slice_index[*]} {}
  homography {} {warp_homography[*] warp_slice[*]}
  register {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}
  reset {core_rst_n cfg_rst_n} {}
}

# The reset pins are bounded by set_max_delay -ignore_clock_latency, which a
# model cannot follow because its arcs already hold the insertion delay, so
# their figures are printed and not compared
set uncompared {reset}

# Shift the delay or constraint tables of one arc of a copy of the model, to
# see the check fail. Only entries whose last index (the constrained pin's
# transition or the output load) is at least SHIFT_FROM move, so that a
# fault can be put where only one condition of the check sees it.
if {$role eq "shift"} {
  set pin $::env(SHIFT_PIN)
  set arc $::env(SHIFT_ARC)
  set shift $::env(SHIFT_PS)
  set from $::env(SHIFT_FROM)
  set file [open $::env(CHECK_MODEL)]
  set lines [split [read $file] "\n"]
  close $file

  # Read the last index of every table template
  set columns {}
  set template ""
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} continue
    if {$template ne "" && [regexp {index_[0-9]\("([^"]*)"\)} $line -> values]} {
      dict set columns $template [split $values ","]
    }
    if {[string match "*\}*" $line]} {
      set template ""
    }
  }

  set state find_pin
  set in_arc 0
  set table ""
  set tables 0
  set entries 0
  set out {}
  foreach line $lines {
    switch $state {
      find_pin {
        if {[string match "*pin(\"$pin\")*" $line]} {
          set state in_pin
        }
      }
      in_pin {
        if {[regexp {^\s*(pin|bus)\(} $line]} {
          set state done
        } elseif {[string match "*timing() \{*" $line]} {
          set in_arc 0
        } elseif {[string match "*timing_type : $arc;*" $line]} {
          set in_arc 1
        } elseif {$in_arc && [regexp {(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> kind template]} {
          if {![dict exists $columns $template]} {
            error "model check: no template $template in $::env(CHECK_MODEL)"
          }
          set table [dict get $columns $template]
          incr tables
        } elseif {$table ne "" && [regexp {^(.*")([^"]*)(".*)$} $line -> head row tail]} {
          set column 0
          set shifted_row {}
          foreach value [split $row ","] {
            if {[lindex $table $column] >= $from} {
              set value [format %.2f [expr {$value + $shift}]]
              incr entries
            }
            lappend shifted_row $value
            incr column
          }
          set line "$head[join $shifted_row ,]$tail"
          if {[string match "*);*" $line]} {
            set table ""
          }
        }
      }
    }
    lappend out $line
  }
  if {!$tables || !$entries} {
    error "model check: no $arc table of $pin in $::env(CHECK_MODEL) with an index of $from or more"
  }
  set file [open $::env(SHIFT_MODEL) w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "model check: shifted $entries entries of $tables $arc tables of $pin by $shift ps, from index $from on, into $::env(SHIFT_MODEL)"
  exit
}

# Worst setup or hold slack in ps of each port of a list, leaving out ports
# that no path meets
proc port_slacks {direction ports check} {
  set path_delay [dict get {setup max hold min} $check]
  set slacks {}
  foreach port [get_ports $ports] {
    set ends [find_timing_paths -$direction $port -path_delay $path_delay -group_path_count 1]
    foreach end $ends {
      set slack [get_property $end slack]
      if {$slack eq "" || $slack eq "INF"} continue
      set name [get_full_name $port]
      if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
      }
    }
  }
  return $slacks
}

# Measure every port's worst setup and hold slack, by group
proc measure {groups} {
  set figures {}
  foreach {group inputs outputs} $groups {
    foreach {direction ports label} [list from $inputs in to $outputs out] {
      if {![llength $ports]} continue
      foreach check {setup hold} {
        dict set figures "$group $label $check" [port_slacks $direction $ports $check]
      }
    }
  }
  return $figures
}

# Clock arrival at a register's clock pin in ps, midway between early and late
proc clock_midpoint {pin} {
  set clock [get_name [get_property $pin clocks]]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "model check: cannot read the arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Mean clock arrival at every flop of a clock; macros and clock gates are no
# sinks of the tree
proc mean_insertion {clock} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} continue
    lappend times [clock_midpoint $pin]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Worst slack of a dict of port slacks, or none
proc worst {slacks} {
  if {![dict size $slacks]} {
    return none
  }
  return [format %.1f [tcl::mathfunc::min {*}[dict values $slacks]]]
}

# Read the edges that the driving cells give, written by the edges step
proc read_edges {file} {
  if {![file exists $file]} {
    error "model check: no port edges in $file"
  }
  set in [open $file]
  set edges [read $in]
  close $in
  return $edges
}

# Put one condition on the ports: the load on every output, and the edges at
# the data and clock inputs
proc apply_condition {condition edges} {
  lassign $condition name load data_edge clock_edge
  set_load $load [all_outputs]
  set data_ports [all_inputs -no_clocks]
  set clock_ports {}
  foreach port [all_inputs] {
    if {$port ni $data_ports} {
      lappend clock_ports $port
    }
  }
  foreach {ports edge} [list $data_ports $data_edge $clock_ports $clock_edge] {
    foreach port $ports {
      if {$edge eq "ideal"} {
        set_input_transition 0 $port
      } elseif {$edge eq "driver"} {
        set port_name [get_full_name $port]
        if {![dict exists $edges $port_name]} {
          error "model check: no driver edge for $port_name"
        }
        foreach side {-max -min} edge_pair [lrange [dict get $edges $port_name] 0 1] {
          lassign $edge_pair rise fall
          set_input_transition -rise $side $rise $port
          set_input_transition -fall $side $fall $port
        }
      } elseif {[string is double -strict $edge]} {
        set_input_transition $edge $port
      } else {
        error "model check: unknown edge $edge in condition $name"
      }
    }
  }
}

# Describe a condition in words
proc condition_text {condition} {
  lassign $condition name load data_edge clock_edge
  set words [list "$load fF on the outputs"]
  foreach {edge ports} [list $data_edge "data inputs" $clock_edge clocks] {
    switch $edge {
      ideal {lappend words "ideal edges at the $ports"}
      driver {lappend words "the drivers' edges at the $ports"}
      default {lappend words "$edge ps edges at the $ports"}
    }
  }
  return [join $words ", "]
}

# Read this corner's cell libraries
set_thread_count $::env(NUM_CORES)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(ASAP7_USE_VT) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}

if {$role ne "model"} {
  # Time the routed block on its wires
  puts "model check: $corner flat block $::env(CHECK_DB) with $::env(CHECK_SDC)"
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
  set clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
}

if {$role eq "edges"} {
  # Read the transition that each input's driving cell in the block's own
  # constraints gives at that port's load: late and early, rise and fall
  set edges {}
  foreach port [all_inputs] {
    set pair {}
    foreach side {max min} {
      lappend pair [list [get_property $port slew_${side}_rise] [get_property $port slew_${side}_fall]]
    }
    dict set edges [get_full_name $port] $pair
  }
  set out [open $edges_file w]
  puts $out $edges
  close $out

  # Report their range by clock and for the data inputs
  set data_ports [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set clock_ports {}
  foreach port [dict keys $edges] {
    if {$port ni $data_ports} {
      lappend clock_ports $port
    }
  }
  foreach {label ports} [list "data inputs" $data_ports clocks $clock_ports] {
    set late {}
    foreach port $ports {
      set late [concat $late [lindex [dict get $edges $port] 0]]
    }
    set late [lmap edge $late {expr {$edge > 0 ? $edge : [continue]}}]
    if {![llength $late]} {
      error "model check: no driving cell at the $label of $::env(CHECK_SDC)"
    }
    puts [format "model check: %-8s driver edges at the %s (%s), late %.1f to %.1f ps" $corner $label \
      [expr {$label eq "clocks" ? [join $ports {, }] : "[llength $ports] ports"}] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  puts "model check: $corner wrote $edges_file"
  exit
}

if {![llength $conditions]} {
  error "model check: no conditions in CHECK_CONDITIONS"
}
set edges {}
if {[lsearch -index 2 $conditions driver] >= 0 || [lsearch -index 3 $conditions driver] >= 0} {
  set edges [read_edges $edges_file]
}

if {$role eq "flat"} {
  # Report the clock arrival at each group's port registers in the first
  # condition, midway between early and late, against the mean of every flop
  # of that clock
  apply_condition [lindex $conditions 0] $edges
  read_spef $::env(CHECK_SPEF)
  foreach {group inputs outputs} $groups {
    set clock_pins {}
    foreach {direction ports side} [list from $inputs endpoint to $outputs startpoint] {
      if {![llength $ports]} continue
      foreach end [find_timing_paths -$direction [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $end $side]]
        foreach pin [get_pins -of_objects $cell] {
          if {[get_property $pin is_register_clock]} {
            dict set clock_pins [get_full_name $pin] $pin
          }
        }
      }
    }
    set arrivals {}
    dict for {name pin} $clock_pins {
      dict lappend arrivals [get_name [get_property $pin clocks]] [clock_midpoint $pin]
    }
    dict for {clock times} $arrivals {
      set mean [mean_insertion $clock]
      puts [format "model check: %-8s flat %-10s %s port registers %d, clock arrival %+.1f to %+.1f ps from the mean of %.1f ps" \
        $corner $group $clock [llength $times] [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$times] - $mean}] $mean]
    }
  }

  # Measure each condition. The wires are read again after the loads change,
  # since a load set after the reading is timed wrongly until then. The
  # figures that are compared leave out reconvergence pessimism removal: the
  # block's constraints count outputs from one of its own registers, which
  # shares clock buffers with the launching register, while the top's
  # registers share none, and neither does the model.
  set all_figures {}
  foreach condition $conditions {
    set name [lindex $condition 0]
    apply_condition $condition $edges
    read_spef $::env(CHECK_SPEF)
    puts "model check: $corner flat block, $name: [condition_text $condition]"
    sta::set_crpr_enabled 1
    set signoff_figures [measure $groups]
    sta::set_crpr_enabled 0
    set figures [measure $groups]
    dict set all_figures $name [list $figures $signoff_figures]
    dict for {key slacks} $figures {
      puts [format "model check: %-8s flat %-9s %-22s worst %8s ps, %8s ps with reconvergence pessimism removed, %d ports" \
        $corner $name $key [worst $slacks] [worst [dict get $signoff_figures $key]] [dict size $slacks]]
    }
  }
  set out [open $figures_file w]
  puts $out $all_figures
  close $out
  puts "model check: $corner wrote $figures_file"
  exit
}

# Put the model into a top of its own with the block's ports
set tolerance $::env(CHECK_TOLERANCE)
puts "model check: $corner model $::env(CHECK_MODEL) with $::env(CHECK_SDC), tolerance $tolerance ps"
read_liberty $::env(CHECK_MODEL)
set file [open $::env(CHECK_NETLIST)]
set header {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} break
  append header $line "\n"
}
close $file
if {![regexp {module olney_pwg \(([^)]*)\);(.*)$} $header -> port_list declarations]} {
  error "model check: cannot read the ports of $::env(CHECK_NETLIST)"
}
set ports [lmap port [split $port_list ","] {string trim $port}]
set connections [join [lmap port $ports {format ".%s(%s)" $port $port}] ",\n    "]
set wrapper $::env(CHECK_DIR)/model_top_$corner.v
set out [open $wrapper w]
puts $out "module olney_pwg_model_top ([join $ports {, }]);"
puts $out [string trim $declarations]
puts $out "  olney_pwg u_block ($connections);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design olney_pwg_model_top

# Time the model with the hand-off constraints of this corner, with the
# clocks propagated as at the top once its tree is built
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Compare every port's figure with the flat block's, condition by condition
if {![file exists $figures_file]} {
  error "model check: no flat figures in $figures_file"
}
set file [open $figures_file]
set all_flat [read $file]
close $file
set failures 0
foreach condition $conditions {
  set name [lindex $condition 0]
  if {![dict exists $all_flat $name]} {
    error "model check: no flat figures of the condition $name in $figures_file"
  }
  set flat [lindex [dict get $all_flat $name] 0]
  apply_condition $condition $edges
  puts "model check: $corner model, $name: [condition_text $condition]"
  set model [measure $groups]
  dict for {key flat_slacks} $flat {
    set model_slacks [dict get $model $key]
    set worst_difference 0.0
    set worst_port ""
    set missing {}
    foreach port [lsort -unique [concat [dict keys $flat_slacks] [dict keys $model_slacks]]] {
      if {![dict exists $flat_slacks $port] || ![dict exists $model_slacks $port]} {
        lappend missing $port
        continue
      }
      set difference [expr {[dict get $model_slacks $port] - [dict get $flat_slacks $port]}]
      if {$worst_port eq "" || abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
        set worst_port $port
      }
    }
    set line [format "model check: %-8s %-9s %-22s flat %8s model %8s ps, largest difference %6.1f ps (%s)" \
      $corner $name $key [worst $flat_slacks] [worst $model_slacks] $worst_difference $worst_port]
    if {[lindex $key 0] in $uncompared} {
      puts "$line, not compared"
    } elseif {![dict size $flat_slacks] && ![dict size $model_slacks]} {
      puts "$line, no path in either"
    } elseif {[llength $missing]} {
      puts "$line FAIL, [llength $missing] ports timed in one only: [lrange $missing 0 4]"
      incr failures
    } elseif {abs($worst_difference) > $tolerance} {
      puts "$line FAIL"
      incr failures
    } else {
      puts "$line pass"
    }
  }
}
if {$failures} {
  puts "model check: $corner FAIL, $failures figures outside $tolerance ps"
  exit 1
}
puts "model check: $corner PASS, every port within $tolerance ps in [llength $conditions] conditions"
