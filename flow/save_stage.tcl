# Save this stage

write_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def

# Write the netlist without the taps, which have no logic and no timing view
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $::env(RESULTS_DIR)/$stage.v
puts "flow: wrote $stage"
