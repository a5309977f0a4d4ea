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

.PHONY: help ci signoff-bench signoff-mutants early slack-gate slack-gate-selftest signoff

help:
	@echo "make ci              checks run on every landing"
	@echo "make bench           testbench runs in Verilator (poppy-bench: the four-state simulator)"
	@echo "make model           Murphi models of the replay protocol and the transmit pipeline"
	@echo "make synth           synthesis at full size"
	@echo "make place           floorplan, power grid, scan and placement"
	@echo "make equiv           equivalence of the last netlist with the RTL"
	@echo "make signoff         every result from a clean checkout, then the whole sign-off"

# sign-off's function checks that need only the sources
signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

signoff-mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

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

ci: signoff-bench signoff-mutants place check-floorplan slack-gate early equiv-placed equiv-selftest
	@echo "ci: every check passed"

# the last netlist of the flow is proved against the RTL
equiv-placed: $(PLACED_DEF)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PNR_DIR)/placed.v

# the whole sign-off from a clean build
signoff:
	rm -rf $(BUILD)/syn $(BUILD)/pnr $(BUILD)/equiv
	$(MAKE) --no-print-directory synth place place-picture check-floorplan equiv-placed
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/knickpoint_tl
