# Open the previous stage

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/read_libs.tcl
read_db $::env(RESULTS_DIR)/$previous_stage.odb
if {![info exists skip_constraints]} {
  read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9, where the grid has straps, the extraction rules' resistance:
# the platform leaves them at none
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Bar the fractional-drive cells as synthesis does, and flops without scan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
puts "flow: opened $previous_stage with [llength [[ord::get_db_block] getInsts]] instances"
