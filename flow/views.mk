BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PNR ?= openroad
PNR_FLAGS ?= -no_init -exit
VIEWS_DIR ?= $(BUILD)/views
PIN_ORDER := doc/pin_order.csv

# databases
VIEW_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_CORNERS := SS TT FF
VIEW_CELL_GROUPS := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123
FROZEN_ODB ?= $(BUILD)/pnr/final.odb
FROZEN_DEF ?= $(BUILD)/pnr/final.def
FROZEN_GDS ?= $(BUILD)/pnr/final.gds
FROZEN_SPEF_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
FROZEN_LIBS ?= $(foreach corner,$(VIEW_CORNERS),$(foreach vt,RVT LVT SLVT,$(foreach group,$(VIEW_CELL_GROUPS),\
                 $(wildcard $(VIEW_KIT_LIB)/asap7sc7p5t_$(subst %,$(vt)_$(corner),$(group)).lib*)))) \
               $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(VIEW_KIT_LIB)/$(macro).lib)
ECO_ODB ?= $(BUILD)/eco/final.odb
ECO_DEF ?= $(BUILD)/eco/final.def
ECO_GDS ?= $(BUILD)/eco/final.gds
ECO_SPEF_RULES ?= $(BUILD)/kit/rcx_patterns.rules
ECO_LIBS ?= $(foreach corner,$(VIEW_CORNERS),$(foreach vt,RVT LVT SLVT,$(foreach group,$(VIEW_CELL_GROUPS),\
              $(BUILD)/kit/lib/asap7sc7p5t_$(subst %,$(vt)_$(corner),$(group)).lib))) \
            $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(VIEW_KIT_LIB)/$(macro).lib)

VIEW_NAME ?= frozen
VIEW_ODB ?= $(FROZEN_ODB)
VIEW_DEF ?= $(FROZEN_DEF)
VIEW_GDS ?= $(FROZEN_GDS)
VIEW_SPEF_RULES ?= $(FROZEN_SPEF_RULES)
VIEW_LIBS ?= $(FROZEN_LIBS)

VIEW_OUT := $(VIEWS_DIR)/$(VIEW_NAME)
VIEW_LOGS := $(VIEW_OUT)/logs
VIEW_WORK := $(VIEW_OUT)/work
VIEW_MODES := func shift
VIEW_FILES := knickpoint_tl.gds knickpoint_tl.lef knickpoint_tl.v knickpoint_tl_logic.v \
              $(foreach corner,$(VIEW_CORNERS),knickpoint_tl_$(corner).spef knickpoint_tl_$(corner).lib) \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),knickpoint_tl_$(mode)_$(corner).sdc))
VIEW_ENV := VIEW_ODB=$(VIEW_ODB) VIEW_LIBS="$(strip $(VIEW_LIBS))" VIEW_OUT=$(VIEW_OUT)

.PHONY: views view pin-order pin-order-check pin-order-selftest standalone-sdc-selftest

# both databases when the ECO has been built, else the frozen one alone
views:
	@$(MAKE) --no-print-directory view VIEW_NAME=frozen VIEW_ODB=$(FROZEN_ODB) VIEW_DEF=$(FROZEN_DEF) \
	  VIEW_GDS=$(FROZEN_GDS) VIEW_SPEF_RULES=$(FROZEN_SPEF_RULES) VIEW_LIBS="$(strip $(FROZEN_LIBS))"
	@if [ -f $(ECO_ODB) ]; then \
	  $(MAKE) --no-print-directory view VIEW_NAME=eco VIEW_ODB=$(ECO_ODB) VIEW_DEF=$(ECO_DEF) \
	    VIEW_GDS=$(ECO_GDS) VIEW_SPEF_RULES=$(ECO_SPEF_RULES) VIEW_LIBS="$(strip $(ECO_LIBS))"; \
	else \
	  echo "views: $(ECO_ODB) does not exist, so the ECO views were not built"; \
	fi

VIEW_INPUTS = $(VIEW_ODB) $(VIEW_DEF) $(VIEW_GDS) $(VIEW_SPEF_RULES) $(VIEW_LIBS)

view: $(addprefix $(VIEW_OUT)/,$(VIEW_FILES)) $(VIEW_LOGS)/pin_order.log $(VIEW_LOGS)/abstract.log
	@sha256sum $(VIEW_INPUTS) | cmp -s - $(VIEW_OUT)/inputs.sha256 \
	  || { echo "view $(VIEW_NAME): the database changed while its views were written"; exit 1; }

# one line for each view written
view_line = echo "view $(VIEW_NAME): $(notdir $(1)), $$(du -h $(1) | cut -f1), $(2)"
view_run = start=$$(date +%s); \
	$(3) $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(VIEW_LOGS)/$(2).log 2>&1 || { tail -20 $(VIEW_LOGS)/$(2).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(VIEW_LOGS)/$(2).time
view_time = $$(cat $(VIEW_LOGS)/$(1).time)

# digest of the database, rewritten only when its content changes. A GDS older than its DEF was
# merged from an earlier layout, so it is refused.
$(VIEW_OUT)/inputs.sha256: FORCE
	@mkdir -p $(VIEW_LOGS) $(VIEW_WORK)
	@test -n "$(strip $(VIEW_LIBS))" || { echo "view $(VIEW_NAME): VIEW_LIBS names no Liberty file"; exit 1; }
	@for file in $(VIEW_INPUTS); do \
	  test -s $$file || { echo "view $(VIEW_NAME): $$file is missing"; exit 1; }; \
	done
	@if [ $(VIEW_GDS) -ot $(VIEW_DEF) ]; then \
	  echo "view $(VIEW_NAME): $(VIEW_GDS) is older than $(VIEW_DEF), so it is not the merged layout of this database"; \
	  exit 1; \
	fi
	@sha256sum $(VIEW_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEW_OUT)/knickpoint_tl.gds: $(VIEW_OUT)/inputs.sha256
	@cp $(VIEW_GDS) $@
	@$(call view_line,$@,copy of $(VIEW_GDS))

$(VIEW_OUT)/knickpoint_tl.lef $(VIEW_OUT)/knickpoint_tl.v $(VIEW_OUT)/knickpoint_tl_logic.v &: \
    flow/views_abstract.tcl flow/views_read.tcl $(VIEW_OUT)/inputs.sha256
	@$(call view_run,views_abstract,abstract_views,$(VIEW_ENV))
	@for view in knickpoint_tl.lef knickpoint_tl.v knickpoint_tl_logic.v; do \
	  test -s $(VIEW_OUT)/$$view || { echo "view $(VIEW_NAME): $$view was not written"; exit 1; }; \
	  $(call view_line,$(VIEW_OUT)/$$view,$(call view_time,abstract_views) for the three); \
	done

# ASAP7 has one set of extraction rules, so the slow extraction serves every corner
$(VIEW_OUT)/knickpoint_tl_SS.spef: flow/views_extract.tcl flow/views_read.tcl $(VIEW_OUT)/inputs.sha256
	@$(call view_run,views_extract,extraction,$(VIEW_ENV) VIEW_SPEF_RULES=$(VIEW_SPEF_RULES) VIEW_SPEF=$@)
	@test -s $@
	@$(call view_line,$@,$(call view_time,extraction))

$(VIEW_OUT)/knickpoint_tl_TT.spef $(VIEW_OUT)/knickpoint_tl_FF.spef: $(VIEW_OUT)/knickpoint_tl_SS.spef
	@cp $< $@
	@$(call view_line,$@,copy of the SS extraction)

# project constraints without the board driver
$(VIEW_WORK)/knickpoint_tl_%.sdc: constraints/knickpoint_tl_%.sdc | $(VIEW_OUT)/inputs.sha256
	@grep -v '^ *set_driving_cell' $< > $@

# one session for each mode and corner, with only that corner's Liberty loaded
define view_constraints
$(VIEW_OUT)/knickpoint_tl_$(1)_$(2).sdc: flow/views_constraints.tcl flow/views_read.tcl scripts/sdc_standalone.py \
    $(VIEW_WORK)/knickpoint_tl_$(1).sdc $(VIEW_OUT)/knickpoint_tl_$(2).spef
	@$$(call view_run,views_constraints,constraints_$(1)_$(2),$$(VIEW_ENV) VIEW_CORNER=$(2) \
	  VIEW_SPEF=$$(VIEW_OUT)/knickpoint_tl_$(2).spef VIEW_SDC=$$(VIEW_WORK)/knickpoint_tl_$(1).sdc \
	  VIEW_RAW_SDC=$$(VIEW_WORK)/written_$(1)_$(2).sdc VIEW_ARRIVALS=$$(VIEW_WORK)/arrivals_$(1)_$(2).txt)
	@python3 scripts/sdc_standalone.py resolve $$(VIEW_WORK)/written_$(1)_$(2).sdc \
	  $$(VIEW_WORK)/arrivals_$(1)_$(2).txt $$@.new >> $$(VIEW_LOGS)/constraints_$(1)_$(2).log
	@python3 scripts/sdc_standalone.py check $$@.new >> $$(VIEW_LOGS)/constraints_$(1)_$(2).log \
	  || { tail -21 $$(VIEW_LOGS)/constraints_$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
	@$$(call view_line,$$@,$$(call view_time,constraints_$(1)_$(2)))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

$(VIEW_OUT)/knickpoint_tl_%.lib: flow/views_model.tcl flow/views_read.tcl $(VIEW_OUT)/knickpoint_tl_func_%.sdc \
    $(VIEW_OUT)/knickpoint_tl_%.spef
	@$(call view_run,views_model,model_$*,$(VIEW_ENV) VIEW_CORNER=$* VIEW_SPEF=$(VIEW_OUT)/knickpoint_tl_$*.spef \
	  VIEW_SDC=$(VIEW_OUT)/knickpoint_tl_func_$*.sdc VIEW_MODEL=$@)
	@test -s $@
	@$(call view_line,$@,$(call view_time,model_$*))

$(VIEW_LOGS)/pin_order.log: scripts/pin_order.py $(PIN_ORDER) $(VIEW_OUT)/inputs.sha256
	@python3 scripts/pin_order.py check $(VIEW_DEF) $(PIN_ORDER) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(VIEW_LOGS)/abstract.log: scripts/pin_order.py $(PIN_ORDER) $(VIEW_OUT)/knickpoint_tl.lef
	@python3 scripts/pin_order.py lef $(VIEW_OUT)/knickpoint_tl.lef $(PIN_ORDER) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# the committed order is written from the frozen layout only
pin-order:
	python3 scripts/pin_order.py write $(FROZEN_DEF) $(PIN_ORDER)

pin-order-check:
	python3 scripts/pin_order.py check $(FROZEN_DEF) $(PIN_ORDER)
	@if [ -f $(ECO_DEF) ]; then \
	  python3 scripts/pin_order.py check $(ECO_DEF) $(PIN_ORDER); \
	else \
	  echo "pin-order-check: $(ECO_DEF) does not exist, so only the frozen layout was compared"; \
	fi

# each faulty case must fail with status 1, and an unreadable one with 2
PIN_ORDER_SELFTEST := $(VIEWS_DIR)/selftest

expect_status = status=0; $(2) > $(PIN_ORDER_SELFTEST)/$(3).log 2>&1 || status=$$?; \
	echo "$(3): status $$status, $$(tail -1 $(PIN_ORDER_SELFTEST)/$(3).log)"; \
	if [ $$status -ne $(1) ]; then echo "$(3): expected status $(1)"; failed=1; fi

pin-order-selftest:
	@mkdir -p $(PIN_ORDER_SELFTEST)
	@python3 tests/cases/pin_order_swap.py $(FROZEN_DEF) $(PIN_ORDER_SELFTEST)/swapped.def 'lrx_flit[0]' 'lrx_flit[1]'
	@failed=0; \
	$(call expect_status,1,python3 scripts/pin_order.py check $(PIN_ORDER_SELFTEST)/swapped.def $(PIN_ORDER),swapped_pins); \
	$(call expect_status,2,python3 scripts/pin_order.py check tests/cases/pin_order_unparsed.def $(PIN_ORDER),unparsed_def); \
	$(call expect_status,1,python3 scripts/pin_order.py lef tests/cases/pin_order_no_supply.lef tests/cases/pin_order_small.csv,no_supply_lef); \
	if [ $$failed -ne 0 ]; then echo "pin-order-selftest: a faulty case was not caught"; exit 1; fi
	@echo "pin-order-selftest: every faulty case fails"

standalone-sdc-selftest:
	@mkdir -p $(PIN_ORDER_SELFTEST)
	@failed=0; \
	for case in source helper reference_pin driving_cell; do \
	  $(call expect_status,1,python3 scripts/sdc_standalone.py check tests/cases/sdc_standalone_$$case.sdc,sdc_$$case); \
	done; \
	$(call expect_status,2,python3 scripts/sdc_standalone.py check tests/cases/sdc_standalone_unclosed.sdc,sdc_unclosed); \
	if [ $$failed -ne 0 ]; then echo "standalone-sdc-selftest: a faulty case was not caught"; exit 1; fi
	@echo "standalone-sdc-selftest: every faulty case fails"

FORCE:
