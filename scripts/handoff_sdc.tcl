# Hand-off constraints

set mode $::env(HANDOFF_MODE)
set work_dir $::env(HANDOFF_WORK_DIR)
set corners $::env(HANDOFF_CORNERS)

if {$::env(HANDOFF_STEP) eq "measure"} {
  # Load one corner alone: with several loaded, the arrivals at one corner
  # take in another's
  set corner [lindex $corners 0]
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

  # Time the routed block with its constraints of this mode, without the
  # clocks' driving cells, so that the arrivals count from the clock pins
  read_db $::env(HANDOFF_DB)
  read_spef $::env(HANDOFF_SPEF)
  set clock_tree_built 1
  read_sdc $::env(HANDOFF_TIMING_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)

  # Give each clock pin the edge of the block's own clock driver, the edge
  # that its sign-off timed. The driver's delay stays out, since the top's
  # tree takes its place, but its edge moves the arrival at every flop by
  # some picoseconds.
  set file [open $::env(HANDOFF_EDGES)]
  set edges [read $file]
  close $file
  set data_ports [all_inputs -no_clocks]
  set clock_edges {}
  foreach port [all_inputs] {
    if {$port in $data_ports} continue
    set name [get_full_name $port]
    if {![dict exists $edges $name]} {
      error "handoff sdc: no driver edge for $name in $::env(HANDOFF_EDGES)"
    }
    foreach side {-max -min} pair [dict get $edges $name] {
      lassign $pair rise fall
      set_input_transition -rise $side $rise $port
      set_input_transition -fall $side $fall $port
    }
    dict set clock_edges $name [dict get $edges $name]
  }

  # Measure each clock's early and late arrival at its rising-edge flops,
  # with the block's derates; macros and clock gates are no sinks of the tree
  set insertion {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    set flops 0
    set early_total 0.0
    set late_total 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $master] || [string match ICG* $master]} continue
      with_output_to_variable text {report_arrival -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0} continue
      if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "handoff sdc: cannot read the arrival of $name at [get_full_name $pin]"
      }
      set early_total [expr {$early_total + $early}]
      set late_total [expr {$late_total + $late}]
      incr flops
    }
    if {!$flops} {
      error "handoff sdc: $name reaches no flop in the $mode mode"
    }
    set early [expr {$early_total / $flops}]
    set late [expr {$late_total / $flops}]
    dict set insertion $name [list early $early late $late flops $flops]
    puts [format "handoff sdc: %s %s %s %d flops, insertion %.1f ps early, %.1f ps late, %.1f ps mean" \
      $mode $corner $name $flops $early $late [expr {($early + $late) / 2}]]
  }
  dict set insertion edges $clock_edges
  set out [open $work_dir/insertion_${mode}_$corner.txt w]
  puts $out $insertion
  close $out
  exit
}

# Read the insertion delays of every corner
set insertion {}
foreach corner $corners {
  set file [open $work_dir/insertion_${mode}_$corner.txt]
  dict set insertion $corner [read $file]
  close $file
}

# Read the block's constraints as text
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set file [open $source_sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

# Give a port delay, which the block's constraints count from the arrival at
# the register nearest the mean, as a plain number against the clock at its
# pin: an input takes the budget plus that arrival, an output the budget minus
# it, each with the arrival that its check derates it to
proc port_delay {command options budget clock figures} {
  set early [dict get $figures $clock early]
  set late [dict get $figures $clock late]
  set sides [expr {[regexp -- {-max|-min} $options] ? [list [lsearch -inline -regexp $options {-max|-min}]] : {-max -min}}]
  set rest [lsearch -all -inline -not -regexp $options {-max|-min}]
  set lines {}
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set delay [expr {$budget + ($side eq "-max" ? $late : $early)}]
    } else {
      set delay [expr {$budget - ($side eq "-max" ? $early : $late)}]
    }
    lappend lines [join [concat $command -clock $clock $rest $side [format %.1f $delay]] " "]
  }
  return $lines
}

# Write one file for each corner
foreach corner $corners {
  set figures [dict get $insertion $corner]
  set clock_edges [dict get $figures edges]
  set figures [dict remove $figures edges]
  set clock_of {}
  set text {}
  lappend text "[lindex $lines 0], $corner corner, hand-off"
  lappend text "# Generated by scripts/handoff_sdc.tcl from $source_sdc and the routed block; do not edit."
  lappend text "#"
  lappend text "# Every port delay counts from the clock edge at the block's clock pin, with the"
  lappend text "# clocks propagated. The block's budgets count from the mean arrival of each clock"
  lappend text "# at its flops, so an input delay here is the budget plus the insertion delay at"
  lappend text "# the $corner corner, late for -max and early for -min, and an output delay is the"
  lappend text "# budget minus it, early for -max and late for -min. Early and late carry the"
  lappend text "# block's derates. The timing models leave out their own insertion delay when the"
  lappend text "# clocks are ideal, so time them with these numbers only with propagated clocks."
  lappend text "# No port has a driving cell: the models were written without one. The clock"
  lappend text "# pins get the edge that the block's own clock driver gives there, with which"
  lappend text "# the insertion delay was measured. The models follow the clock edge, so with"
  lappend text "# another edge at a clock pin these port delays no longer count from the mean."
  lappend text "#"
  lappend text "# Insertion delay at the rising-edge flops, averaged over them (ps):"
  lappend text "#"
  lappend text [format "#   %-10s %-8s %9s %9s %9s" clock corner early late mean]
  foreach clock [dict keys $figures] {
    foreach other $corners {
      set early [dict get $insertion $other $clock early]
      set late [dict get $insertion $other $clock late]
      lappend text [format "#   %-10s %-8s %9.1f %9.1f %9.1f" $clock $other $early $late [expr {($early + $late) / 2}]]
    }
  }
  lappend text ""
  set previous ""
  foreach line [lrange $lines 1 end] {
    if {[string index $line end] eq "\\"} {
      error "handoff sdc: continued line in $source_sdc: $line"
    }

    # Put the clock edges where the driving cells stood, and drop the sourced
    # procedures and the lines that use them
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      dict for {port pair} $clock_edges {
        foreach side {-max -min} side_pair $pair {
          lassign $side_pair rise fall
          lappend text [format "set_input_transition -rise %s %.1f \[get_ports %s\]" $side $rise $port]
          lappend text [format "set_input_transition -fall %s %.1f \[get_ports %s\]" $side $fall $port]
        }
      }
      set clock_edges {}
      set previous $line
      continue
    }
    if {[regexp {^\s*source\s} $line]} {
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      dict set clock_of $variable $clock
      continue
    }

    # Turn a delay against the mean arrival into plain numbers
    if {[regexp {\{\*\}\$(\w+)} $line -> variable]} {
      if {![regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) ((?:-(?:max|min|rise|fall|add_delay) )*)(-?[0-9.]+) (.+)$} \
          $line -> command variable options budget objects]} {
        error "handoff sdc: cannot read $line"
      }
      if {![dict exists $clock_of $variable]} {
        error "handoff sdc: \$$variable names no clock in $line"
      }
      foreach delay [port_delay $command $options $budget [dict get $clock_of $variable] $figures] {
        lappend text "$delay $objects"
      }
      set previous $delay
      continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      error "handoff sdc: cannot read $line"
    }

    # Keep one blank line between groups
    if {$line eq "" && $previous eq ""} {
      continue
    }
    lappend text $line
    set previous $line
  }
  if {[dict size $clock_edges]} {
    error "handoff sdc: no driving cell line in $source_sdc to put the clock edges at"
  }
  set out [open $::env(HANDOFF_SDC_PREFIX)_$corner.sdc w]
  puts $out [join $text "\n"]
  close $out
  puts "handoff sdc: wrote $::env(HANDOFF_SDC_PREFIX)_$corner.sdc"
}
