SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export RCI_ROOT := $(CURDIR)

# every tool run is pinned to this thread count, so that placement repeats.
THREADS := 8

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(RCI_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(RCI_ROOT)/build/$(1)/orfs NUM_CORES=$(THREADS)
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
PLACE_INPUTS = flow/common/check_sdc.tcl flow/common/session.tcl \
	flow/common/detail_place.tcl flow/common/report_place.tcl flow/$(1)/place.tcl \
	constraints/$(1).shift.sdc

# a stage reruns when the digest of its inputs changes. The digest file is
# rewritten only then, so a fresh checkout with new file dates reruns nothing.
define digest
	@mkdir -p $(@D)
	@{ openroad -version; yosys -V; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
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

build/$(1)/check.sum: build/$(1)/place.done FORCE
	$$(call digest,build/$(1)/place.sum scripts/check_floorplan.tcl)

build/$(1)/check.done: build/$(1)/check.sum
	$(call RUN,$(1),scripts/check_floorplan.tcl,check_floorplan) \
		RCI_ODB=$(RCI_ROOT)/build/$(1)/3_place.odb
	touch $$@
endef

.PHONY: help
help:
	@echo "bank-synth bank-floorplan bank-place bank-check bank-abstract"
	@echo "top-synth top-floorplan top-place top-check"
	@echo "ci-flow ci model images"

# rci_bank
build/rci_bank/synth.sum: FORCE
	$(call digest,$(RCI_BANK_RTL) $(call SYNTH_INPUTS,rci_bank))

build/rci_bank/floorplan.sum: build/rci_bank/synth.done FORCE
	$(call digest,build/rci_bank/synth.sum $(call FLOORPLAN_INPUTS,rci_bank))

$(eval $(call level,rci_bank))

# views of the placed bank for the top, one corner per session
build/rci_bank/abstract.sum: build/rci_bank/place.done FORCE
	$(call digest,build/rci_bank/place.sum flow/common/abstract.tcl)

build/rci_bank/abstract.done: build/rci_bank/abstract.sum
	for corner in slow typ fast; do \
		$(call RUN,rci_bank,flow/common/abstract.tcl,abstract_$$corner) CORNERS=$$corner \
			RCI_ODB=$(RCI_ROOT)/build/rci_bank/3_place.odb \
			RCI_VIEWS=$(RCI_ROOT)/build/rci_bank/abstract; \
	done
	touch $@

.PHONY: bank-synth bank-floorplan bank-place bank-check bank-abstract
bank-synth: build/rci_bank/synth.done
bank-floorplan: build/rci_bank/floorplan.done
bank-place: build/rci_bank/place.done
bank-check: build/rci_bank/check.done
bank-abstract: build/rci_bank/abstract.done

# rci_top
build/rci_top/synth.sum: FORCE
	$(call digest,$(RCI_TOP_RTL) $(call SYNTH_INPUTS,rci_top) flow/rci_top/synth.tcl)

build/rci_top/floorplan.sum: build/rci_top/synth.done build/rci_bank/abstract.done FORCE
	$(call digest,build/rci_top/synth.sum build/rci_bank/abstract.sum \
		$(call FLOORPLAN_INPUTS,rci_top))

$(eval $(call level,rci_top))

.PHONY: top-synth top-floorplan top-place top-check
top-synth: build/rci_top/synth.done
top-floorplan: build/rci_top/floorplan.done
top-place: build/rci_top/place.done
top-check: build/rci_top/check.done

# pictures of the placed levels
.PHONY: images
images: build/rci_bank/place.done build/rci_top/place.done
	export QT_QPA_PLATFORM=offscreen; for level in rci_bank rci_top; do \
		$(call RUN,$$level,flow/common/image.tcl,image) \
			RCI_ODB=$(RCI_ROOT)/build/$$level/3_place.odb \
			RCI_IMAGE=$(RCI_ROOT)/runs/$$level.placed.png; \
	done

# continuous integration
.PHONY: ci-flow ci model
ci-flow: bank-check

ci:
	bash scripts/ci.sh

model:
	bash model/run.sh

.PHONY: FORCE
FORCE:
