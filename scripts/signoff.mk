OWN := build/signoff/own
# The bank's run comes first: the top's LVS and levels checks read the
# bank's finished report. Side by side (run signoff-02) the top found the
# bank's folder emptied by its own run ('nothing shows that this macro is
# clean'). Each of the top's DRC decks holds up to 23 GB; with 8 jobs the
# kernel killed four of them for memory, so the runs take 5 jobs.
SIGNOFF_JOBS ?= 5
CHECK_THREADS ?= 4
PYTHON_EXE ?= python3

# own checks as key:target. The key is the name of the check's row in
# signoff/pending.
OWN_CHECKS := flat_timing:flat-timing four_state:four-state scan_shift:scan-shift \
	tm2_spacing:tm2 clock_slew:clock-slew ir_total:ir \
	floorplan_targets:floorplan-targets latency:latency budgets:budgets

# Every step runs even after a failure, and the summary decides. The own
# checks read the sign-off reports, so they come after both runs.
.PHONY: signoff
signoff: build/rci_bank/views.done build/rci_top/final.done handoff-views
	mkdir -p $(OWN)
	rm -f $(OWN)/*.log $(OWN)/*.status
	for level in rci_bank rci_top; do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record 2>&1 \
			| tee $(OWN)/$$level.log || true; \
	done
	for entry in $(OWN_CHECKS); do \
		status=0; \
		$(MAKE) --no-print-directory check-$${entry#*:} || status=$$?; \
		echo $$status > $(OWN)/$${entry%%:*}.status; \
	done
	$(PYTHON_EXE) scripts/signoff_summary.py $(OWN) $(OWN_CHECKS)

.PHONY: check-flat-timing check-four-state check-scan-shift check-tm2 check-clock-slew \
	check-ir check-floorplan-targets check-latency check-budgets check-faults

check-flat-timing:
	@mkdir -p $(OWN)
	RCI_THREADS=$(CHECK_THREADS) bash scripts/flat_timing.sh 2>&1 | tee $(OWN)/flat_timing.log

check-four-state:
	@mkdir -p $(OWN)
	bash scripts/four_state.sh 2>&1 | tee $(OWN)/four_state.log

check-scan-shift:
	@mkdir -p $(OWN)
	RCI_THREADS=$(CHECK_THREADS) bash scripts/scan_shift.sh 2>&1 | tee $(OWN)/scan_shift.log

check-tm2:
	@mkdir -p $(OWN)
	$(PYTHON_EXE) scripts/tm2_spacing.py build/rci_bank/6_final.gds build/rci_top/6_final.gds 2>&1 \
		| tee $(OWN)/tm2_spacing.log

check-clock-slew:
	@mkdir -p $(OWN)
	sta -no_init -exit scripts/clock_slew.tcl 2>&1 | tee $(OWN)/clock_slew.log

check-ir:
	@mkdir -p $(OWN)
	python3 scripts/ir_total.py build/signoff/rci_bank/report.json build/signoff/rci_top/report.json 2>&1 \
		| tee $(OWN)/ir_total.log

check-floorplan-targets:
	@mkdir -p $(OWN)
	bash scripts/floorplan_targets.sh build/rci_bank/6_final.odb build/rci_top/6_final.odb 2>&1 \
		| tee $(OWN)/floorplan_targets.log

check-latency:
	@mkdir -p $(OWN)
	bash scripts/latency.sh build/signoff/rci_top 2>&1 | tee $(OWN)/latency.log

check-budgets:
	@mkdir -p $(OWN)
	RCI_THREADS=$(CHECK_THREADS) bash scripts/check_budgets.sh 2>&1 | tee $(OWN)/budgets.log

# each own check on its bad input in tests/faults, quick enough for CI
check-faults:
	@mkdir -p $(OWN)
	bash scripts/check_faults.sh 2>&1 | tee $(OWN)/check_faults.log
