# Setup report

# Report setup at SS with derates and uncertainty
set timing_report $::env(REPORTS_DIR)/$stage.timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# Count the 200 worst endpoints by the unit that holds them
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin ./] 0]
  dict incr units $unit
}
set text "worst endpoints by unit:"
dict for {unit count} $units {
  append text "\n  $unit $count"
}
puts $text
set out [open $timing_report a]
puts $out $text
close $out
puts [format "timing: %s WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
