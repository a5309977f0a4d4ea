BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
KIT ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(BUILD)/kit
KIT_BANNED := $(KIT_DIR)/banned_cells.txt
KIT_NETLIST ?= $(BUILD)/pnr/final.v
KIT_SELFTEST := $(BUILD)/eco_checks/kit_selftest

# every cell Liberty file of the three thresholds at the three corners, as the kit names them
KIT_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,\
                 $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib*)))

ECO_DEF ?= $(BUILD)/eco/final.def
FROZEN_DEF ?= $(BUILD)/pnr/final.def
ECO_CHECK_DIR ?= $(BUILD)/eco_checks
ECO_SELFTEST := $(BUILD)/eco_checks/selftest
ECO_LEFS = $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)

.PHONY: kit-update kit-update-selftest kit-counts eco-banned eco-changes eco-fixed eco-checks \
        eco-checks-selftest

# kit update
kit-update: $(KIT_BANNED)

$(KIT_BANNED): scripts/kit_update.py flow/settings.tcl $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT_LIBERTY)
	python3 scripts/kit_update.py update --rc $(KIT)/setRC.tcl --rules $(KIT)/rcx_patterns.rules \
	  --settings flow/settings.tcl --out $(KIT_DIR) $(KIT_LIBERTY)

# the other outputs are written with the banned list
$(KIT_DIR)/dont_use.tcl $(KIT_DIR)/setRC.tcl $(KIT_DIR)/rcx_patterns.rules: $(KIT_BANNED)
	@test -s $@

$(KIT_DIR)/lib/%.lib: $(KIT_BANNED)
	@test -s $@

kit-counts: $(KIT_BANNED)
	python3 scripts/kit_update.py count $(KIT_BANNED) $(KIT_NETLIST) $(KIT_DIR)/banned_counts.txt

# each faulty input must stop the update with status 1, its own message and no output
# (case:placement rc:extraction rules:liberty:message)
KIT_FAULTS := \
  unclosed_group:$(KIT)/setRC.tcl:$(KIT)/rcx_patterns.rules:tests/cases/kit_unclosed.lib:unclosed.group \
  no_buffer:$(KIT)/setRC.tcl:$(KIT)/rcx_patterns.rules:tests/cases/kit_no_buffer.lib:no.SLVT.buffer \
  no_metal7:$(KIT)/setRC.tcl:tests/cases/kit_no_metal7.rules:tests/cases/kit_no_buffer.lib:no.table.for.Metal.7 \
  short_row:$(KIT)/setRC.tcl:tests/cases/kit_short_row.rules:tests/cases/kit_no_buffer.lib:four.numbers \
  no_m4:tests/cases/kit_setrc_no_m4.tcl:$(KIT)/rcx_patterns.rules:tests/cases/kit_no_buffer.lib:no.capacitance.for.M4

kit-update-selftest:
	@rm -rf $(KIT_SELFTEST)
	@mkdir -p $(KIT_SELFTEST)
	@failed=0; \
	for fault in $(KIT_FAULTS); do \
	  IFS=: read -r name rc rules liberty message <<< "$$fault"; \
	  status=0; \
	  python3 scripts/kit_update.py update --rc $$rc --rules $$rules --settings flow/settings.tcl \
	    --out $(KIT_SELFTEST)/$$name $$liberty > $(KIT_SELFTEST)/$$name.log 2>&1 || status=$$?; \
	  echo "$$name: status $$status, $$(tail -n 1 $(KIT_SELFTEST)/$$name.log)"; \
	  if [ $$status -ne 1 ] || ! tail -n 1 $(KIT_SELFTEST)/$$name.log | grep -q "$$message" \
	     || [ -e $(KIT_SELFTEST)/$$name ] || [ -e $(KIT_SELFTEST)/$$name.new ]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "kit-update-selftest: a faulty input was not refused"; exit 1; fi
	@echo "kit-update-selftest: every faulty input is refused"

# checks of the layout after the update against the frozen one
eco_banned_run = python3 scripts/eco_checks.py $(if $(2),--report $(2)) banned --banned $(KIT_BANNED) \
                 --eco $(1)
eco_changes_run = python3 scripts/eco_checks.py $(if $(2),--report $(2)) changes --banned $(KIT_BANNED) \
                  --frozen $(FROZEN_DEF) --eco $(1)
eco_fixed_run = python3 scripts/eco_checks.py $(if $(2),--report $(2)) fixed --settings flow/settings.tcl \
                --frozen $(FROZEN_DEF) --eco $(1) --lef $(ECO_LEFS)

eco-banned: $(KIT_BANNED)
	@mkdir -p $(ECO_CHECK_DIR)
	$(call eco_banned_run,$(ECO_DEF),$(ECO_CHECK_DIR)/eco_banned.rpt)

eco-changes: $(KIT_BANNED)
	@mkdir -p $(ECO_CHECK_DIR)
	$(call eco_changes_run,$(ECO_DEF),$(ECO_CHECK_DIR)/eco_changes.rpt)

eco-fixed:
	@mkdir -p $(ECO_CHECK_DIR)
	$(call eco_fixed_run,$(ECO_DEF),$(ECO_CHECK_DIR)/eco_fixed.rpt)

# every check runs, and the target fails after them if one missed or could not run
eco-checks: $(KIT_BANNED)
	@mkdir -p $(ECO_CHECK_DIR)
	@failed=0; \
	$(call eco_banned_run,$(ECO_DEF),$(ECO_CHECK_DIR)/eco_banned.rpt) > $(ECO_CHECK_DIR)/eco_banned.log 2>&1 || failed=1; \
	tail -n 1 $(ECO_CHECK_DIR)/eco_banned.log; \
	$(call eco_changes_run,$(ECO_DEF),$(ECO_CHECK_DIR)/eco_changes.rpt) > $(ECO_CHECK_DIR)/eco_changes.log 2>&1 || failed=1; \
	tail -n 1 $(ECO_CHECK_DIR)/eco_changes.log; \
	$(call eco_fixed_run,$(ECO_DEF),$(ECO_CHECK_DIR)/eco_fixed.rpt) > $(ECO_CHECK_DIR)/eco_fixed.log 2>&1 || failed=1; \
	tail -n 1 $(ECO_CHECK_DIR)/eco_fixed.log; \
	exit $$failed

# cases made from the frozen layout: each check must pass on the clean case and miss (status 1)
# on its faulty ones; the frozen layout itself still holds banned cells
ECO_CASES := banned:clean:0 banned:banned_left:1 banned:frozen:1 changes:clean:0 changes:resized_within:0 \
             changes:resized:1 fixed:clean:0 fixed:moved_macro:1 fixed:moved_flop:1 fixed:moved_spare:1 fixed:moved_pin:1 \
             fixed:pin_layer:1

eco-checks-selftest: $(KIT_BANNED)
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST)
	python3 tests/cases/eco_faults.py $(FROZEN_DEF) $(KIT_BANNED) $(ECO_SELFTEST)
	@ln -s $(abspath $(FROZEN_DEF)) $(ECO_SELFTEST)/frozen.def
	@failed=0; \
	for item in $(ECO_CASES); do \
	  IFS=: read -r check case expected <<< "$$item"; \
	  def=$(ECO_SELFTEST)/$$case.def; \
	  log=$(ECO_SELFTEST)/$$check.$$case.log; \
	  status=0; \
	  case $$check in \
	    banned) $(call eco_banned_run,$$def) > $$log 2>&1 || status=$$?;; \
	    changes) $(call eco_changes_run,$$def) > $$log 2>&1 || status=$$?;; \
	    fixed) $(call eco_fixed_run,$$def) > $$log 2>&1 || status=$$?;; \
	  esac; \
	  echo "$$check, $$case: status $$status (expected $$expected), $$(tail -n 1 $$log)"; \
	  if [ $$status -ne $$expected ]; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "eco-checks-selftest: a case gave the wrong status"; exit 1; fi
	@echo "eco-checks-selftest: every case gave its status"
