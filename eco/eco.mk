# included after flow/flow.mk, whose exports, hooks and kit views it uses
# the frozen design as routed, before flow/grid_fix.tcl mends its supply grid: the ECO mends
# its own grid at its end (eco/eco_grid_fix.tcl)
ECO_START ?= $(BUILD)/pnr/routed.odb
ECO_DIR ?= $(BUILD)/eco
KIT_UPDATE ?= $(BUILD)/kit
ECO_HOOKS ?=

ECO_LOGS := $(ECO_DIR)/logs
ECO_DEF := $(ECO_DIR)/final.def
ECO_GDS := $(ECO_DIR)/final.gds
ECO_COMMON := eco/eco_common.tcl flow/settings.tcl

# the updated kit, by path: SS and FF cell Liberty of every threshold, the don't-use list and
# the scaled wire capacitance
ECO_KIT_GROUPS := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123
ECO_KIT_LIBS := $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,\
  $(patsubst %,$(KIT_UPDATE)/lib/asap7sc7p5t_%.lib,$(subst %,$(vt)_$(corner),$(ECO_KIT_GROUPS)))))
ECO_KIT_FILES := $(KIT_UPDATE)/banned_cells.txt $(KIT_UPDATE)/dont_use.tcl $(KIT_UPDATE)/setRC.tcl \
                 $(KIT_UPDATE)/rcx_patterns.rules $(ECO_KIT_LIBS)
ECO_INPUTS = $(ECO_KIT_FILES) $(FUNC_SDC) $(PNR_HOOKS) $(ECO_HOOKS)

ECO_ENV = RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports KIT_UPDATE=$(KIT_UPDATE) \
          PNR_HOOKS=$(PNR_HOOKS) ECO_HOOKS=$(ECO_HOOKS)

.PHONY: eco eco-route eco-clean

eco: $(ECO_DEF) $(ECO_GDS)

eco-route: $(ECO_DIR)/eco_route.odb

# The start database is copied, so that a later run of the flow leaves the ECO's start alone.
# It is no prerequisite, because the ECO must never run the flow into its folder.
$(ECO_DIR)/frozen.inputs: FORCE | $(ECO_LOGS)
	@test -s $(ECO_START) || { echo "eco: the start database $(ECO_START) is missing"; exit 1; }
	@sha256sum $(ECO_START) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/frozen.odb: $(ECO_DIR)/frozen.inputs
	cp $(ECO_START) $@

# each stage keeps a digest of its script, the settings, the updated kit, the hooks and the
# database before it, and is redone only when one of them changes content
define eco_stage
$(ECO_DIR)/$(1).inputs: $(2) $(ECO_INPUTS) FORCE | $(ECO_LOGS)
	@{ echo '$$(PNR) $$(PNR_FLAGS)'; sha256sum eco/$(1).tcl $(ECO_COMMON) $(2) $(ECO_INPUTS); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/$(3): $(ECO_DIR)/$(1).inputs
	@echo "eco stage $(1)"
	@start=$$$$(date +%s); \
	$(ECO_ENV) $$(PNR) $$(PNR_FLAGS) eco/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" > $(ECO_LOGS)/$(1).time
	@grep -E ' slack (slow|fast):|^(cells|other changes|banned instances|replaced|touched nets|router violations)' $(ECO_LOGS)/$(1).log || true
	@cat $(ECO_LOGS)/$(1).time
	@test -s $$@
	@touch $$@
endef

$(eval $(call eco_stage,eco_swap,$(ECO_DIR)/frozen.odb,eco_swap.odb))
$(eval $(call eco_stage,eco_repair,$(ECO_DIR)/eco_swap.odb,eco_repair.odb))
$(eval $(call eco_stage,eco_route,$(ECO_DIR)/eco_repair.odb,eco_route.odb))
$(eval $(call eco_stage,eco_grid_fix,$(ECO_DIR)/eco_route.odb flow/grid_fix.tcl,eco_grid_fixed.odb))
$(eval $(call eco_stage,eco_final,$(ECO_DIR)/eco_grid_fixed.odb,final.odb))

$(ECO_DEF): $(ECO_DIR)/final.odb
	@test -s $@

# the kit's cell layouts merged into the ECO's DEF
$(ECO_GDS): flow/gds_merge.py $(ECO_DEF)
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/gds_merge.py $(ECO_DEF) $@ $(KIT_LYT) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) -- $(KIT_CELL_GDS) \
	  > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" > $(ECO_LOGS)/gds.time
	@tail -1 $(ECO_LOGS)/gds.log

$(ECO_LOGS):
	mkdir -p $@ $(ECO_DIR)/reports

eco-clean:
	rm -rf $(ECO_DIR)

# the ECO layout's hold cells by class (flow/reports.mk), timed with the kit update's Liberty files
.PHONY: eco-hold-table

eco-hold-table: $(ECO_DEF)
	$(call hold_table,$(ECO_DIR),frozen eco_swap eco_repair eco_route,$(KIT_DIR),$(HOLD_ECO_POWER))
