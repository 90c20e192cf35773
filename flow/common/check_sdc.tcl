source $::env(RCI_FLOW)/common/session.tcl

open_level $::env(RCI_ODB)

set sdc $::env(RCI_ROOT)/constraints/$::env(DESIGN_NAME).$::env(RCI_MODE).sdc
strictly read_sdc $sdc
strictly check_setup -verbose
puts "constraints: $sdc reads without a warning, and every endpoint is constrained"
