# Olney-PWG fill and final database

set previous_stage 12_route
set stage 13_finish
set clock_tree_built 1
source $::env(FLOW_DIR)/backend_settings.tcl

# Fill every gap in the rows with fillers of each flavour in use; the taps
# stay where the grid put them
set fill_cells {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set fillers [llength [get_cells -quiet -filter "ref_name =~ FILLER*" *]]
set taps [llength [get_cells -quiet -filter "ref_name =~ TAPCELL*" *]]
puts "finish: $fillers filler cells, $taps taps"
if {!$taps} {
  error "finish: the taps are gone"
}

source $::env(FLOW_DIR)/check_port_buffers.tcl

# Write the final database and DEF before extraction, which drops the router's patches
source $::env(FLOW_DIR)/save_stage.tcl

# Time the routed layout on extracted wires at both corners; ASAP7 has one set
# of extraction rules, so one file serves both
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/$stage.spef
read_spef $::env(RESULTS_DIR)/$stage.spef
report_stage_timing $stage
report_clock_spread $stage
report_design_area

# Count the hold buffers, which the repairs name hold*, against the cell area
set hold_area 0.0
set cell_area 0.0
set hold_buffers 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_buffers
  }
}
puts [format "finish: %d hold buffers, %.0f um2, %.1f%% of %.0f um2 of standard cells" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Count the pins that the ECO's 150 ps limit would catch, beside the base's
# 200 ps, with the scan ports free so that the scan enable tree is measured too
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach limit {200 150} {
  set_max_transition $limit [current_design]
  with_output_to_variable slew_text {report_check_types -max_slew -violators}
  set count [regexp -all -line {\(VIOLATED\)} $slew_text]
  puts "finish: $count pins over a $limit ps slew limit"
}
