source $::env(RCI_FLOW)/common/pdn.tcl

# Metal1 rails and upright TopMetal1 stripes, which are the bank's supply
# pins. Metal1 to Metal5 stay free for signals between the stripes.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

sram_grid sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} TopMetal1
