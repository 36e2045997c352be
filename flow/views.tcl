# Olney-PWG hand-off views

set views $::env(VIEW_DIR)/olney_pwg
set_thread_count $::env(NUM_CORES)

if {$::env(VIEW_STEP) eq "extract"} {
  read_db $::env(VIEW_DB)

  # Extract the routed wires; ASAP7 has one set of extraction rules, so this
  # one file serves every corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef ${views}.spef
  puts "views: wrote ${views}.spef"

  # Write the netlist without the cells that have no logic
  set physical_cells {}
  foreach vt $::env(ASAP7_USE_VT) {
    set tag [string map {VT ""} $vt]
    lappend physical_cells TAPCELL_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  write_verilog -remove_cells $physical_cells ${views}.v
  puts "views: wrote ${views}.v"

  # Write the abstract with the occupied layers blocked
  write_abstract_lef -bloat_occupied_layers ${views}.lef
  puts "views: wrote ${views}.lef"
  exit
}

# Load one corner alone: with two loaded, the fast model takes the slow
# corner's clock-to-output, which hides hold misses at the top. The SRAMs
# have typical views only, so every corner reads those.
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt $::env(ASAP7_USE_VT) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_DB)
read_spef ${views}.spef

# Read the functional constraints without their driving cells, which the
# model would otherwise count into every arc
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Read the wires again: a load that the constraints set after the first
# reading is timed wrongly until then
read_spef ${views}.spef

# Write the timing model of the block at this corner
write_timing_model -library_name olney_pwg_$corner ${views}_$corner.lib
puts "views: wrote ${views}_$corner.lib"
