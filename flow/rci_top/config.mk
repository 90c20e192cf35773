export DESIGN_NAME = rci_top
export RCI_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
include $(RCI_ROOT)/flow/common/config.mk

# the top works from the views and the GDS of the routed bank. Synthesis
# treats the bank as a black box and needs none of them.
export RCI_BANK_VIEWS = $(RCI_ROOT)/build/rci_bank/abstract
ifneq ($(RCI_STAGE),synth)
export ADDITIONAL_LEFS += $(RCI_BANK_VIEWS)/rci_bank.lef
export ADDITIONAL_SLOW_LIBS += $(RCI_BANK_VIEWS)/rci_bank_slow.lib
export ADDITIONAL_FAST_LIBS += $(RCI_BANK_VIEWS)/rci_bank_fast.lib
export ADDITIONAL_TYP_LIBS += $(RCI_BANK_VIEWS)/rci_bank_typ.lib
export ADDITIONAL_GDS += $(RCI_ROOT)/build/rci_bank/6_final.gds
endif

# synthesis
export VERILOG_FILES = $(addprefix $(RCI_ROOT)/,$(RCI_TOP_RTL))
export SDC_FILE = $(RCI_ROOT)/constraints/rci_top.func.sdc
export SYNTH_BLACKBOXES = rci_bank
export SYNTH_CANONICALIZE_TCL = $(RCI_FLOW)/rci_top/synth.tcl

# floorplan
export DIE_AREA = 0 0 2650.56 2615.76
export CORE_AREA = 4.8 3.78 2645.76 2611.98
export RCI_BAND = 604.8
export RCI_SOUTH_ARM = 160.32
export RCI_NORTH_ARM = 40.0
export RCI_SOUTH_ARM_DENSITY = 40
export RCI_HALO = 3.84 3.78
export RCI_PLACEMENT = u_bank0:R0:northwest u_bank1:MY:northeast u_bank2:MX:southwest \
	u_bank3:R180:southeast u_cm0:R0:northwest u_cm1:R0:northeast
export RCI_PIN_SIDES = south:host_* south:ahb_* south:clk south:rst_n south:scan_* \
	east:wr_* east:prom_*
export MAX_ROUTING_LAYER = TopMetal2

# placement
export PLACE_DENSITY = 0.70
export RCI_SCAN_CHAINS = 8
export RCI_SCAN_REPEATER_CELL = sg13g2_buf_8
export RCI_SCAN_REPEATER_SPACING = 400

# clock tree
export PRE_CTS_TCL = $(RCI_FLOW)/rci_top/pre_cts.tcl
export RCI_MACRO_CLOCK_PINS = 8
export RCI_MACRO_CLOCK_CELL = sg13g2_buf_8
export RCI_CLOCK_REPEATER_SPACING = 600

# global route
export PRE_GLOBAL_ROUTE_TCL = $(RCI_FLOW)/rci_top/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
