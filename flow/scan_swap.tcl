# Olney-PWG scan flop swap

set previous_stage 4_grid
set stage 5_scan_swap
set skip_constraints 1
source $::env(FLOW_DIR)/open_stage.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

# Replace each plain flop by its scan twin under the same name, since the
# database swaps only masters with the same pins. SE goes to scan_en, and SI
# reads the flop's own QN until the chains are stitched, so placement sees no
# new net.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFFHQNx1_ASAP7_75t_* $master_name]} continue
  set scan_master [[ord::get_db] findMaster [string map {DFFHQNx1 SDFHx1} $master_name]]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
global_connect

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    error "scan swap: [$inst getName] is a $name without scan"
  }
}
puts "scan swap: $swapped flops now SDFHx1"

source $::env(FLOW_DIR)/save_stage.tcl
