SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export RCI_ROOT := $(CURDIR)

# every tool run of a level is pinned to its thread count, so that
# placement repeats. The two counts fit the machine when both levels run.
THREADS_rci_bank := 8
THREADS_rci_top := 6

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(RCI_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(RCI_ROOT)/build/$(1)/orfs NUM_CORES=$(THREADS_$(1))
RUN = $(call ORFS,$(1)) run RUN_SCRIPT=$(RCI_ROOT)/$(2) RUN_LOG_NAME_STEM=$(3)
RESULTS = build/$(1)/orfs/results/ihp-sg13g2/$(1)/base

# sources
export RCI_BANK_RTL := $(sort $(wildcard rtl/rci_bank*.v)) \
	rtl/rci_sram_1p.v rtl/rci_sram_2p.v rtl/rci_clock_gate.v
export RCI_TOP_RTL := $(sort $(wildcard rtl/*.v))

SYNTH_INPUTS = flow/common/config.mk flow/$(1)/config.mk constraints/$(1).func.sdc
FLOORPLAN_INPUTS = flow/common/tracks.tcl flow/common/fastroute.tcl \
	flow/common/tapcell.tcl flow/common/scan.tcl flow/common/macros.tcl \
	flow/common/pdn.tcl flow/common/check_pdn.tcl flow/$(1)/floorplan.tcl \
	flow/$(1)/pins.tcl flow/$(1)/pdn.tcl flow/$(1)/scan.tcl
PLACE_INPUTS = flow/common/parasitics.tcl flow/common/layer_rc.tcl flow/common/check_sdc.tcl flow/common/session.tcl flow/common/repair.tcl \
	flow/common/detail_place.tcl flow/common/report_place.tcl flow/$(1)/place.tcl \
	constraints/$(1).shift.sdc $(wildcard flow/$(1)/rows.tcl flow/$(1)/pre_place.tcl \
	flow/$(1)/detail_place.tcl)
CTS_INPUTS = flow/common/clock.tcl flow/common/report_timing.tcl flow/$(1)/pre_cts.tcl \
	flow/$(1)/cts.tcl
ROUTE_INPUTS = flow/common/port_buffers.tcl $(wildcard flow/$(1)/global_route.tcl \
	flow/$(1)/post_global_route.tcl flow/$(1)/pre_detail_route.tcl)
FINAL_INPUTS = flow/common/final.tcl flow/common/eco.tcl $(wildcard flow/$(1)/eco_global_route.tcl)

# global routing must end without overflow, which the router checks, and
# with slack above these floors before detailed routing starts. Setup at
# global routing reads a few tenths worse than after extraction.
GRT_FLOORS = RCI_SETUP_FLOOR=-0.4 RCI_HOLD_FLOOR=0.0

# a stage reruns when the digest of its inputs changes. The digest file is
# rewritten only then, so a fresh checkout with new file dates reruns nothing.
define digest
	@mkdir -p $(@D)
	@{ openroad -version; yosys -V; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# final report, GDS and copies of the level's final database and views
# from ORFS's 6_1_fill.odb
define WRITE_FINAL
	$(call ORFS,$(1)) PRE_FINAL_REPORT_TCL=$(RCI_ROOT)/flow/common/final.tcl do-6_report
	$(call ORFS,$(1)) do-gds
	for file in 6_final.odb 6_final.gds 6_final.v 6_final.sdc 6_final.spef; do \
		cp $(call RESULTS,$(1))/$$$$file build/$(1)/$$$$file; \
	done
	$(call RUN,$(1),flow/common/report_timing.tcl,6_report_timing) RCI_PARASITICS=extracted \
		RCI_ODB=$(RCI_ROOT)/build/$(1)/6_final.odb RCI_SPEF=$(RCI_ROOT)/build/$(1)/6_final.spef \
		RCI_REPORT=$(RCI_ROOT)/build/$(1)/6_final.rpt
endef

# stages of one level
define level
build/$(1)/synth.done: build/$(1)/synth.sum
	$(call ORFS,$(1)) RCI_STAGE=synth do-yosys-canonicalize
	$(call ORFS,$(1)) RCI_STAGE=synth do-yosys
	cp $(call RESULTS,$(1))/1_2_yosys.v build/$(1)/1_synth.v
	touch $$@

build/$(1)/floorplan.done: build/$(1)/floorplan.sum
	$(call ORFS,$(1)) do-1_synth
	$(call ORFS,$(1)) do-floorplan
	cp $(call RESULTS,$(1))/2_floorplan.odb build/$(1)/2_floorplan.odb
	touch $$@

build/$(1)/place.sum: build/$(1)/floorplan.done FORCE
	$$(call digest,build/$(1)/floorplan.sum $(PLACE_INPUTS))

build/$(1)/place.done: build/$(1)/place.sum
	$(call ORFS,$(1)) do-place
	cp $(call RESULTS,$(1))/3_place.odb build/$(1)/3_place.odb
	cp $(call RESULTS,$(1))/3_place.sdc build/$(1)/3_place.sdc
	for mode in func shift; do \
		$(call RUN,$(1),flow/common/check_sdc.tcl,3_check_$$$$mode) \
			RCI_ODB=$(RCI_ROOT)/build/$(1)/3_place.odb RCI_MODE=$$$$mode; \
	done
	$(call RUN,$(1),flow/common/report_place.tcl,3_report) \
		RCI_ODB=$(RCI_ROOT)/build/$(1)/3_place.odb RCI_REPORT=$(RCI_ROOT)/build/$(1)/3_place.rpt
	touch $$@

build/$(1)/cts.sum: build/$(1)/place.done FORCE
	$$(call digest,build/$(1)/place.sum $(CTS_INPUTS))

build/$(1)/cts.done: build/$(1)/cts.sum
	$(call ORFS,$(1)) do-cts
	cp $(call RESULTS,$(1))/4_cts.odb build/$(1)/4_cts.odb
	cp $(call RESULTS,$(1))/4_cts.sdc build/$(1)/4_cts.sdc
	$(call RUN,$(1),flow/common/report_timing.tcl,4_report) RCI_PARASITICS=placement \
		RCI_ODB=$(RCI_ROOT)/build/$(1)/4_cts.odb RCI_REPORT=$(RCI_ROOT)/build/$(1)/4_cts.rpt
	touch $$@

build/$(1)/route.sum: build/$(1)/cts.done FORCE
	$$(call digest,build/$(1)/cts.sum $(ROUTE_INPUTS))

build/$(1)/route.done: build/$(1)/route.sum
	$(call ORFS,$(1)) do-5_1_grt
	$(call RUN,$(1),flow/common/report_timing.tcl,5_1_report) RCI_PARASITICS=global_routing \
		RCI_ODB=$(RCI_ROOT)/$(call RESULTS,$(1))/5_1_grt.odb \
		RCI_REPORT=$(RCI_ROOT)/build/$(1)/5_1_grt.rpt $(GRT_FLOORS)
	$(call ORFS,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call RESULTS,$(1))/5_route.odb build/$(1)/5_route.odb
	cp $(call RESULTS,$(1))/5_route.sdc build/$(1)/5_route.sdc
	touch $$@

build/$(1)/final.sum: build/$(1)/route.done FORCE
	$$(call digest,build/$(1)/route.sum $(FINAL_INPUTS))

# The routed level is extracted by sign-off and repaired once more from
# that extraction (flow/common/eco.tcl), which routes only the nets that
# the repair touched. The final report and the GDS are then written from
# the repaired database.
build/$(1)/final.done: build/$(1)/final.sum
	$(call ORFS,$(1)) PRE_FINAL_REPORT_TCL=$(RCI_ROOT)/flow/common/final.tcl do-finish
	cp $(call RESULTS,$(1))/6_final.odb build/$(1)/6_routed.odb
	signoff run signoff/$(1).toml --only parasitics -D final=6_routed \
		--out build/$(1)/eco_extraction -j $(THREADS_$(1)) > build/$(1)/eco_extraction.log
	$(call RUN,$(1),flow/common/eco.tcl,7_eco) RCI_ODB=$(RCI_ROOT)/build/$(1)/6_routed.odb \
		RCI_SPEF=$(RCI_ROOT)/build/$(1)/eco_extraction/parasitics/CORNER.spef \
		RCI_ECO_ODB=$(RCI_ROOT)/$(call RESULTS,$(1))/6_1_fill.odb
	$(call WRITE_FINAL,$(1))
	touch $$@

# abstract and timing views of the routed level, one corner a session,
# each timed with sign-off's extraction at its corner
build/$(1)/views.sum: build/$(1)/final.done FORCE
	$$(call digest,build/$(1)/final.sum flow/common/abstract.tcl)

build/$(1)/views.done: build/$(1)/views.sum
	signoff run signoff/$(1).toml --only parasitics -D final=6_final \
		--out build/$(1)/views_extraction -j $(THREADS_$(1)) > build/$(1)/views_extraction.log
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
		$(call RUN,$(1),flow/common/abstract.tcl,abstract_$$$${corner%%:*}) CORNERS=$$$${corner%%:*} \
			RCI_ODB=$(RCI_ROOT)/build/$(1)/6_final.odb \
			RCI_SPEF=$(RCI_ROOT)/build/$(1)/views_extraction/parasitics/$$$${corner#*:}.spef \
			RCI_VIEWS=$(RCI_ROOT)/build/$(1)/abstract; \
	done
	touch $$@

build/$(1)/check.sum: build/$(1)/place.done FORCE
	$$(call digest,build/$(1)/place.sum scripts/check_floorplan.tcl)

build/$(1)/check.done: build/$(1)/check.sum
	$(call RUN,$(1),scripts/check_floorplan.tcl,check_floorplan) \
		RCI_ODB=$(RCI_ROOT)/build/$(1)/3_place.odb
	touch $$@
endef

.PHONY: help
help:
	@echo "bank-synth bank-floorplan bank-place bank-check bank-cts bank-route bank-final bank-views bank-placed-views bank-sram-lead"
	@echo "top-synth top-floorplan top-place top-check top-cts top-route top-final top-views"
	@echo "handoff: hand-off views and files of both levels in build/handoff, LEF and Liberty in views/"
	@echo "signoff check-faults check-flat-timing check-four-state check-scan-shift check-tm2"
	@echo "check-clock-slew check-ir check-floorplan-targets check-latency check-budgets"
	@echo "check-antenna-strict clock-report port-slack"
	@echo "ci-flow ci model images"

# rci_bank
build/rci_bank/synth.sum: FORCE
	$(call digest,$(RCI_BANK_RTL) $(call SYNTH_INPUTS,rci_bank))

build/rci_bank/floorplan.sum: build/rci_bank/synth.done FORCE
	$(call digest,build/rci_bank/synth.sum $(call FLOORPLAN_INPUTS,rci_bank))

$(eval $(call level,rci_bank))

.PHONY: bank-synth bank-floorplan bank-place bank-check bank-cts bank-route bank-final \
	bank-views
bank-synth: build/rci_bank/synth.done
bank-floorplan: build/rci_bank/floorplan.done
bank-place: build/rci_bank/place.done
bank-cts: build/rci_bank/cts.done
bank-route: build/rci_bank/route.done
bank-final: build/rci_bank/final.done
bank-check: build/rci_bank/check.done
bank-views: build/rci_bank/views.done

# views of the placed bank, which continuous integration writes before any
# routing exists
build/rci_bank/placed_views.sum: build/rci_bank/place.done FORCE
	$(call digest,build/rci_bank/place.sum flow/common/abstract.tcl)

build/rci_bank/placed_views.done: build/rci_bank/placed_views.sum
	for corner in slow typ fast; do \
		$(call RUN,rci_bank,flow/common/abstract.tcl,placed_abstract_$$corner) CORNERS=$$corner \
			RCI_ODB=$(RCI_ROOT)/build/rci_bank/3_place.odb \
			RCI_VIEWS=$(RCI_ROOT)/build/rci_bank/placed_abstract; \
	done
	touch $@

.PHONY: bank-placed-views
bank-placed-views: build/rci_bank/placed_views.done

# how far the SRAM clock pins run ahead of the flip-flops, routed
.PHONY: bank-sram-lead
bank-sram-lead: build/rci_bank/final.done
	$(call RUN,rci_bank,flow/rci_bank/report_sram_lead.tcl,6_sram_lead) | grep '^sram clock' \
		| tee build/rci_bank/6_sram_lead.rpt

# rci_top
build/rci_top/synth.sum: FORCE
	$(call digest,$(RCI_TOP_RTL) $(call SYNTH_INPUTS,rci_top) flow/rci_top/synth.tcl)

build/rci_top/floorplan.sum: build/rci_top/synth.done build/rci_bank/views.done FORCE
	$(call digest,build/rci_top/synth.sum build/rci_bank/views.sum \
		$(call FLOORPLAN_INPUTS,rci_top))

$(eval $(call level,rci_top))

.PHONY: top-synth top-floorplan top-place top-check top-cts top-route top-final \
	top-views
top-synth: build/rci_top/synth.done
top-floorplan: build/rci_top/floorplan.done
top-place: build/rci_top/place.done
top-check: build/rci_top/check.done
top-cts: build/rci_top/cts.done
top-route: build/rci_top/route.done
top-final: build/rci_top/final.done
top-views: build/rci_top/views.done

# pictures of the routed levels, and of the placed ones
.PHONY: images placed-images
IMAGE = export QT_QPA_PLATFORM=offscreen; $(call RUN,$(1),flow/common/image.tcl,image) \
	RCI_ODB=$(RCI_ROOT)/build/$(1)/$(2).odb RCI_IMAGE=$(RCI_ROOT)/runs/$(1)$(3).png

images: build/rci_bank/final.done build/rci_top/final.done
	$(call IMAGE,rci_bank,6_final,)
	$(call IMAGE,rci_top,6_final,)

placed-images: build/rci_bank/place.done build/rci_top/place.done
	$(call IMAGE,rci_bank,3_place,.placed)
	$(call IMAGE,rci_top,3_place,.placed)

# sign-off of both levels and the project's own checks, reports and hand-off
include scripts/signoff.mk
include scripts/handoff.mk
include scripts/reports.mk

# continuous integration
.PHONY: ci-flow ci model
ci-flow: bank-check

ci:
	bash scripts/ci.sh

model:
	bash model/run.sh

.PHONY: FORCE
FORCE:
