BUILD ?= build
REPORT_DEF ?= $(BUILD)/pnr/final.def
REPORT_CTS_DEF ?= $(REPORT_DEF)
REPORT_SPEF ?=
REPORT_DIR ?= $(BUILD)/pnr/reports
REPORT_UNBUILT_DEF ?= $(BUILD)/pnr/placed.def
LAYOUT_REPORTS := utilization slvt_share passthru clock_skew

.PHONY: layout-reports layout-reports-selftest

# every report runs, and the target fails after them if one missed or could not run
layout-reports:
	@mkdir -p $(REPORT_DIR)
	@failed=0; \
	for key in $(LAYOUT_REPORTS); do \
	  def=$(REPORT_DEF); \
	  if [ $$key = clock_skew ]; then def=$(REPORT_CTS_DEF); fi; \
	  status=0; \
	  REPORT_DEF=$$def REPORT_SPEF=$(REPORT_SPEF) REPORT_EDITS= REPORT_FILE=$(REPORT_DIR)/$$key.rpt \
	    $(OPENROAD) $(OPENROAD_FLAGS) scripts/layout_$$key.tcl > $(REPORT_DIR)/$$key.log 2>&1 || status=$$?; \
	  tail -1 $(REPORT_DIR)/$$key.log; \
	  if [ $$status -ne 0 ]; then failed=1; fi; \
	done; \
	exit $$failed

# each report must miss (status 1) on its faulty case, not stop unread (status 2), and the skew
# report must refuse a layout without a clock tree
layout-reports-selftest:
	@mkdir -p $(REPORT_DIR)/selftest
	@failed=0; \
	for key in $(LAYOUT_REPORTS); do \
	  def=$(REPORT_DEF); \
	  if [ $$key = clock_skew ]; then def=$(REPORT_CTS_DEF); fi; \
	  status=0; \
	  REPORT_DEF=$$def REPORT_SPEF=$(REPORT_SPEF) REPORT_EDITS=tests/cases/$${key}_faults.tcl REPORT_FILE= \
	    $(OPENROAD) $(OPENROAD_FLAGS) scripts/layout_$$key.tcl > $(REPORT_DIR)/selftest/$$key.log 2>&1 || status=$$?; \
	  echo "$$key, faulty case: status $$status, $$(tail -1 $(REPORT_DIR)/selftest/$$key.log)"; \
	  if [ $$status -ne 1 ]; then failed=1; fi; \
	done; \
	status=0; \
	REPORT_DEF=$(REPORT_UNBUILT_DEF) REPORT_SPEF= REPORT_EDITS= REPORT_FILE= \
	  $(OPENROAD) $(OPENROAD_FLAGS) scripts/layout_clock_skew.tcl > $(REPORT_DIR)/selftest/clock_skew_unbuilt.log 2>&1 || status=$$?; \
	echo "clock_skew, no clock tree: status $$status, $$(tail -1 $(REPORT_DIR)/selftest/clock_skew_unbuilt.log)"; \
	if [ $$status -ne 2 ] || ! tail -1 $(REPORT_DIR)/selftest/clock_skew_unbuilt.log | grep -q 'is not built'; then failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "layout-reports-selftest: a faulty case was not caught"; exit 1; fi
	@echo "layout-reports-selftest: every faulty case misses"
