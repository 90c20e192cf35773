# the kit's Liberty of one corner. The SRAMs come at -55 C only for the
# fast corner, and those views stand in for -40 C.
proc read_kit_liberty {corner} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
  }
}
