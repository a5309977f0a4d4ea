# testbench in Poppy, four-state, run from the project root: make -f tools/poppy.mk bench-four-state

POPPY_BUILD ?= build/tb/poppy
POPPY_SEED ?= 1
POPPY_PERIOD_NS ?= 0.7407
POPPY_TESTS ?= workload latency templates replay credits banks ecc regs reset_core reset_reg reset_both order

POPPY_RTL = rtl/tl_pkg.sv $(filter-out rtl/tl_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard macros/*.sv)
POPPY_TB := tb/tl_ref_model.sv tb/ICGx1_ASAP7_75t_R.sv tb/AO22x1_ASAP7_75t_L.sv tb/TIEHIx1_ASAP7_75t_L.sv tb/TIELOx1_ASAP7_75t_L.sv tb/tb_port_monitor.sv tb/tb_host.sv tb/tb_memory.sv \
            tb/tb_register_port.sv tb/knickpoint_tl_tb.sv

.PHONY: bench-four-state poppy-files $(addprefix poppy-,$(POPPY_TESTS))

$(POPPY_BUILD)/files.f: $(POPPY_RTL) $(POPPY_TB)
	@mkdir -p $(POPPY_BUILD)
	@printf '%s\n' $(POPPY_RTL) $(POPPY_TB) > $@

poppy-files: $(POPPY_BUILD)/files.f

# a run passes only on a last line of BENCH PASS and a zero exit
$(addprefix poppy-,$(POPPY_TESTS)): poppy-%: $(POPPY_BUILD)/files.f
	@mkdir -p $(POPPY_BUILD)/logs
	@poppy sim -f $(POPPY_BUILD)/files.f --top knickpoint_tl_tb --threads 4 --seed $(POPPY_SEED) \
	  +test=$* +period_ns=$(POPPY_PERIOD_NS) > $(POPPY_BUILD)/logs/$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && tail -n 1 $(POPPY_BUILD)/logs/$*.log | grep -q '^BENCH PASS$$'; then \
	  echo "$* pass"; else echo "$* FAIL (exit $$status)"; exit 1; fi

bench-four-state:
	@failed=0; for t in $(POPPY_TESTS); do $(MAKE) -s -f tools/poppy.mk poppy-$$t || failed=1; done; exit $$failed
