source $::env(RCI_FLOW)/common/scan.tcl

scan_replace

# the reset synchronizer stays out of the chains, so that no chain ends on
# its first stage. Its scan inputs are tied low.
set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_tielo] scan_tie_reset_sync]
set low [output_net $tie L_LO]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_reset_sync.* [$inst getName]] || [$inst findITerm SCE] eq "NULL"} continue
  [$inst findITerm SCE] connect $low
  [$inst findITerm SCD] connect $low
}

connect_scan_enable scan_en
