# Timing model check

set corner $::env(CHECK_CORNER)
set role $::env(CHECK_ROLE)
set figures_file $::env(CHECK_DIR)/flat_$corner.txt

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

# Shift one arc of a copy of the model, to see the check fail
if {$role eq "shift"} {
  set pin $::env(SHIFT_PIN)
  set shift $::env(SHIFT_PS)
  set file [open $::env(CHECK_MODEL)]
  set lines [split [read $file] "\n"]
  close $file
  set state find_pin
  set shifted 0
  set out {}
  foreach line $lines {
    switch $state {
      find_pin {
        if {[string match "*pin(\"$pin\")*" $line]} {
          set state find_arc
        }
      }
      find_arc {
        if {[string match "*timing_type : setup_rising;*" $line]} {
          set state find_values
        }
      }
      find_values {
        if {[string match "*values(*" $line]} {
          set state in_values
        }
      }
    }
    if {$state eq "in_values"} {
      set line [regsub -all {(-?[0-9]+(?:\.[0-9]+)?)} $line "\[expr {\\1 + $shift}\]"]
      set line [subst -nobackslashes -novariables $line]
      incr shifted
      if {[string match "*);*" $line]} {
        set state done
      }
    }
    lappend out $line
  }
  if {$state ne "done"} {
    error "model check: no setup arc of $pin in $::env(CHECK_MODEL)"
  }
  set file [open $::env(SHIFT_MODEL) w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "model check: shifted the first setup table of $pin by $shift ps ($shifted lines) into $::env(SHIFT_MODEL)"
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

if {$role eq "flat"} {
  # Time the routed block on its wires with the constraints that the models
  # were written from
  puts "model check: $corner flat block $::env(CHECK_DB) with $::env(CHECK_SDC)"
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
  set clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  set signoff_figures [measure $groups]

  # Report the clock arrival at each group's port registers, midway between
  # early and late, against the mean of every flop of that clock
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

  # Time it again without reconvergence pessimism removal. The block's
  # constraints count outputs from one of its own registers, which shares
  # clock buffers with the launching register; the top's registers share
  # none, and neither does the model.
  sta::set_crpr_enabled 0
  set figures [measure $groups]
  set out [open $figures_file w]
  puts $out [list $figures $signoff_figures]
  close $out
  dict for {key slacks} $figures {
    puts [format "model check: %-8s flat %-22s worst %8s ps, %8s ps with reconvergence pessimism removed, %d ports" \
      $corner $key [worst $slacks] [worst [dict get $signoff_figures $key]] [dict size $slacks]]
  }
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
set model [measure $groups]

# Compare every port's figure with the flat block's
if {![file exists $figures_file]} {
  error "model check: no flat figures in $figures_file"
}
set file [open $figures_file]
lassign [read $file] flat signoff_figures
close $file
set failures 0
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
  set line [format "model check: %-8s %-22s flat %8s model %8s ps, largest difference %6.1f ps (%s)" \
    $corner $key [worst $flat_slacks] [worst $model_slacks] $worst_difference $worst_port]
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
if {$failures} {
  puts "model check: $corner FAIL, $failures figures outside $tolerance ps"
  exit 1
}
puts "model check: $corner PASS, every port within $tolerance ps"
