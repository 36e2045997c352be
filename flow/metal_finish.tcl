# Olney-PWG metal ECO final database

set previous_stage 3_final
set stage metal
set clock_tree_built 1
source $::env(FLOW_DIR)/backend_settings.tcl
set final_dir $::env(METAL_FINAL_DIR)
file mkdir $final_dir $::env(REPORTS_DIR)
file delete -force $::env(REPORTS_DIR)/metal.patch_paths.rpt

# Add the shift mode, with a scene at each corner
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func

# Check the wires and antennas of the whole layout
drt::check_drc -output_file $::env(REPORTS_DIR)/metal.check_drc.rpt
set check_report [open $::env(REPORTS_DIR)/metal.check_drc.rpt]
set violations [regexp -all {violation type} [read $check_report]]
close $check_report
puts "metal: $violations violations in the routed layout"
if {$violations} {
  error "metal: the routed layout has $violations violations"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal.antenna.rpt]
if {$antennas} {
  error "metal: $antennas antenna violations"
}
source $::env(FLOW_DIR)/check_port_buffers.tcl

# Write the database and netlist before extraction, which drops the router's
# patches; the DEF, which make waits for, takes its name only at the end
write_db $final_dir/olney_pwg.odb
write_def $final_dir/olney_pwg.def.new
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $final_dir/olney_pwg.v

# Time the layout on its own extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/olney_pwg.spef
read_spef $final_dir/olney_pwg.spef
foreach mode {func shift} {
  set_mode $mode
  foreach scene [get_scenes -modes $mode *] {
    set name [get_name $scene]
    set setup [lindex [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    puts [format "metal: %s setup WNS %.1f ps, hold WNS %.1f ps" $name [get_property $setup slack] [get_property $hold slack]]
  }
}
set_mode func

# Count the pins over the timing ECO's 150 ps slew limit, the scan ports free
# so that their trees are measured too. The patch's long wires behind weak
# drivers broke it at 35 pins in run 23's sign-off, before the patch
# script kept each wire within its driver's reach.
unset_case_analysis [get_ports {scan_en scan_mode}]
file delete -force $::env(REPORTS_DIR)/metal.slew.rpt
set slew_misses 0
foreach scene [get_scenes *] {
  with_output_to_variable slew_text {report_check_types -max_slew -violators -scenes $scene}
  set count [regexp -all -line {\(VIOLATED\)} $slew_text]
  puts [format "metal: %s %d pins over the slew limit" [get_name $scene] $count]
  set slew_report [open $::env(REPORTS_DIR)/metal.slew.rpt a]
  puts $slew_report "scene [get_name $scene]\n$slew_text"
  close $slew_report
  incr slew_misses $count
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Report the paths through the patch's nets and into the patched pins
set patch_nets [get_nets -quiet metal_eco_*]
puts "metal: [llength $patch_nets] patch nets"
foreach mode {func shift} {
  set_mode $mode
  foreach scene [get_scenes -modes $mode *] {
    report_checks -scenes $scene -through $patch_nets -path_delay min_max -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/metal.patch_paths.rpt
  }
}
set_mode func

# The stage fails on any pin over the limit (fault F25), after the reports
if {$slew_misses} {
  error "metal: $slew_misses pins over the slew limit over all scenes, listed in metal.slew.rpt"
}
file rename -force $final_dir/olney_pwg.def.new $final_dir/olney_pwg.def
puts "metal: done"
