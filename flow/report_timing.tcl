# Setup report

# Report setup at SS with derates and uncertainty
set timing_report $::env(REPORTS_DIR)/$stage.timing.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay max -sort_by_slack -group_path_count 100 -format end -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# Count the failing endpoints by the unit that holds them, with its worst slack
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -slack_max 0 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [lindex [split $pin ./] 0]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
set text "failing endpoints by unit (count, worst slack in ps):"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count worst
  append text [format "\n  %-20s %6d %8.1f" $unit $count $worst]
}
puts $text
set out [open $timing_report a]
puts $out $text
close $out
puts [format "timing: %s WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
