# Setup slack of every endpoint

# Open the database with the functional constraints at both corners
set modes [split $::env(ENDPOINT_MODES) " ="]
set ::env(RESULTS_DIR) [file dirname $::env(ENDPOINT_DB)]
set ::env(SDC_FILE) [dict get $modes func]
set previous_stage [file rootname [file tail $::env(ENDPOINT_DB)]]
set clock_tree_built 1
source $::env(FLOW_DIR)/backend_settings.tcl

# Add the shift mode
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}
read_sdc [dict get $modes shift]
set_propagated_clock [all_clocks]
set_mode func

# Read the extracted parasitics for every scene
read_spef $::env(ENDPOINT_SPEF)

# Write mode, corner, endpoint and slack in ps, one line each
set out [open $::env(ENDPOINT_FILE) w]
puts $out "mode\tcorner\tendpoint\tslack_ps"
foreach mode {func shift} {
  foreach scene [get_scenes -modes $mode *] {
    set scene [get_name $scene]
    set corner [string map {shift_ ""} $scene]
    set count 0
    foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
      puts $out [format "%s\t%s\t%s\t%.2f" $mode $corner [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      incr count
    }
    puts "endpoints: $mode $corner $count endpoints"
    if {!$count} {
      error "endpoints: no setup endpoint in $mode at $corner"
    }
  }
}
close $out
