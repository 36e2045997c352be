# Olney-PWG targets on the final layout

set failures 0

# Keys of targets listed in the open items (CHECK_PENDING, lines of KEY and
# reason, without a colon in KEY): such a miss stands with its figure, and a
# listed key that does not miss fails the check, so that its row is removed.
set listed [dict create]
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  set pending_file [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending_file] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match olney_pwg_* $key] && [string first : $key] < 0} {
      dict set listed $key 0
    }
  }
  close $pending_file
}

# Print a target's key, verdict and figure
proc target {key verdict text} {
  if {$verdict eq "FAIL" && [dict exists $::listed $key]} {
    puts "$key OPEN $text (listed in the open items)"
    dict set ::listed $key 1
    return
  }
  puts "$key $verdict $text"
  if {$verdict eq "FAIL"} {
    incr ::failures
  }
}

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Sort an instance into macro, cell or physical-only (tap, fill, decap):
# a standard cell counts when it has a signal pin
proc instance_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return cell
    }
  }
  return physical
}

# Add up cell and macro area of a block, and the core's
proc area_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cell 0.0 macro 0.0 physical 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [instance_kind $master]
    dict set figures $kind [expr {[dict get $figures $kind] + [master_area $master $dbu]}]
  }
  set core [$block getCoreArea]
  dict set figures core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return $figures
}

# Stop without a final database
if {![file exists $::env(CHECK_DB)]} {
  target olney_pwg_check_targets FAIL "no final database at $::env(CHECK_DB)"
  puts "check targets: FAIL, no database"
  exit 1
}

# Read the start database first, the scan-swapped netlist before placement,
# since one session holds one database
set start ""
if {[file exists $::env(CHECK_START_DB)]} {
  puts "check targets: reading $::env(CHECK_START_DB)"
  read_db $::env(CHECK_START_DB)
  set start [area_figures [ord::get_db_block]]
  ord::clear
}

# Read the timing views of each corner
set corner_process {slow SS fast FF typical TT}
set libraries {}
dict for {corner process} $corner_process {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ AO INVBUF OA SIMPLE} {
      lappend files [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    lappend files $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  foreach file $files {
    read_liberty $file
  }
  dict set libraries $corner $files
}

# Read the final database, or its DEF with the kit's views
puts "check targets: reading $::env(CHECK_DB)"
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
    read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
  }
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]

# Report the final utilization
set final [area_figures $block]
set final_utilization [expr {100.0 * ([dict get $final cell] + [dict get $final macro]) / [dict get $final core]}]
target olney_pwg_utilization REPORT [format "%.1f%% at the end (cells %.0f um2, macros %.0f um2, core %.0f um2); the 52%% target is judged at the start" \
  $final_utilization [dict get $final cell] [dict get $final macro] [dict get $final core]]

# Judge the starting utilization
if {$start eq ""} {
  target olney_pwg_start_utilization FAIL "no start database $::env(CHECK_START_DB)"
} else {
  set start_utilization [expr {100.0 * ([dict get $start cell] + [dict get $start macro]) / [dict get $start core]}]
  set text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 52%%" \
    $start_utilization [dict get $start cell] [dict get $start macro] [dict get $start core]]
  if {abs([dict get $start core] - [dict get $final core]) >= 1.0} {
    target olney_pwg_start_utilization FAIL "$text, but the final core is [format %.0f [dict get $final core]] um2"
  } elseif {$::env(CHECK_START_TARGET) eq "base outline"} {
    target olney_pwg_start_utilization REPORT "[string map {", target 52%" ""} $text] in the base's outline, which the same-floorplan check holds"
  } elseif {abs($start_utilization - 52.0) < 0.5} {
    target olney_pwg_start_utilization PASS $text
  } else {
    target olney_pwg_start_utilization FAIL $text
  }
}

# Count cells by flavour, and hold buffers
set flavours [dict create L 0 R 0 SL 0]
set cells 0
set unknown {}
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[instance_kind $master] ne "cell"} continue
  incr cells
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr flavours $flavour
  if {[string match $::env(CHECK_HOLD_PATTERN) [$inst getName]]} {
    set hold_area [expr {$hold_area + [master_area $master [$block getDbUnitsPerMicron]]}]
    incr hold_count
  }
}
set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
set text [format "%.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), at most 32%%" $slvt_share $cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
if {[llength $unknown]} {
  target olney_pwg_slvt_share FAIL "[llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
} elseif {$slvt_share > 32.0} {
  target olney_pwg_slvt_share FAIL $text
} else {
  target olney_pwg_slvt_share PASS $text
}

# Judge hold-buffer area
set hold_share [expr {100.0 * $hold_area / [dict get $final cell]}]
set text [format "%.2f%% of cell area (%d buffers named %s, %.0f um2 of %.0f um2), under 10%%" \
  $hold_share $hold_count $::env(CHECK_HOLD_PATTERN) $hold_area [dict get $final cell]]
if {$hold_count == 0} {
  target olney_pwg_hold_buffer_area FAIL "no instance named $::env(CHECK_HOLD_PATTERN): the repair's naming was not found"
} elseif {$hold_share >= 10.0} {
  target olney_pwg_hold_buffer_area FAIL $text
} else {
  target olney_pwg_hold_buffer_area PASS $text
}

# Make a scene of each mode and corner
set modes {}
foreach entry $::env(CHECK_MODES) {
  lassign [split $entry =] mode sdc
  read_sdc -mode $mode $sdc
  dict set modes $mode $sdc
}
foreach mode [dict keys $modes] {
  dict for {corner files} $libraries {
    define_scene ${mode}_$corner -mode $mode -liberty $files
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract parasitics, or estimate them on an unrouted database
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "check targets: extracting parasitics"
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics extracted
} else {
  puts "check targets: the database is not routed, estimating parasitics from the placement"
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
foreach mode [dict keys $modes] {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Take each clock pin's latency as the midpoint of early and late arrival,
# which removes the 5% derates
proc clock_latencies {scene pins} {
  set latencies {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
      dict lappend latencies $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

# Judge skew and report insertion delay
set skew_bound $::env(CHECK_SKEW_BOUND)
foreach scene_object [get_scenes] {
  set scene [get_name $scene_object]
  set mode [sta::scene_mode_name $scene_object]
  set_mode $mode
  set sinks [all_registers -edge_triggered -clock_pins]
  puts "check targets: $scene, arrival at [llength $sinks] register clock pins"
  set latencies [clock_latencies $scene $sinks]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set key ${scene}_$name
    if {![dict exists $latencies $name]} {
      target olney_pwg_clock_insertion_$key FAIL "$name reaches no register clock pin"
      continue
    }
    set values [dict get $latencies $name]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    target olney_pwg_clock_insertion_$key REPORT [format "%.1f ps mean, %.1f to %.1f ps over %d pins, %s; the specification sets no limit" \
      $mean $low $high [llength $values] $parasitics]
    set skew [expr {$high - $low}]
    if {$skew_bound eq ""} {
      target olney_pwg_clock_skew_$key FAIL [format "%.1f ps, but no skew bound was given" $skew]
    } elseif {$skew > $skew_bound} {
      target olney_pwg_clock_skew_$key FAIL [format "%.1f ps over the tree's bound of %s ps" $skew $skew_bound]
    } else {
      target olney_pwg_clock_skew_$key PASS [format "%.1f ps, bound %s ps" $skew $skew_bound]
    }
  }
  set unclocked 0
  foreach pin $sinks {
    if {[llength [get_property $pin clocks]] == 0} {
      incr unclocked
    }
  }
  if {$unclocked} {
    target olney_pwg_clock_sinks_$scene FAIL "$unclocked register clock pins reached by no clock"
  }
}

# Read each mode's clock-path slew limit
set clock_limits {}
dict for {mode sdc} $modes {
  set file [open $sdc]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
    if {![regexp {\s(\d+(?:\.\d+)?)\s} " $line " -> limit]} {
      target olney_pwg_clock_slew_$mode FAIL "cannot read the limit in: [string trim $line]"
      continue
    }
    if {![dict exists $clock_limits $mode] || $limit < [dict get $clock_limits $mode]} {
      dict set clock_limits $mode $limit
    }
  }
}

# Collect the clock network: from each clock source through buffers, inverters,
# gates and muxes, to the clock pins of registers and macros
proc clock_network_pins {} {
  set pins {}
  set frontier {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      lappend pins $source
      lappend frontier [get_nets -of_objects $source]
    }
  }
  set seen {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [get_full_name $net]]} continue
    dict set seen [get_full_name $net] 1
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[get_property $cell is_clock_gate] || ![get_property $cell is_sequential] && ![get_property $cell is_macro] && ![get_property $cell is_memory]} {
        lappend pins $load
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend pins $output
          lappend frontier [get_nets -of_objects $output]
        }
      } elseif {[get_property $load is_clock]} {
        lappend pins $load
      }
    }
  }
  return $pins
}

# Judge slew at every clock-network pin
if {[dict size $clock_limits] == 0} {
  target olney_pwg_clock_slew N/A "no mode's constraints set set_max_transition -clock_path, so no clock-path limit applies"
}
foreach scene_object [get_scenes] {
  set scene [get_name $scene_object]
  set mode [sta::scene_mode_name $scene_object]
  if {![dict exists $clock_limits $mode]} continue
  set_mode $mode
  set limit [dict get $clock_limits $mode]
  set pins [clock_network_pins]
  set worst 0.0
  set worst_pin ""
  set over 0
  set unread ""
  foreach pin $pins {
    with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
    if {![regexp {\^ (-?[\d.]+):(-?[\d.]+) v (-?[\d.]+):(-?[\d.]+)\s*$} $text -> rise_min rise_max fall_min fall_max]} {
      set unread [get_full_name $pin]
      break
    }
    set slew [expr {max($rise_max, $fall_max)}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  set text [format "worst %.1f ps at %s over %d clock-network pins, %d over the limit of %s ps" \
    $worst $worst_pin [llength $pins] $over $limit]
  if {$unread ne ""} {
    target olney_pwg_clock_slew_$scene FAIL "cannot read the slew at $unread"
  } else {
    target olney_pwg_clock_slew_$scene [expr {$over ? "FAIL" : "PASS"}] $text
  }
}

# Give the verdict
dict for {key missed} $listed {
  if {!$missed} {
    target olney_pwg_open_items FAIL "$key is listed in the open items but did not miss"
  }
}
if {$failures} {
  puts "check targets: FAIL, $failures targets missed"
  exit 1
}
puts "check targets: PASS"
