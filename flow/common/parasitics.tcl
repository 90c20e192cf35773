# Wire RC of the flow's estimates, in place of the platform's setRC.tcl.
#
# The platform's values are correlated on small designs. On the routed bank
# they gave Metal5 0.086 fF/um where sign-off's extraction reads 0.196, and
# Metal2 to Metal5 up to 2.5 ohm/um where it reads 0.44, and vias 2 ohm a cut
# where it reads 20. Global routing then planned long Metal5 nets at half
# their load, and the repairs before routing sized their drivers too small
# (e7_tag[0]: 142 fF at global routing, 306 fF at sign-off; run
# bank-route-05). The values come from flow/common/layer_rc.tcl, which
# scripts/fit_layer_rc.py fits to sign-off's extraction of each routed
# level, scaled per corner as sign-off scales its extraction.
source $::env(RCI_FLOW)/common/layer_rc.tcl

proc rci_apply_layer_rc {level corner_args scale} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    lassign $::rci_layer_rc($level,$layer) res cap
    set_layer_rc -layer $layer -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
  }
  # Metal1 carries pin shapes and few wires: it takes Metal2's figures
  lassign $::rci_layer_rc($level,Metal2) res cap
  set_layer_rc -layer Metal1 -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $::rci_via_r($level) {*}$corner_args
  }
  # the top vias are not fitted (the bank has none); these are the cut
  # resistances that sign-off's extraction sets
  set_layer_rc -via TopVia1 -resistance 4.0e-3 {*}$corner_args
  set_layer_rc -via TopVia2 -resistance 2.2e-3 {*}$corner_args
  foreach kind {signal clock} {
    lassign $::rci_wire_rc($level,$kind) res cap
    set_wire_rc -$kind -resistance $res -capacitance [expr {$cap * $scale}] {*}$corner_args
  }
}

if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  foreach corner $::env(CORNERS) {
    rci_apply_layer_rc $::env(DESIGN_NAME) [list -corner $corner] \
      $::rci_rc_scale($::env(DESIGN_NAME),$corner)
  }
} else {
  # one corner, the slow one (LIB_FILES)
  rci_apply_layer_rc $::env(DESIGN_NAME) {} $::rci_rc_scale($::env(DESIGN_NAME),slow)
}
