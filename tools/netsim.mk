NETSIM_NETLIST ?= build/pnr/final.v
NETSIM_BUILD ?= build/netsim

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
PYTHON ?= python3
SIM ?= poppy sim
SIM_FLAGS ?= --threads $(THREADS) --build-threads $(THREADS)

# kit cell models and the project's macro models
NETSIM_KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
NETSIM_MODELS = $(addprefix -v ,$(NETSIM_KIT_MODELS)) $(wildcard macros/*.sv)
NETSIM_TIMEOUT_S ?= 1200
NETSIM_RUN = timeout $(NETSIM_TIMEOUT_S) $(SIM) $(SIM_FLAGS) -nospecify

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest

# the kit has behavioural models for its RVT cells only. LVT and SLVT cells have the same functions
# and pins, so a copy of the netlist names the RVT cell in their place.
$(NETSIM_BUILD)/netlist.v: $(NETSIM_NETLIST)
	@mkdir -p $(@D)
	sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' $< > $@.part
	mv $@.part $@

$(NETSIM_BUILD)/scan_chains.svh: $(NETSIM_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py $< $@.part > $(NETSIM_BUILD)/scan_chains.txt \
	  || { cat $(NETSIM_BUILD)/scan_chains.txt; exit 1; }
	cat $(NETSIM_BUILD)/scan_chains.txt
	mv $@.part $@

# scan shift through every chain
scan-shift: $(NETSIM_BUILD)/netlist.v $(NETSIM_BUILD)/scan_chains.svh tb/scan_shift_tb.sv
	@start=$$(date +%s); status=0; \
	$(NETSIM_RUN) --top scan_shift_tb +incdir+$(NETSIM_BUILD) tb/scan_shift_tb.sv $(NETSIM_BUILD)/netlist.v \
	  $(NETSIM_MODELS) > $(NETSIM_BUILD)/scan_shift.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(scan flops|chain|  *[0-9]+ )' $(NETSIM_BUILD)/scan_shift.log || true; \
	if [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(NETSIM_BUILD)/scan_shift.log \
	   && ! grep -q 'SCAN SHIFT FAIL' $(NETSIM_BUILD)/scan_shift.log; then \
	  echo "scan-shift: pass on $(NETSIM_NETLIST) in $$seconds s"; \
	else \
	  grep -q '^SCAN SHIFT' $(NETSIM_BUILD)/scan_shift.log || tail -n 20 $(NETSIM_BUILD)/scan_shift.log; \
	  echo "scan-shift: FAIL on $(NETSIM_NETLIST) (exit $$status) in $$seconds s"; exit 1; \
	fi

# broken copies of the netlist must fail the shift check
NETSIM_SCAN_FAULTS := scan-link scan-enable

scan-shift-selftest: $(NETSIM_NETLIST)
	@for fault in $(NETSIM_SCAN_FAULTS); do \
	  folder=$(NETSIM_BUILD)/selftest/$$fault; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  $(PYTHON) tests/cases/break_netlist.py $(NETSIM_NETLIST) $$folder/broken.v $$fault || exit 1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift \
	       NETSIM_NETLIST=$$folder/broken.v NETSIM_BUILD=$$folder; then \
	    echo "scan-shift-selftest: the $$fault netlist passed"; exit 1; \
	  fi; \
	  grep -qx 'SCAN SHIFT FAIL' $$folder/scan_shift.log \
	    || { echo "scan-shift-selftest: the $$fault run ended without a verdict"; exit 1; }; \
	  echo "scan-shift-selftest: the $$fault netlist failed, as it must"; \
	done

# four-state run through both resets
four-state: $(NETSIM_BUILD)/netlist.v tb/four_state_tb.sv
	@start=$$(date +%s); status=0; \
	$(NETSIM_RUN) --top four_state_tb tb/four_state_tb.sv $(NETSIM_BUILD)/netlist.v \
	  $(NETSIM_MODELS) > $(NETSIM_BUILD)/four_state.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^[0-9.]+ ns: | samples of ' $(NETSIM_BUILD)/four_state.log || true; \
	if [ $$status -eq 0 ] && grep -qx 'FOUR STATE PASS' $(NETSIM_BUILD)/four_state.log \
	   && ! grep -q 'FOUR STATE FAIL' $(NETSIM_BUILD)/four_state.log; then \
	  echo "four-state: pass on $(NETSIM_NETLIST) in $$seconds s"; \
	else \
	  grep -q '^FOUR STATE' $(NETSIM_BUILD)/four_state.log || tail -n 20 $(NETSIM_BUILD)/four_state.log; \
	  echo "four-state: FAIL on $(NETSIM_NETLIST) (exit $$status) in $$seconds s"; exit 1; \
	fi

# a copy whose core reset never arrives must fail the four-state check
four-state-selftest: $(NETSIM_NETLIST)
	@folder=$(NETSIM_BUILD)/selftest/core-reset; \
	rm -rf $$folder; mkdir -p $$folder; \
	$(PYTHON) tests/cases/break_netlist.py $(NETSIM_NETLIST) $$folder/broken.v core-reset || exit 1; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) four-state \
	     NETSIM_NETLIST=$$folder/broken.v NETSIM_BUILD=$$folder; then \
	  echo "four-state-selftest: the core-reset netlist passed"; exit 1; \
	fi; \
	grep -qx 'FOUR STATE FAIL' $$folder/four_state.log \
	  || { echo "four-state-selftest: the core-reset run ended without a verdict"; exit 1; }; \
	echo "four-state-selftest: the core-reset netlist failed, as it must"
