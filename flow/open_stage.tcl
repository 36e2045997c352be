# Open the previous stage

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/read_libs.tcl
read_db $::env(RESULTS_DIR)/$previous_stage.odb
if {![info exists skip_constraints]} {
  read_sdc $::env(SDC_FILE)

  # Keep the flow's setup margins, which sign-off does not read
  if {[info exists ::env(MARGIN_SDC_FILE)] && $::env(MARGIN_SDC_FILE) ne ""} {
    read_sdc $::env(MARGIN_SDC_FILE)
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9, where the grid has straps, the extraction rules' resistance:
# the platform leaves them at none
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate wires from the platform's extraction rules, which the finish and
# sign-off extract with, so that placement, repair and the clock trees are
# judged on the wire values of the routed layout (the layer values alone put
# the clock tree's register pins 24.5 ps apart at SS, and 34.9 ps once
# extracted, in run 10)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Bar the fractional-drive cells as synthesis does, and flops without scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
puts "flow: opened $previous_stage with [llength [[ord::get_db_block] getInsts]] instances"
