# Olney-PWG metal ECO: spliced layout into a database

set_thread_count $::env(NUM_CORES)
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_LAYOUT_DIR)/3_final.def
write_db $::env(METAL_LAYOUT_DIR)/3_final.odb
puts "metal read: wrote 3_final.odb with [llength [[ord::get_db_block] getInsts]] instances"
