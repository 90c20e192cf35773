export DESIGN_NAME = rci_bank
export RCI_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
include $(RCI_ROOT)/flow/common/config.mk

# synthesis
export VERILOG_FILES = $(addprefix $(RCI_ROOT)/,$(RCI_BANK_RTL))
export SDC_FILE = $(RCI_ROOT)/constraints/rci_bank.func.sdc

# floorplan
export DIE_AREA = 0 0 1240.32 1001.70
export CORE_AREA = 4.8 3.78 1235.52 997.92
export RCI_ROWS = u_tag0 u_tag1 u_heat u_bitmap
export RCI_STRIP = 41.58
export RCI_CHANNEL = 37.8
export RCI_HALO = 3.84 3.78
export RCI_PLACEMENT = u_tag0:R0:any u_tag1:R0:any u_heat:R0:any u_bitmap:R0:any
export RCI_PIN_SIDES = south:*
export RCI_CLOCK_CORNER = southeast
export RCI_MIN_UTIL = 56
export MAX_ROUTING_LAYER = Metal5

# placement
export PRE_GLOBAL_PLACE_TCL = $(RCI_FLOW)/rci_bank/pre_place.tcl
export PLACE_DENSITY = 0.70
export RCI_SCAN_CHAINS = 2
export RCI_DETAIL_PLACE_TCL = $(RCI_FLOW)/rci_bank/detail_place.tcl
export RCI_ROW_BUFFER_CELL = sg13g2_buf_4

# clock tree
export PRE_CTS_TCL = $(RCI_FLOW)/rci_bank/pre_cts.tcl
export RCI_SRAM_CLOCK_PINS = 5
export RCI_SRAM_LEAD = 0.8
export RCI_SRAM_TRUNK_CELL = sg13g2_buf_16
export RCI_SRAM_LEAF_CELL = sg13g2_buf_8

# global route
export PRE_GLOBAL_ROUTE_TCL = $(RCI_FLOW)/rci_bank/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RCI_FLOW)/rci_bank/post_global_route.tcl

# detailed route
export PRE_DETAIL_ROUTE_TCL = $(RCI_FLOW)/rci_bank/pre_detail_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
