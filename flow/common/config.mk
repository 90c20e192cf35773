export PLATFORM = ihp-sg13g2
export RCI_FLOW = $(RCI_ROOT)/flow

# kit views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS += $(foreach m,$(RCI_SRAMS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(RCI_SRAMS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(RCI_SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(RCI_SRAMS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(RCI_SRAMS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS += $(foreach m,$(RCI_SRAMS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)

# both corners are repaired. The kit ships the SRAMs' fast views at -55 C
# only, and those stand in for -40 C.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# wire RC fitted to sign-off's extraction, in place of the platform's
export LAYER_PARASITICS_FILE = $(RCI_FLOW)/common/parasitics.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# floorplan
export LOAD_ADDITIONAL_FILES = 0
export MAKE_TRACKS = $(RCI_FLOW)/common/tracks.tcl
export FASTROUTE_TCL = $(RCI_FLOW)/common/fastroute.tcl
export TAPCELL_TCL = $(RCI_FLOW)/common/tapcell.tcl
export FOOTPRINT_TCL = $(RCI_FLOW)/$(DESIGN_NAME)/pins.tcl
export POST_FLOORPLAN_TCL = $(RCI_FLOW)/$(DESIGN_NAME)/scan.tcl
export MACRO_PLACEMENT_TCL = $(RCI_FLOW)/$(DESIGN_NAME)/floorplan.tcl
export PDN_TCL = $(RCI_FLOW)/$(DESIGN_NAME)/pdn.tcl
export POST_PDN_TCL = $(RCI_FLOW)/common/check_pdn.tcl
export MIN_ROUTING_LAYER = Metal2

# placement
export POST_GLOBAL_PLACE_TCL = $(RCI_FLOW)/$(DESIGN_NAME)/place.tcl
export POST_DETAIL_PLACE_TCL = $(RCI_FLOW)/common/detail_place.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# The tree builder picks the largest buffer alone unless given a list.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RCI_FLOW)/$(DESIGN_NAME)/cts.tcl
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05

# routing and fill, later stages
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# views
# Every input of a level's timing view may take this slew from the parent,
# and the view's setup arcs are timed at it.
export RCI_VIEW_INPUT_SLEW = 0.25
