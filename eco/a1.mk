# included after tools/tools.mk and tb/tb.mk, whose synthesis and testbench settings it uses
A1_PATCH ?= eco/a1.patch
A1_DIR ?= $(BUILD)/a1
A1_SRC := $(A1_DIR)/src
A1_COPIED := rtl tb macros constraints design.json
A1_APPLIED := $(A1_DIR)/patch.log

.PHONY: a1-src a1-bench a1-bench-on-a0 a1-synth a1-selftest

# A0's sources stay as released, so A1 is built from a patched copy of them
a1-src: $(A1_APPLIED)

# a hunk that needs fuzz or an offset means that A0's sources moved under the patch, and is refused
$(A1_APPLIED): $(A1_PATCH) $(wildcard $(addsuffix /*,$(filter-out design.json,$(A1_COPIED)))) design.json
	rm -rf $(A1_SRC) $@
	mkdir -p $(A1_SRC)
	cp -r $(A1_COPIED) $(A1_SRC)/
	cd $(A1_SRC) && patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -r - \
	  < $(abspath $(A1_PATCH)) > $(abspath $@).new 2>&1 \
	  || { cat $(abspath $@).new; echo "a1-src: $(A1_PATCH) does not apply to A0's sources"; exit 1; }
	@cat $@.new
	@if grep -Eq 'offset|fuzz' $@.new; then \
	  echo "a1-src: $(A1_PATCH) applies only with an offset or fuzz"; exit 1; fi
	mv $@.new $@

# every run of the patched testbench on the patched RTL
A1_RUNS := $(TB_TESTS)
A1_BENCH := $(A1_DIR)/tb

a1-bench: $(A1_APPLIED)
	$(MAKE) --no-print-directory -C $(A1_SRC) -f tb/tb.mk bench-build TB_BUILD=$(abspath $(A1_BENCH))
	@mkdir -p $(A1_BENCH)/logs
	@failed=""; for run in $(A1_RUNS); do \
	  log=$(A1_BENCH)/logs/$$run.log; \
	  status=0; (cd $(A1_SRC) && $(abspath $(A1_BENCH))/obj/V$(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD_NS)) \
	    > $$log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL"; grep '^BENCH FAIL' $$log | head -n 5 || tail -n 5 $$log || true; failed="$$failed $$run"; \
	  fi; \
	done; \
	grep -h '^FIGURE\|^time-out replay at' $(A1_BENCH)/logs/*.log || true; \
	if [ -n "$$failed" ]; then echo "a1-bench: failed:$$failed"; exit 1; fi

# The patched testbench on A0's RTL must fail exactly where A1 differs, each run below with the
# message of its new check, and pass every other run. A run is named with a pattern of its log.
A1_ON_A0_FAILS := replay:time-out.off regs:register.00.reads.4b500100 reset_both:register.00.reads.4b500100
A1_ON_A0 := $(A1_DIR)/tb_on_a0

a1-bench-on-a0: $(A1_APPLIED)
	$(MAKE) --no-print-directory -C $(A1_SRC) -f tb/tb.mk bench-build TB_BUILD=$(abspath $(A1_ON_A0)) \
	  'TB_RTL=$(abspath $(TB_RTL))'
	@mkdir -p $(A1_ON_A0)/logs
	@wrong=""; for run in $(A1_RUNS); do \
	  log=$(A1_ON_A0)/logs/$$run.log; \
	  status=0; (cd $(A1_SRC) && $(abspath $(A1_ON_A0))/obj/V$(TB_TOP) +test=$$run +period_ns=$(TB_PERIOD_NS)) \
	    > $$log 2>&1 || status=$$?; \
	  passed=0; \
	  if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then passed=1; fi; \
	  pattern=""; \
	  for entry in $(A1_ON_A0_FAILS); do [ "$${entry%%:*}" = $$run ] && pattern=$${entry#*:}; done; \
	  if [ -z "$$pattern" ]; then \
	    if [ $$passed -eq 1 ]; then echo "$$run: pass"; \
	    else echo "$$run: FAIL, but no check of A1 is in this run"; grep '^BENCH FAIL' $$log | head -n 5 || true; \
	      wrong="$$wrong $$run"; fi; \
	  elif [ $$passed -eq 1 ]; then \
	    echo "$$run: passes on A0, but must fail"; wrong="$$wrong $$run"; \
	  elif grep -q "^BENCH FAIL.*$$pattern" $$log; then \
	    echo "$$run: fails on A0 as it must"; grep '^BENCH FAIL' $$log | head -n 8 || true; \
	  else \
	    echo "$$run: fails on A0, but not in its A1 check ($$pattern)"; grep '^BENCH FAIL' $$log | head -n 5 || tail -n 5 $$log || true; \
	    wrong="$$wrong $$run"; \
	  fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "a1-bench-on-a0: not as expected:$$wrong"; exit 1; fi

# A1's reference netlist, synthesized from the copy by the frozen synthesis script, which reads
# rtl/ and constraints/ from its working folder
A1_SYNTH_DIR := $(A1_DIR)/syn
A1_SYNTH_NETLIST := $(A1_SYNTH_DIR)/knickpoint_tl_synth.v

a1-synth: $(A1_SYNTH_NETLIST)

$(A1_SYNTH_NETLIST): $(A1_APPLIED) tools/synth.tcl $(SLOW_LIBS)
	@mkdir -p $(A1_SYNTH_DIR)
	cd $(A1_SRC) && $(SYNTH) $(abspath tools/synth.tcl) $(abspath $(A1_SYNTH_DIR)) $(HEADER_LANES) $(THREADS) \
	  $(abspath $(SLOW_LIBS)) 2>&1 | tee $(abspath $(A1_SYNTH_DIR))/synth.log
	@test -s $@
	@touch $@
	@cat $(A1_SYNTH_DIR)/statistics.txt

# a1-src refuses a patch whose context is not in A0's sources and one that needs an offset, and
# a1-bench-on-a0 fails when the testbench is left as A0's
a1-selftest:
	@mkdir -p $(BUILD)/a1_selftest
	@for case in a1_stale_context a1_offset; do \
	  if $(MAKE) --no-print-directory a1-src A1_PATCH=tests/cases/$$case.patch A1_DIR=$(BUILD)/a1_selftest/$$case \
	    > /dev/null 2>&1; then echo "a1-selftest: a1-src took tests/cases/$$case.patch"; exit 1; fi; \
	  echo "a1-selftest: a1-src refused $$case"; \
	done
	@if $(MAKE) --no-print-directory a1-bench-on-a0 A1_PATCH=tests/cases/a1_rtl_only.patch \
	  A1_DIR=$(BUILD)/a1_selftest/a1_rtl_only > $(BUILD)/a1_selftest/a1_rtl_only.log 2>&1; then \
	  echo "a1-selftest: a1-bench-on-a0 passed with A0's testbench"; exit 1; fi
	@grep -q 'passes on A0, but must fail' $(BUILD)/a1_selftest/a1_rtl_only.log \
	  || { tail -n 20 $(BUILD)/a1_selftest/a1_rtl_only.log; echo "a1-selftest: a1-bench-on-a0 did not run"; exit 1; }
	@echo "a1-selftest: a1-bench-on-a0 refused A0's testbench"
