# SS timing views

# Read standard cells, first flavour first
foreach vt $::env(ASAP7_USE_VT) {
  set tag [string map {VT ""} $vt]
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
  }
}

# Read the SRAM views, typical only
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
