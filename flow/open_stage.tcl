# Open the previous stage

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/read_libs.tcl
read_db $::env(RESULTS_DIR)/$previous_stage.odb
if {![info exists skip_constraints]} {
  read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
puts "flow: opened $previous_stage with [llength [[ord::get_db_block] getInsts]] instances"
