# Liberty of one corner, as the flow and sign-off read it: the standard
# cells from the flow's platform (the flow's SLOW_LIB_FILES and
# FAST_LIB_FILES, and sign-off's views of the cells), and the SRAMs from
# the kit. The kit's own copy of the standard cells is a later revision
# whose pin capacitances differ; timed with it, one path inside the bank
# read 0.155 ns worse than at sign-off. The SRAMs come at -55 C only for
# the fast corner, and those views stand in for -40 C.
proc read_kit_liberty {corner} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  foreach lib [list $platform/sg13g2_stdcell_$cells.lib] {
    if {![file readable $lib]} {
      error "liberty: cannot read $lib"
    }
    read_liberty $lib
  }
  foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$srams.lib
  }
}
