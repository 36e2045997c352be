# SLVT-heavy copy of a final database

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Read the SLVT views where the layout has none
set slvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $slvt_lef
}

# Count the standard cells that have a signal pin, as the target check does
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend cells $inst
      break
    }
  }
}
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}

# Swap LVT and RVT cells for their SLVT twins until 40% of the cells are SLVT
set wanted [expr {int(ceil(0.40 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
    incr swapped
  }
}
if {$slvt < $wanted} {
  error "check faults: only $slvt of [llength $cells] cells could be made SLVT"
}
write_db $::env(FAULT_FILE)
puts [format "check faults: %s has %d cells swapped, %d of %d cells SLVT (%.1f%%)" \
  [file tail $::env(FAULT_FILE)] $swapped $slvt [llength $cells] [expr {100.0 * $slvt / [llength $cells]}]]
