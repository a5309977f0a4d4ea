SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 4
CONFIG := signoff/knickpoint_tl.toml
PENDING := tb/pending
SIGNOFF_OUT := $(BUILD)/signoff

include tools/tools.mk
include tools/equiv.mk
include tools/poppy.mk
include tools/netsim.mk
include tools/eco.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk
REPORT_SPEF ?= $(BUILD)/pnr/final.spef
include flow/reports.mk
include flow/views.mk
include eco/kit.mk
include eco/eco.mk
include eco/digest.mk

.PHONY: help ci grid-rules eco-grid-rules grid-rules-selftest signoff-bench signoff-mutants signoff-coverage early slack-gate slack-gate-selftest \
        route-gate route-gate-selftest macro-views macro-views-selftest equiv-placed equiv-final signoff signoff-run power-sources power-sources-check \
        macro-drop macro-drop-eco macro-drop-selftest

help:
	@echo "make ci              checks run on every landing"
	@echo "make bench           testbench runs in Verilator (bench-four-state: the four-state simulator)"
	@echo "make model           Murphi models of the replay protocol and the transmit pipeline"
	@echo "make synth           synthesis at full size"
	@echo "make place           floorplan, power grid, scan and placement"
	@echo "make equiv           equivalence of the last netlist with the RTL"
	@echo "make route           clock tree, global and detailed routing to build/pnr/final.def"
	@echo "make gds             the routed layout merged with the cell layouts"
	@echo "make signoff         every result from a clean checkout, then the whole sign-off"

# the macros' Liberty views without power groups, which the sign-off reads: it counts each
# macro at the specification's power.macro_mw alone
MACRO_NAMES := fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64
MACRO_VIEWS := $(foreach macro,$(MACRO_NAMES),$(BUILD)/macros/$(macro).lib)

macro-views: $(MACRO_VIEWS)

$(BUILD)/macros/%.lib: $(KIT_LIB)/%.lib scripts/macro_views.py
	@mkdir -p $(@D)
	python3 scripts/macro_views.py $< $@

macro-views-selftest:
	! python3 scripts/macro_views.py tests/cases/macro_view_unclosed.lib $(BUILD)/macros/unclosed.lib
	! python3 scripts/macro_views.py tests/cases/macro_view_no_power.lib $(BUILD)/macros/no_power.lib

# sign-off's function checks that need only the sources
signoff-bench: $(MACRO_VIEWS)
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

signoff-mutants: $(MACRO_VIEWS)
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

signoff-coverage: $(MACRO_VIEWS)
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# constraints and taps of the placed design in every mode and corner
early: $(PLACED_DEF) $(MACRO_VIEWS)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# negative placed slack passes only while tb/pending lists it
slack-gate: $(PLACED_DEF) slack-gate-selftest
	python3 scripts/slack_gate.py $(PNR_DIR)/reports/placed_timing.rpt placed_setup_slack $(PENDING)

slack-gate-selftest:
	python3 scripts/slack_gate.py tests/cases/slack_met.rpt placed_setup_slack tests/cases/pending_empty
	! python3 scripts/slack_gate.py tests/cases/slack_missed.rpt placed_setup_slack tests/cases/pending_empty
	! python3 scripts/slack_gate.py tests/cases/slack_unparsed.rpt placed_setup_slack tests/cases/pending_empty

# routed timing at both corners, router markers, opens and antennas; a miss passes only while
# tb/pending lists it
ROUTED_TIMING := $(PNR_DIR)/reports/final_timing.rpt
ROUTE_SUMMARY := $(PNR_DIR)/reports/route_summary.rpt

route-gate: $(FINAL_DEF) route-gate-selftest
	python3 scripts/slack_gate.py $(ROUTED_TIMING) routed_setup_slack $(PENDING) max
	python3 scripts/slack_gate.py $(ROUTED_TIMING) routed_hold_slack $(PENDING) min
	python3 scripts/count_gate.py $(ROUTE_SUMMARY) router_violations $(PENDING)
	python3 scripts/count_gate.py $(ROUTE_SUMMARY) wiring_faults $(PENDING)
	python3 scripts/count_gate.py $(ROUTE_SUMMARY) antenna_violations $(PENDING)

route-gate-selftest:
	! python3 scripts/slack_gate.py tests/cases/slack_hold_missed.rpt routed_hold_slack tests/cases/pending_empty min
	python3 scripts/count_gate.py tests/cases/route_clean.rpt router_violations tests/cases/pending_empty
	! python3 scripts/count_gate.py tests/cases/route_markers.rpt router_violations tests/cases/pending_empty
	! python3 scripts/count_gate.py tests/cases/route_unparsed.rpt router_violations tests/cases/pending_empty

# the kit's M8, M9 and V8 rules over the whole merged layout, spacing chosen by the whole lengths
# of the facing edges (scripts/grid_rules.py says which rules it judges). the sign-off's deck runs
# on a sample of the die's windows and does not judge a gap at a tip beside a side
GRID_RULES = $(KLAYOUT_PYTHON) scripts/grid_rules.py --tech $(KIT_LYT) $(1) $(2)
GRID_CASES := $(BUILD)/grid_rules_cases

grid-rules: $(FINAL_GDS)
	@mkdir -p $(PNR_DIR)/reports
	$(call GRID_RULES,$(FINAL_GDS),$(PNR_DIR)/reports/grid_rules.txt)

eco-grid-rules: $(ECO_GDS)
	@mkdir -p $(ECO_DIR)/reports
	$(call GRID_RULES,$(ECO_GDS),$(ECO_DIR)/reports/grid_rules.txt)

# small layouts written by tests/cases/grid_rules_cases.py: the clean one passes, each fault is
# found under its rule, and a layout without M8 or a missing file cannot be judged (exit 2)
grid-rules-selftest:
	@rm -rf $(GRID_CASES)
	$(KLAYOUT_PYTHON) tests/cases/grid_rules_cases.py $(GRID_CASES)
	@failed=0; \
	while read -r name expected rule; do \
	  status=0; \
	  $(call GRID_RULES,$(GRID_CASES)/$$name.gds,$(GRID_CASES)/$$name.txt) > $(GRID_CASES)/$$name.log 2>&1 || status=$$?; \
	  found=-; \
	  if [ "$$rule" != - ]; then found=$$(grep -c "^$$rule " $(GRID_CASES)/$$name.txt) || true; fi; \
	  echo "$$name: status $$status (expected $$expected), markers of $$rule: $$found, $$(tail -n 1 $(GRID_CASES)/$$name.log)"; \
	  if [ $$status -ne $$expected ]; then failed=1; fi; \
	  if [ "$$rule" != - ] && { [ -z "$$found" ] || [ "$$found" = 0 ]; }; then failed=1; fi; \
	done < $(GRID_CASES)/cases.txt; \
	if [ $$failed -ne 0 ]; then echo "grid-rules-selftest: a case gave the wrong result"; exit 1; fi
	@echo "grid-rules-selftest: the clean case passes, every fault is found and unreadable layouts fail"

ci: signoff-bench signoff-mutants signoff-coverage place check-floorplan slack-gate early route route-gate \
    equiv-final equiv-selftest macro-views-selftest kit-update-selftest eco eco-checks eco-route-gate equiv-eco \
    pin-order-selftest standalone-sdc-selftest macro-drop-selftest hold-table-selftest base-digest-check base-digest-selftest \
    gds grid-rules eco-grid-rules grid-rules-selftest
	@echo "ci: every check passed"

# the last netlists of the flow are proved against the RTL
equiv-placed: $(PLACED_DEF)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/placed.v

equiv-final: $(FINAL_DEF)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/final.v

# feed points of the drop analysis under the bump pads of the final layout
POWER_SOURCES := signoff/knickpoint_tl.power.toml

power-sources: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) 50 16 4 $(POWER_SOURCES)

# the static drop at each macro's supply pins, estimated from the sign-off's drop analysis
# (scripts/macro_drop.py says how); it stands in for the analysis's figure at the macros, whose
# resistor network leaves out the M9 strap at each macro's edge. it reads a whole sign-off's ir folder
MACRO_DROP_MARGIN := 3.2
MACRO_DROP = python3 scripts/macro_drop.py $(1) $(2) signoff/knickpoint_tl.limits.toml $(MACRO_DROP_MARGIN) \
  $(KIT_TECH_LEF) $(KIT_MACRO_LEFS)

macro-drop:
	$(call MACRO_DROP,$(FINAL_DEF),$(SIGNOFF_OUT)/knickpoint_tl/ir)

macro-drop-eco:
	$(call MACRO_DROP,$(ECO_DEF),$(SIGNOFF_OUT)/knickpoint_tl_eco/ir)

macro-drop-selftest:
	python3 scripts/macro_drop.py tests/cases/macro_drop/good/design.def tests/cases/macro_drop/good/ir \
	  tests/cases/macro_drop/good/limits.toml 3.2 tests/cases/macro_drop/good/case.lef
	@for case in hot_edge no_strap unparsed; do d=tests/cases/macro_drop/$$case; \
	  if python3 scripts/macro_drop.py $$d/design.def $$d/ir $$d/limits.toml 3.2 $$d/case.lef; then \
	    echo "macro-drop-selftest: $$case passed but must fail"; exit 1; fi; done

# every result from a clean build, then the project's checks, then the whole sign-offs of the
# frozen design and of the ECO side by side. a build step that fails stops the build, since later
# steps need its files; every check runs whatever the others gave, and the target fails at the
# end unless each passed and both sign-offs say SIGNOFF PASS
SIGNOFF_BUILD_STEPS := synth place route gds layout-picture layout-picture-small macro-views kit-update \
                       eco views base-digest
SIGNOFF_CHECKS := check-floorplan slack-gate early route-gate equiv-final scan-shift scan-shift-selftest \
                  four-state four-state-selftest layout-reports layout-reports-selftest macro-views-selftest \
                  power-sources-check bench-gates hold-table hold-table-selftest \
                  kit-update-selftest eco-checks eco-checks-selftest eco-route-gate eco-layout-reports \
                  equiv-eco pin-order-check pin-order-selftest standalone-sdc-selftest eco-hold-table \
                  base-digest-check base-digest-selftest grid-rules eco-grid-rules grid-rules-selftest
ECO_CONFIG := signoff/knickpoint_tl_eco.toml
# cores for each of the two sign-offs, which run at once: at three each they fit the machine's
# memory together
SIGNOFF_JOBS ?= 3
# a nonempty value renews runs/signoff.csv with the figures of both sign-offs
SIGNOFF_RECORD ?=

signoff:
	rm -rf $(BUILD)/syn $(BUILD)/pnr $(BUILD)/equiv $(BUILD)/netsim $(BUILD)/macros $(BUILD)/kit \
	  $(BUILD)/eco $(BUILD)/views
	$(MAKE) --no-print-directory signoff-run

signoff-run:
	@failed=""; \
	run_steps() { for step in "$$@"; do echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: the build stopped at make $$step"; return 1; }; done; }; \
	run_checks() { for check in "$$@"; do echo "== make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; }; \
	start_signoff() { echo "== signoff run $$1"; \
	  signoff run $$1 -j $(SIGNOFF_JOBS) $(if $(SIGNOFF_RECORD),--record) --out $(SIGNOFF_OUT)/$$2 \
	    > $(BUILD)/signoff_$$2.log 2>&1 || true; }; \
	judge_signoff() { tail -1 $(BUILD)/signoff_$$1.log; \
	  tail -1 $(BUILD)/signoff_$$1.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff:$$1"; }; \
	run_steps $(SIGNOFF_BUILD_STEPS) || exit 1; \
	run_checks $(SIGNOFF_CHECKS); \
	start_signoff $(CONFIG) knickpoint_tl & frozen_run=$$!; \
	start_signoff $(ECO_CONFIG) knickpoint_tl_eco & eco_run=$$!; \
	wait $$frozen_run $$eco_run; \
	judge_signoff knickpoint_tl; \
	judge_signoff knickpoint_tl_eco; \
	run_checks macro-drop macro-drop-eco macro-drop-selftest; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed and both sign-offs say SIGNOFF PASS"

# the ECO's routed timing at both corners, router markers, opens and antennas
eco-route-gate: $(ECO_DEF)
	python3 scripts/slack_gate.py $(ECO_DIR)/reports/final_timing.rpt eco_setup_slack $(PENDING) max
	python3 scripts/slack_gate.py $(ECO_DIR)/reports/final_timing.rpt eco_hold_slack $(PENDING) min
	python3 scripts/count_gate.py $(ECO_DIR)/reports/route_summary.rpt router_violations $(PENDING)
	python3 scripts/count_gate.py $(ECO_DIR)/reports/route_summary.rpt wiring_faults $(PENDING)
	python3 scripts/count_gate.py $(ECO_DIR)/reports/route_summary.rpt antenna_violations $(PENDING)

# the project's layout reports on the ECO database, with its own parasitics
eco-layout-reports: $(ECO_DEF)
	$(MAKE) --no-print-directory layout-reports REPORT_DEF=$(ECO_DEF) REPORT_SPEF=$(ECO_DIR)/final.spef \
	  REPORT_DIR=$(ECO_DIR)/reports

# the ECO's netlist against the RTL
equiv-eco: $(ECO_DEF)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/final.v

# the drop analysis's feed points must be those of the final layout's bumps
power-sources-check: $(FINAL_DEF)
	python3 scripts/power_sources.py $(FINAL_DEF) 50 16 4 $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml $(POWER_SOURCES) \
	  || { echo "power-sources-check: $(POWER_SOURCES) differs from the final layout's bumps: run make power-sources"; exit 1; }
