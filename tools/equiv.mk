PYTHON ?= python3

# equivalence of the last netlist with the RTL
EQUIV_TOP ?= knickpoint_tl
EQUIV_PARAMETERS ?= HEADER_LANES=$(HEADER_LANES)
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_STAGES)
EQUIV_LIBS ?= $(SLOW_LIBS)
EQUIV_CLOCKS ?= clk reg_clk
EQUIV_SCAN ?= auto
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_SCAN_CONSTANTS ?= scan_en test_mode
EQUIV_BUDGET_S ?= 600
EQUIV_RUN ?= $(basename $(notdir $(EQUIV_NETLIST)))
# folder whose rtl/ the reference is built from, when it is not the project's
EQUIV_SOURCES ?=
EQUIV_DIR = $(BUILD)/equiv/$(EQUIV_RUN)

.PHONY: equiv equiv-selftest

# The checker refuses a path through a symbolic link (build is one) and inputs in its
# working folder, so it runs in the real run folder and reads everything from in/.
equiv: $(EQUIV_NETLIST) $(EQUIV_LIBS)
	test -d $(EQUIV_STAGES)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	$(if $(EQUIV_SOURCES),run=$$(realpath $(EQUIV_DIR)) && netlist=$$(realpath $(EQUIV_NETLIST)) && \
	  cd $(EQUIV_SOURCES) && )$(SYNTH) $(if $(EQUIV_SOURCES),$(CURDIR)/)tools/equiv.tcl \
	  $(if $(EQUIV_SOURCES),$$run $$netlist,$(EQUIV_DIR) $(EQUIV_NETLIST)) \
	  $(realpath $(EQUIV_STAGES)) $(EQUIV_TOP) "$(EQUIV_PARAMETERS)" $(EQUIV_SCAN) "$(EQUIV_CLOCKS)" \
	  "$(EQUIV_SCAN_OUTPUTS)" "$(EQUIV_SCAN_CONSTANTS)" \
	  $(EQUIV_BUDGET_S) $(THREADS) $(realpath $(EQUIV_LIBS)) > $(abspath $(EQUIV_DIR))/prepare.log 2>&1 \
	  || { tail -20 $(abspath $(EQUIV_DIR))/prepare.log; exit 1; }
	grep '^equiv:' $(EQUIV_DIR)/prepare.log
	cd $$(realpath $(EQUIV_DIR)) && status=0 \
	  && { timeout $$(( $(EQUIV_BUDGET_S) + 300 )) $(EQUIV) --config in/job.yaml > out/run.log 2>&1 || status=$$?; } \
	  && echo $$status > out/status
	$(PYTHON) tools/equiv_report.py $(EQUIV_DIR)

# a copy of the netlist with one output driver inverted must be refuted
EQUIV_FLIPPED = $(BUILD)/equiv/$(basename $(notdir $(EQUIV_NETLIST)))_flipped.v

equiv-selftest: $(EQUIV_NETLIST)
	rm -rf $(basename $(EQUIV_FLIPPED))
	mkdir -p $(dir $(EQUIV_FLIPPED))
	$(PYTHON) tests/cases/flip_output_driver.py $(EQUIV_NETLIST) $(EQUIV_FLIPPED) --skip $(EQUIV_SCAN_OUTPUTS)
	if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_FLIPPED); then \
	  echo "equiv-selftest: the changed netlist passed"; exit 1; \
	fi
	$(PYTHON) tools/equiv_report.py --expect-difference $(basename $(EQUIV_FLIPPED))
