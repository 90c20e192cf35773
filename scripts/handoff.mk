HANDOFF := build/handoff
HANDOFF_LEVELS := rci_bank rci_top

# sign-off's extraction corners under the names of the Liberty views
SPEF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# LEF and Liberty of each level, with a first line that names their source.
# Sign-off compares the committed copies in views/ with these.
define write_views
	mkdir -p $(HANDOFF)
	for level in $(HANDOFF_LEVELS); do \
		views=build/$$level/abstract; \
		for file in $$views/$$level.lef $$views/$${level}_{slow,typ,fast}.lib; do \
			test -s $$file || { echo "handoff: no $$file"; exit 1; }; \
		done; \
		{ echo "# written by make handoff from the routed level $$level"; \
			cat $$views/$$level.lef; } > $(HANDOFF)/$$level.lef; \
		for corner in slow typ fast; do \
			{ echo "/* written by make handoff from the routed level $$level, $$corner corner */"; \
				cat $$views/$${level}_$$corner.lib; } > $(HANDOFF)/$${level}_$$corner.lib; \
		done; \
	done
endef

# the headed views alone, which sign-off's rebuilt check reads
.PHONY: handoff handoff-views
handoff-views: build/rci_bank/views.done build/rci_top/views.done
	$(write_views)

# The SPEF is sign-off's extraction, so it must be newer than the level's
# final database, or it belongs to an earlier layout.
handoff: build/rci_bank/views.done build/rci_top/views.done
	@missing=0; \
	for level in $(HANDOFF_LEVELS); do \
		for file in build/$$level/6_final.gds build/$$level/6_final.v \
				build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_{slow,typ,fast}.lib \
				constraints/$$level.func.sdc constraints/$$level.shift.sdc; do \
			test -s $$file || { echo "handoff: no $$file"; missing=1; }; \
		done; \
		for corner in $(SPEF_CORNERS); do \
			spef=build/signoff/$$level/parasitics/$${corner#*:}.spef; \
			if [ ! -s $$spef ]; then \
				echo "handoff: no $$spef, run sign-off on $$level first"; missing=1; \
			elif [ ! $$spef -nt build/$$level/6_final.odb ]; then \
				echo "handoff: $$spef is older than build/$$level/6_final.odb"; missing=1; \
			elif ! grep -q -m 1 "^\*DESIGN \"$$level\"" $$spef; then \
				echo "handoff: $$spef is not an extraction of $$level"; missing=1; \
			fi; \
		done; \
	done; \
	test -s doc/budgets.rst || { echo "handoff: no doc/budgets.rst"; missing=1; }; \
	exit $$missing
	rm -rf $(HANDOFF)
	$(write_views)
	for level in $(HANDOFF_LEVELS); do \
		cp build/$$level/6_final.gds $(HANDOFF)/$$level.gds; \
		cp build/$$level/6_final.v $(HANDOFF)/$$level.v; \
		for corner in $(SPEF_CORNERS); do \
			cp build/signoff/$$level/parasitics/$${corner#*:}.spef $(HANDOFF)/$${level}_$${corner%%:*}.spef; \
		done; \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/; \
	done
	cp doc/budgets.rst $(HANDOFF)/
	mkdir -p views
	cp $(HANDOFF)/*.lef $(HANDOFF)/*.lib views/
	python3 scripts/manifest.py $(HANDOFF)

# stricter antenna deck on one routed GDS, the top unless named
ANTENNA_GDS ?= build/rci_top/6_final.gds
ANTENNA_TOP ?= rci_top

.PHONY: check-antenna-strict
check-antenna-strict:
	mkdir -p build/antenna_strict/$(ANTENNA_TOP)
	RCI_THREADS=$(CHECK_THREADS) bash scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_TOP) \
		build/antenna_strict/$(ANTENNA_TOP) 2>&1 | tee build/antenna_strict/$(ANTENNA_TOP)/summary.log
