# Olney-PWG synthesis with gatesyn

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(SYNTH_OUT)
set lanes $::env(LANES)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read standard cells at SS, first flavour first: it sets ps and fF
puts "synth: reading libraries for flavours $::env(SYNTH_VT)"
foreach vt $::env(SYNTH_VT) {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]
  }
}

# Read the SRAM views last (typical only, ns and pF)
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# Read wires and cell sizes for the estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Bar flops without a scan twin so that plain flops map to DFFHQNx1
# The platform bars the fractional cells to ease congestion; scan flops and
# clock gates come only from the flow and the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep registers by name for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set cycles_per_us $::env(CYCLES_PER_US)
puts "synth: reading [llength $::env(SYNTH_RTL)] RTL files, LANES=$lanes, $cycles_per_us cycles per microsecond"
read_rtl -top olney_pwg -parameter LANES=$lanes -define OLNEY_CYCLES_PER_US=$cycles_per_us {*}$::env(SYNTH_RTL)
link_design olney_pwg

# Constrain for the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
if {[info exists ::env(SYNTH_MARGIN_SDC)] && $::env(SYNTH_MARGIN_SDC) ne ""} {
  read_sdc $::env(SYNTH_MARGIN_SDC)
}

# Count port budgets from the registers' clock edge, as the constraints do
# once the tree is built, where a grade asks for it. Without a latency,
# gatesyn takes the tree's whole depth off every output budget, which put
# imu_ready 400 ps out of reach at 947 ps and relaxed every path (FLOW-042).
if {[info exists ::env(SYNTH_PORT_LATENCY)] && $::env(SYNTH_PORT_LATENCY) ne ""} {
  set_clock_latency $::env(SYNTH_PORT_LATENCY) [all_clocks]
}

# Synthesize at high effort, which also builds at medium and keeps the
# better by period x area. At medium effort the RTL with the gravity mend gave
# 78,247 cells and a starting utilization of 52.6% in the frozen outline; at
# high effort 76,844 cells and 52.4%, with the estimate's worst path 9 ps
# shorter (run 32).
puts "synth: synthesizing"
synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist $out/olney_pwg.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_register_record $out/registers.tsv
puts "synth: wrote $out/olney_pwg.v"
