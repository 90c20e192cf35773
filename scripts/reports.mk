REPORT_THREADS ?= 4

# clock tree figures of both levels and of the flat design, from the
# sign-off layouts and extraction
.PHONY: clock-report
clock-report:
	@mkdir -p build/signoff/own
	RCI_THREADS=$(REPORT_THREADS) bash scripts/clock_report.sh 2>&1 | tee build/signoff/own/clock_report.log

# worst slack of the top's port groups, from the sign-off layout and
# extraction with the bank's views
.PHONY: port-slack
port-slack:
	@mkdir -p build/signoff/own
	sta -no_init -exit scripts/port_slack.tcl 2>&1 | tee build/signoff/own/port_slack.log
