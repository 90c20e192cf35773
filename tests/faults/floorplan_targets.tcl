# deliberate bad inputs for scripts/floorplan_targets.tcl, written as
# $RCI_FAULT_OUT/LEVEL.odb for RCI_FAULT_LEVEL rci_top or rci_bank. The top has
# an aspect ratio of 1.25 and a plain channel of 60 um between the north
# banks, and the bank is nearly empty.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set here [file join [file dirname [info script]] floorplan_targets]
set level $::env(RCI_FAULT_LEVEL)

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $here/rci_bank.lef
read_verilog $here/$level.v
link_design $level

if {$level eq "rci_top"} {
  initialize_floorplan -die_area {0 0 2160 2700} -core_area {9.6 7.56 2150.4 2692.44} -site CoreSite
  place_inst -name u_bank0 -location {20 1600} -orientation R0 -status FIRM
  place_inst -name u_bank1 -location {1080 1600} -orientation MY -status FIRM
  place_inst -name u_bank2 -location {20 100} -orientation MX -status FIRM
  place_inst -name u_bank3 -location {1140 100} -orientation R180 -status FIRM
  place_inst -name u_hub -location {1060.8 903.42} -orientation R0 -status PLACED
  place_inst -name u_west -location {500.16 1349.46} -orientation R0 -status PLACED
  place_inst -name u_east -location {1600.32 1349.46} -orientation R0 -status PLACED
} else {
  initialize_floorplan -die_area {0 0 1000 1000} -core_area {9.6 7.56 990.4 992.44} -site CoreSite
  place_inst -name u_tag0 -location {100 100} -orientation R0 -status FIRM
  place_inst -name u_request -location {100.32 400.14} -orientation R0 -status PLACED
}

write_db $::env(RCI_FAULT_OUT)/$level.odb
