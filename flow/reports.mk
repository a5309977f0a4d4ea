BUILD ?= build
REPORT_DEF ?= $(BUILD)/pnr/final.def
REPORT_CTS_DEF ?= $(REPORT_DEF)
REPORT_SPEF ?=
REPORT_DIR ?= $(BUILD)/pnr/reports
REPORT_UNBUILT_DEF ?= $(BUILD)/pnr/placed.def
REPORT_BANNED ?= $(BUILD)/kit/banned_cells.txt
LAYOUT_REPORTS := utilization slvt_share passthru clock_skew spares
# the spares report has a faulty case for each fault, whose first line names the miss it must give
SPARES_CASES = $(sort $(wildcard tests/cases/spares_faults_*.tcl))

.PHONY: layout-reports layout-reports-selftest

# every report runs, and the target fails after them if one missed or could not run
layout-reports:
	@mkdir -p $(REPORT_DIR)
	@failed=0; \
	for key in $(LAYOUT_REPORTS); do \
	  def=$(REPORT_DEF); \
	  if [ $$key = clock_skew ]; then def=$(REPORT_CTS_DEF); fi; \
	  status=0; \
	  REPORT_DEF=$$def REPORT_SPEF=$(REPORT_SPEF) REPORT_BANNED=$(REPORT_BANNED) REPORT_EDITS= REPORT_FILE=$(REPORT_DIR)/$$key.rpt \
	    $(OPENROAD) $(OPENROAD_FLAGS) scripts/layout_$$key.tcl > $(REPORT_DIR)/$$key.log 2>&1 || status=$$?; \
	  tail -1 $(REPORT_DIR)/$$key.log; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	exit $$failed

# each report must miss (status 1) on its faulty cases, not stop unread (status 2), the spares
# report with the miss that each case names, and the skew report must refuse a layout without a
# clock tree
layout-reports-selftest:
	@mkdir -p $(REPORT_DIR)/selftest
	@failed=0; \
	for key in $(filter-out spares,$(LAYOUT_REPORTS)); do \
	  def=$(REPORT_DEF); \
	  if [ $$key = clock_skew ]; then def=$(REPORT_CTS_DEF); fi; \
	  status=0; \
	  REPORT_DEF=$$def REPORT_SPEF=$(REPORT_SPEF) REPORT_EDITS=tests/cases/$${key}_faults.tcl REPORT_FILE= \
	    $(OPENROAD) $(OPENROAD_FLAGS) scripts/layout_$$key.tcl > $(REPORT_DIR)/selftest/$$key.log 2>&1 || status=$$?; \
	  echo "$$key, faulty case: status $$status, $$(tail -1 $(REPORT_DIR)/selftest/$$key.log)"; \
	  if [ $$status -ne 1 ]; then failed=1; fi; \
	done; \
	if [ -z "$(SPARES_CASES)" ]; then echo "spares: no faulty case in tests/cases"; failed=1; fi; \
	for case in $(SPARES_CASES); do \
	  name=$$(basename $$case .tcl); \
	  expect=$$(sed -n '1s/^# expect: //p' $$case); \
	  status=0; \
	  REPORT_DEF=$(REPORT_DEF) REPORT_SPEF= REPORT_BANNED=$(REPORT_BANNED) REPORT_EDITS=$$case REPORT_FILE= \
	    $(OPENROAD) $(OPENROAD_FLAGS) scripts/layout_spares.tcl > $(REPORT_DIR)/selftest/$$name.log 2>&1 || status=$$?; \
	  found="not given"; \
	  if [ -n "$$expect" ] && grep '^miss: ' $(REPORT_DIR)/selftest/$$name.log | grep -qF -- "$$expect"; then found=given; fi; \
	  echo "spares, $$name: status $$status, expected miss $$found: $$expect"; \
	  if [ $$status -ne 1 ] || [ "$$found" != given ]; then failed=1; fi; \
	done; \
	status=0; \
	REPORT_DEF=$(REPORT_UNBUILT_DEF) REPORT_SPEF= REPORT_EDITS= REPORT_FILE= \
	  $(OPENROAD) $(OPENROAD_FLAGS) scripts/layout_clock_skew.tcl > $(REPORT_DIR)/selftest/clock_skew_unbuilt.log 2>&1 || status=$$?; \
	echo "clock_skew, no clock tree: status $$status, $$(tail -1 $(REPORT_DIR)/selftest/clock_skew_unbuilt.log)"; \
	if [ $$status -ne 2 ] || ! tail -1 $(REPORT_DIR)/selftest/clock_skew_unbuilt.log | grep -q 'is not built'; then failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "layout-reports-selftest: a faulty case was not caught"; exit 1; fi
	@echo "layout-reports-selftest: every faulty case misses"

# hold-repair cells of a final layout by the endpoint class that they serve, at FF and at SS,
# with the stage that put each in (scripts/hold_cells.tcl, scripts/hold_table.py); HOLD_POWER may
# name a power check's power/instances.tsv, for the cells' power at its corner. The ECO's table
# times the ECO layout with the kit update's Liberty files.
HOLD_POWER ?=
HOLD_ECO_POWER ?=
# release 1.3's target: at most half of route-18's 692.4 um2 of hold cells (runs/hold_repair.rst)
HOLD_MAX_AREA := 346.2

# $(1) folder of the databases, $(2) stages in flow order, $(3) kit update or empty, $(4) power table
define hold_table
	@mkdir -p $(1)/reports/hold
	@for corner in fast slow; do \
	  HOLD_CORNER=$$corner HOLD_DB=$(1)/final.odb HOLD_SPEF=$(1)/final.spef HOLD_KIT=$(3) \
	    HOLD_OUT=$(1)/reports/hold/cells_$$corner.tsv $(PNR) $(PNR_FLAGS) scripts/hold_cells.tcl \
	    > $(1)/reports/hold/cells_$$corner.log 2>&1 || { tail -3 $(1)/reports/hold/cells_$$corner.log; exit 1; }; \
	done
	@for stage in $(2); do \
	  HOLD_NAMES=1 HOLD_DB=$(1)/$$stage.odb HOLD_OUT=$(1)/reports/hold/names_$$stage.txt \
	    $(PNR) $(PNR_FLAGS) scripts/hold_cells.tcl > $(1)/reports/hold/names_$$stage.log 2>&1 \
	    || { tail -3 $(1)/reports/hold/names_$$stage.log; exit 1; }; \
	done
	python3 scripts/hold_table.py $(1)/reports/hold/cells_fast.tsv $(foreach stage,$(2),--stage $(stage)=$(1)/reports/hold/names_$(stage).txt) \
	  $(if $(4),--power $(4)) --max-area $(HOLD_MAX_AREA) > $(1)/reports/hold/table_fast.txt; \
	  status=$$?; cat $(1)/reports/hold/table_fast.txt; exit $$status
	python3 scripts/hold_table.py $(1)/reports/hold/cells_slow.tsv > $(1)/reports/hold/table_slow.txt; \
	  status=$$?; cat $(1)/reports/hold/table_slow.txt; exit $$status
endef

.PHONY: hold-table hold-table-selftest

hold-table: $(FINAL_DEF)
	$(call hold_table,$(PNR_DIR),cts grouted grouted_hold routed,,$(HOLD_POWER))

# the table must refuse a chain without a hold slack, a cell missing from the power table, a file
# that is not the cell table, and an area over the limit
hold-table-selftest:
	@for case in no_slack header; do \
	  if python3 scripts/hold_table.py tests/cases/hold_cells_$$case.tsv > /dev/null 2>&1; then \
	    echo "hold-table-selftest: hold_cells_$$case.tsv passed but must fail"; exit 1; fi; \
	done
	@if python3 scripts/hold_table.py tests/cases/hold_cells_good.tsv --power tests/cases/hold_power_short.tsv > /dev/null 2>&1; then \
	  echo "hold-table-selftest: hold_power_short.tsv passed but must fail"; exit 1; fi
	@if python3 scripts/hold_table.py tests/cases/hold_cells_good.tsv --max-area 0.1 > /dev/null 2>&1; then \
	  echo "hold-table-selftest: 0.2 um2 of hold cells passed a limit of 0.1 um2"; exit 1; fi
	python3 scripts/hold_table.py tests/cases/hold_cells_good.tsv --power tests/cases/hold_power_good.tsv --max-area 0.3
	@echo "hold-table-selftest: the good case passes and every faulty case fails"
