# Olney-PWG taps and power grid

set previous_stage 3_pins
set stage 4_grid
source $::env(FLOW_DIR)/open_stage.tcl

# Cut rows 2 um around the macros and tap every row within 25 um
set tap_master TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 2.0 -halo_width_y 2.0
puts "grid: [llength [get_cells -filter "ref_name == $tap_master" *]] taps"

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 along the rows
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Lay a mesh from M5 to M9, running over the macros. A covariance bank feeds
# its current from the M4 bars into the nearest M5 strap, and from there
# through few M5-M6 crossings, so M5 is wide enough for four cuts and M6 runs
# twice as dense as M5. The banks' current then gathers on few M7 straps, so
# M8, which carries no signals, runs twice as dense as M9 to take it up
# through more M7-M8 crossings.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# Join the layers; V6 and V8 arrays need wider cut pitches than pdngen picks
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tie the SRAMs' M4 supply bars to the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

source $::env(FLOW_DIR)/check_supply.tcl

source $::env(FLOW_DIR)/save_stage.tcl
