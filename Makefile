SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 4
CONFIG := signoff/knickpoint_tl.toml
PENDING := signoff/pending
SIGNOFF_OUT := $(BUILD)/signoff

include tools/tools.mk
include tools/equiv.mk
include tools/poppy.mk
include tools/netsim.mk
include tb/tb.mk
include model/model.mk
include flow/flow.mk
REPORT_SPEF ?= $(BUILD)/pnr/final.spef
include flow/reports.mk

.PHONY: help ci signoff-bench signoff-mutants signoff-coverage early slack-gate slack-gate-selftest \
        route-gate route-gate-selftest equiv-placed equiv-final signoff signoff-run power-sources

help:
	@echo "make ci              checks run on every landing"
	@echo "make bench           testbench runs in Verilator (poppy-bench: the four-state simulator)"
	@echo "make model           Murphi models of the replay protocol and the transmit pipeline"
	@echo "make synth           synthesis at full size"
	@echo "make place           floorplan, power grid, scan and placement"
	@echo "make equiv           equivalence of the last netlist with the RTL"
	@echo "make route           clock tree, global and detailed routing to build/pnr/final.def"
	@echo "make gds             the routed layout merged with the cell layouts"
	@echo "make signoff         every result from a clean checkout, then the whole sign-off"

# sign-off's function checks that need only the sources
signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

signoff-mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

signoff-coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# constraints and taps of the placed design in every mode and corner
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# negative placed slack passes only while signoff/pending lists it
slack-gate: $(PLACED_DEF) slack-gate-selftest
	python3 scripts/slack_gate.py $(PNR_DIR)/reports/placed_timing.rpt placed_setup_slack $(PENDING)

slack-gate-selftest:
	python3 scripts/slack_gate.py tests/cases/slack_met.rpt placed_setup_slack tests/cases/pending_empty
	! python3 scripts/slack_gate.py tests/cases/slack_missed.rpt placed_setup_slack tests/cases/pending_empty
	! python3 scripts/slack_gate.py tests/cases/slack_unparsed.rpt placed_setup_slack tests/cases/pending_empty

# routed timing at both corners, router markers, opens and antennas; a miss passes only while
# signoff/pending lists it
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

ci: signoff-bench signoff-mutants signoff-coverage place check-floorplan slack-gate early route route-gate \
    equiv-final equiv-selftest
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

# every result from a clean build, the project's own checks, then the whole sign-off; the first
# failure stops it
signoff:
	rm -rf $(BUILD)/syn $(BUILD)/pnr $(BUILD)/equiv $(BUILD)/netsim
	$(MAKE) --no-print-directory signoff-run

signoff-run:
	@set -e; for step in synth place check-floorplan slack-gate early route route-gate gds layout-picture \
	    equiv-final scan-shift scan-shift-selftest four-state four-state-selftest layout-reports \
	    layout-reports-selftest; do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: stopped at make $$step"; exit 1; }; \
	done
	python3 scripts/power_sources.py $(FINAL_DEF) 50 16 4 $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml $(POWER_SOURCES) \
	  || { echo "signoff: $(POWER_SOURCES) differs from the final layout's bumps: run make power-sources"; exit 1; }
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/knickpoint_tl \
	  || { echo "signoff: the sign-off command failed, see $(SIGNOFF_OUT)/knickpoint_tl/report.json"; exit 1; }
