# Olney-PWG back-end session

set_thread_count $::env(NUM_CORES)

# Read the slow and fast views; a stage may name fewer corners first
if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
set corner_process {slow SS fast FF}
set corner_libraries {}
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach vt $::env(ASAP7_USE_VT) {
    dict lappend corner_libraries $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      dict lappend corner_libraries $corner $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
  }

  # Load the SRAMs' typical views at both corners, the only views they have
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    dict lappend corner_libraries $corner $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  foreach library [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

read_db $::env(RESULTS_DIR)/$previous_stage.odb

# Read the constraints as the mode func, beside which a stage may time the
# shift mode; behind a built tree the port budgets follow its mean arrival
set_mode func
read_sdc $::env(SDC_FILE)

# Keep the flow's setup margins, which sign-off does not read
if {[info exists ::env(MARGIN_SDC_FILE)] && $::env(MARGIN_SDC_FILE) ne ""} {
  read_sdc $::env(MARGIN_SDC_FILE)
}
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Wire values
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Price clock wires as M5, where the trunks run, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Estimates foretell extraction with its rules file, as in the stages before
# the tree (open_stage.tcl); the tree is balanced on these values
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Bar the fractional-drive cells, and flops and gates that synthesis does not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG*}

set block [ord::get_db_block]
puts "backend: opened $previous_stage with [llength [$block getInsts]] instances at corners $corners"

# Report setup and hold by corner, the clocks, and clock-pin slew
proc report_stage_timing {stage} {
  set timing_report $::env(REPORTS_DIR)/$stage.timing.rpt
  set out [open $timing_report w]
  close $out
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {check min_max} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]
      append figures [format " %s WNS %.1f TNS %.1f" $check $worst $total]
    }
    puts "timing: $stage $corner$figures ps"
    report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing_report
    report_checks -scenes $corner -path_delay min_max -group_path_count 50 -format end -digits 1 >> $timing_report
    report_clock_skew -scenes $corner -digits 1 >> $timing_report
    report_clock_latency -scenes $corner -digits 1 >> $timing_report
    with_output_to_variable skew_text {report_clock_skew -scenes $corner -digits 1}
    puts $skew_text
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

  # Find the slowest edge at a register or macro clock pin, over both corners
  set worst_slew 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > 60.0} {
      incr over
    }
  }
  puts [format "clocks: %s worst clock-pin slew %.1f ps at %s, %d pins over 60 ps" $stage $worst_slew $worst_pin $over]
  puts "timing: $stage reports in $timing_report"
}

# Report each clock's insertion delay and spread at the flops, and its SRAMs
# against that, from the midpoint of early and late arrival at each corner
proc report_clock_spread {stage} {
  foreach corner $::corners {
    set latencies {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} continue
      set kind [expr {[string match fakeram* $master] ? "sram" : "flop"}]
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      foreach clock [all_clocks] {
        set head "([get_name $clock] ^) r "
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
          error "clocks: cannot read the arrival at [get_full_name $pin]"
        }
        dict lappend latencies "[get_name $clock] $kind" [expr {($early + $late) / 2}]
      }
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {![dict exists $latencies "$name flop"]} {
        error "clocks: $name reaches no flop"
      }
      set flops [dict get $latencies "$name flop"]
      set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
      set low [tcl::mathfunc::min {*}$flops]
      set high [tcl::mathfunc::max {*}$flops]
      set line [format "clocks: %s %s %s flops %d, insertion %.1f ps mean, %.1f to %.1f, spread %.1f ps" \
        $stage $corner $name [llength $flops] $mean $low $high [expr {$high - $low}]]
      if {[dict exists $latencies "$name sram"]} {
        set srams [dict get $latencies "$name sram"]
        append line [format ", SRAMs %.1f to %.1f ps from the mean" \
          [expr {[tcl::mathfunc::min {*}$srams] - $mean}] [expr {[tcl::mathfunc::max {*}$srams] - $mean}]]
      }
      puts $line
    }
  }
}

# Worst setup or hold slack and its total, in ps, in each scene of a mode
proc mode_slack {mode} {
  set figures {}
  foreach scene [get_scenes -modes $mode *] {
    set name [get_name $scene]
    set scene [sta::find_scene $name]
    foreach {check min_max} {setup max hold min} {
      dict set figures "$name $check" [format "%.1f %.1f" \
        [expr {[sta::worst_slack_scene $scene $min_max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $min_max] * 1e12}]]
    }
  }
  return $figures
}

# Repair hold in the shift mode as well. The functional constraints hold
# scan_en and the scan inputs constant, so the paths from the scan inputs get
# no hold check there. The shift constraints become a second mode with
# scenes of its own, and one repair pads the ends of either mode that miss
# the margin. Functional setup and hold must come out as they went in.
proc repair_shift_hold {stage estimate} {
  set_mode shift
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty [dict get $::corner_libraries $corner]
  }
  estimate_parasitics $estimate
  read_sdc $::env(SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
  set functional [mode_slack func]
  dict for {key figures} [mode_slack shift] {
    puts "repair: $stage before shift hold repair, shift $key WNS TNS $figures ps"
  }

  set block [ord::get_db_block]
  set instances_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$::env(SHIFT_HOLD_ARGS)
  puts "repair: $stage shift hold repair added [expr {[llength [$block getInsts]] - $instances_before}] instances"
  dict for {key figures} [mode_slack shift] {
    puts "repair: $stage after shift hold repair, shift $key WNS TNS $figures ps"
  }

  # Check that the functional mode lost nothing that it needs: a worst slack
  # may move only where it stays above the repair's own margin, since the
  # new buffers' wires shift far ends by tenths of a ps
  dict for {key figures} [mode_slack func] {
    lassign [dict get $functional $key] worst_before total_before
    lassign $figures worst total
    set floor [expr {[lindex $key 1] eq "setup" ? $::env(SETUP_MARGIN) : $::env(HOLD_MARGIN)}]
    if {($worst < $worst_before && $worst < $floor) || $total < $total_before} {
      error "repair: $stage shift hold repair changed functional $key from $worst_before, $total_before to $worst, $total ps"
    }
    puts "repair: $stage functional $key WNS TNS $figures ps, none worse or under $floor ps"
  }
  set_mode func
}
