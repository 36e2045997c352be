# Olney-PWG floorplan

set stage 1_floorplan
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/read_libs.tcl

# Read the kit's views and the netlist
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design olney_pwg
read_sdc $::env(SDC_FILE)

# Keep the flow's setup margins, which sign-off does not read
if {[info exists ::env(MARGIN_SDC_FILE)] && $::env(MARGIN_SDC_FILE) ne ""} {
  read_sdc $::env(MARGIN_SDC_FILE)
}

# Count cell area as it will stand after the scan swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match DFFHQNx1_* [$master getName]]} {
    set scan_master [[ord::get_db] findMaster [string map {DFFHQNx1 SDFHx1} [$master getName]]]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "flow: %d flops, standard cells %.0f um2 with scan, macros %.0f um2" $flops $cell_area $macro_area]

# Size the core at the outline frozen with the RTL: 52% of that netlist's
# cells and macros, 1.5 times as wide as tall. Later netlists keep it, so
# their starting utilization is reported, not set.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "flow: core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height $utilization]

# Make the rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source $::env(FLOW_DIR)/save_stage.tcl
