# Olney-PWG routed layout picture

# Read the kit's views and the final DEF
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Drop the supply mesh and its M9 pins in this session only, so that the
# signal and clock wiring shows over the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Draw at the width asked for, 1600 pixels by default
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)]} {
  error "picture: no image written"
}
puts "picture: wrote $::env(PICTURE_FILE)"
