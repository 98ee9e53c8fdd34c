# LIBRARIES
# The caller sets kit_corner to slow, typ or fast, and kit_pads to 1 where the pad ring is part of the level.
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set pad_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set sram_cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
if {![info exists kit_pads]} {
  set kit_pads 0
}

# Sign-off reads the technology and cell LEFs of the kit's flow platform, whose
# via rules differ from the library copies, so the layout uses the same files.
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
foreach sram $sram_cells {
  read_lef $kit_root/sg13g2_sram/lef/$sram.lef
}
if {$kit_pads} {
  read_lef $kit_root/sg13g2_io/lef/sg13g2_io.lef
}

# Cell Liberty of the flow platform, the copy that sign-off reads
set kit_liberty_files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $stdcell_corners $kit_corner].lib]
foreach sram $sram_cells {
  lappend kit_liberty_files $kit_root/sg13g2_sram/lib/${sram}_[dict get $sram_corners $kit_corner].lib
}
if {$kit_pads} {
  lappend kit_liberty_files $kit_root/sg13g2_io/lib/sg13g2_io_[dict get $pad_corners $kit_corner].lib
}
foreach liberty_file $kit_liberty_files {
  read_liberty $liberty_file
}
