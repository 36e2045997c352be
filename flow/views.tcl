# Olney-PWG hand-off views

# Load one corner alone: with both loaded, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the top
set corners [list $::env(VIEW_CORNER)]
set previous_stage 13_finish
set clock_tree_built 1
source $::env(FLOW_DIR)/backend_settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(HANDOFF_DIR)/olney_pwg

# Extract the routed wires; ASAP7 has one set of extraction rules, so the two
# corners' files hold the same wires and differ only in the cells' timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef ${views}_$corner.spef
read_spef -corner $corner ${views}_$corner.spef
puts "views: wrote ${views}_$corner.spef"

# Timing model of the block at this corner
write_timing_model -scene $corner -library_name olney_pwg_$corner ${views}_$corner.lib
puts "views: wrote ${views}_$corner.lib"

# Netlist without the cells that have no logic, and the abstract
if {$corner eq "slow"} {
  set fill_vts [lmap vt $::env(ASAP7_USE_VT) {string map {VT ""} $vt}]
  set physical_cells {}
  foreach vt $fill_vts {
    lappend physical_cells TAPCELL_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells $physical_cells ${views}.v
  puts "views: wrote ${views}.v"
  write_abstract_lef -bloat_occupied_layers ${views}.lef
  puts "views: wrote ${views}.lef"
}
