source $::env(RCI_FLOW)/common/pdn.tcl

# Metal1 rails, upright TopMetal1 stripes between the banks, and level
# TopMetal2 straps across the whole die, which are the supply pins. The
# straps are 4 um wide, below the 5 um above which TopMetal2 needs 5 um of
# space along parallel runs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the banks bring their supplies up on TopMetal1 stripes, which the straps
# cross and join.
define_pdn_grid -name bank -macro -cells rci_bank -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

sram_grid sram RM_IHPSG13_2P_512x32_c2_bm_bist TopMetal1
