# fallbacks for a make without tools/tools.mk: the open tool takes the same scripts
PNR ?= openroad
PNR_FLAGS ?= -no_init -exit
OPENROAD ?= QT_QPA_PLATFORM=offscreen openroad
OPENROAD_FLAGS ?= -no_init -exit
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SYNTH_NETLIST ?= $(BUILD)/syn/knickpoint_tl_synth.v
FUNC_SDC ?= constraints/knickpoint_tl_func.sdc
# a file of the router's own steps, which the tool set gives
PNR_HOOKS ?=
export PNR_HOOKS

PNR_DIR := $(BUILD)/pnr
PNR_LOGS := $(PNR_DIR)/logs
PLACED_ODB := $(PNR_DIR)/placed.odb
PLACED_DEF := $(PNR_DIR)/placed.def
PLACED_PICTURE := runs/placed.png
PNR_SETTINGS := flow/settings.tcl
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_GDS := $(PNR_DIR)/final.gds
FINAL_PICTURE := runs/layout.png
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LYT := $(KIT)/KLayout/asap7.lyt
KIT_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_MACRO_LEFS := $(foreach macro,fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)
KIT_CELL_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export FLOW_HOME
export RESULTS_DIR := $(PNR_DIR)
export REPORTS_DIR := $(PNR_DIR)/reports
export SYNTH_NETLIST_FILES := $(SYNTH_NETLIST)
export SDC_FILE := $(FUNC_SDC)

.PHONY: place place-picture route gds layout-picture check-floorplan pnr-clean

place: $(PLACED_DEF)

route: $(FINAL_DEF)

gds: $(FINAL_GDS)

layout-picture: $(FINAL_PICTURE)

# each stage keeps a digest of its inputs (its script, the settings, the checkpoint before it and
# the tool's command), rewritten only when its content changes, so that a stage is redone only
# when an input's content changed, whatever the files' dates
define pnr_stage
$(PNR_DIR)/$(1).inputs: $(3) FORCE | $(PNR_LOGS)
	@{ echo '$$(PNR) $$(PNR_FLAGS)'; sha256sum flow/$(1).tcl $(PNR_SETTINGS) $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(4): $(PNR_DIR)/$(1).inputs
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	$$(PNR) $$(PNR_FLAGS) flow/$(1).tcl > $(PNR_LOGS)/$(1).log 2>&1 || { tail -20 $(PNR_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" > $(PNR_LOGS)/$(1).time
	@test -s $$@
	@touch $$@
endef

$(eval $(call pnr_stage,floorplan,$(SYNTH_NETLIST) $(FUNC_SDC),$(SYNTH_NETLIST),floorplan.odb))
$(eval $(call pnr_stage,pdn,$(PNR_DIR)/floorplan.odb flow/pdn_crossings.tcl,$(PNR_DIR)/floorplan.odb flow/pdn_crossings.tcl,pdn.odb))
$(eval $(call pnr_stage,scan_swap,$(PNR_DIR)/pdn.odb,$(PNR_DIR)/pdn.odb,scan_swap.odb))
$(eval $(call pnr_stage,place,$(PNR_DIR)/scan_swap.odb $(FUNC_SDC),$(PNR_DIR)/scan_swap.odb,place.odb))
$(eval $(call pnr_stage,scan_stitch,$(PNR_DIR)/place.odb $(FUNC_SDC),$(PNR_DIR)/place.odb,scan_stitch.odb))
$(eval $(call pnr_stage,spares,$(PNR_DIR)/scan_stitch.odb,$(PNR_DIR)/scan_stitch.odb,spares.odb))
$(eval $(call pnr_stage,place_repair,$(PNR_DIR)/spares.odb $(FUNC_SDC),$(PNR_DIR)/spares.odb,placed.odb))

$(eval $(call pnr_stage,cts,$(PNR_DIR)/placed.odb $(FUNC_SDC) $(PNR_HOOKS),$(PNR_DIR)/placed.odb,cts_tree.odb))
$(eval $(call pnr_stage,scan_reorder,$(PNR_DIR)/cts_tree.odb,$(PNR_DIR)/cts_tree.odb,scan_reorder.odb))
$(eval $(call pnr_stage,cts_repair,$(PNR_DIR)/scan_reorder.odb $(FUNC_SDC),$(PNR_DIR)/scan_reorder.odb,cts.odb))
$(eval $(call pnr_stage,groute,$(PNR_DIR)/cts.odb $(FUNC_SDC),$(PNR_DIR)/cts.odb,grouted.odb))
$(eval $(call pnr_stage,groute_hold,$(PNR_DIR)/grouted.odb $(FUNC_SDC) flow/hold_trim.tcl $(PNR_HOOKS),$(PNR_DIR)/grouted.odb,grouted_hold.odb))
$(eval $(call pnr_stage,route,$(PNR_DIR)/grouted_hold.odb $(FUNC_SDC) $(PNR_HOOKS),$(PNR_DIR)/grouted_hold.odb,routed.odb))
$(eval $(call pnr_stage,grid_fix,$(PNR_DIR)/routed.odb,$(PNR_DIR)/routed.odb,grid_fixed.odb))
$(eval $(call pnr_stage,final,$(PNR_DIR)/grid_fixed.odb $(FUNC_SDC),$(PNR_DIR)/grid_fixed.odb,final.odb))

# the DEF is written with the last checkpoint
$(PLACED_DEF): $(PLACED_ODB)
	@test -s $@

$(FINAL_DEF): $(PNR_DIR)/final.odb
	@test -s $@

# the kit's cell layouts merged into the routed DEF
$(FINAL_GDS): flow/gds_merge.py $(FINAL_DEF)
	$(KLAYOUT_PYTHON) flow/gds_merge.py $(FINAL_DEF) $@ $(KIT_LYT) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) -- $(KIT_CELL_GDS) \
	  > $(PNR_LOGS)/gds.log 2>&1 || { tail -20 $(PNR_LOGS)/gds.log; exit 1; }
	@tail -1 $(PNR_LOGS)/gds.log

$(FINAL_PICTURE): flow/picture.tcl $(FINAL_DEF)
	@mkdir -p $(@D)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(abspath $@) \
	  $(OPENROAD) $(OPENROAD_FLAGS) flow/picture.tcl > $(PNR_LOGS)/final_picture.log 2>&1 || { tail -20 $(PNR_LOGS)/final_picture.log; exit 1; }
	@test -s $@

$(PNR_LOGS):
	mkdir -p $@ $(PNR_DIR)/reports

FORCE:

# the README's picture: cell density, macros and pins, without wires
SMALL_PICTURE := runs/layout_small.png
PICTURE_DIR := $(BUILD)/picture

.PHONY: layout-picture-small

layout-picture-small: $(SMALL_PICTURE)

$(SMALL_PICTURE): flow/picture_small.py $(FINAL_DEF)
	@mkdir -p $(@D) $(PICTURE_DIR)
	$(KLAYOUT_PYTHON) flow/picture_small.py $(FINAL_DEF) $@ $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	  > $(PICTURE_DIR)/layout_small.log 2>&1 || { tail -20 $(PICTURE_DIR)/layout_small.log; exit 1; }
	@tail -1 $(PICTURE_DIR)/layout_small.log

place-picture: $(PLACED_PICTURE)

$(PLACED_PICTURE): flow/picture.tcl $(PLACED_DEF)
	@mkdir -p $(@D)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(abspath $@) \
	  $(OPENROAD) $(OPENROAD_FLAGS) flow/picture.tcl > $(PNR_LOGS)/picture.log 2>&1 || { tail -20 $(PNR_LOGS)/picture.log; exit 1; }
	@test -s $@

# the placed design must pass, and the same design with the faults of the case must fail with
# misses (status 1), not stop unread (status 2)
FLOORPLAN_FAULTS := tests/cases/floorplan_faults.tcl

check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) $(OPENROAD) $(OPENROAD_FLAGS) scripts/check_floorplan.tcl \
	  > $(PNR_LOGS)/check_floorplan.log 2>&1 || { grep -E '^(miss|error)' $(PNR_LOGS)/check_floorplan.log; exit 1; }
	@tail -1 $(PNR_LOGS)/check_floorplan.log
	@status=0; CHECK_DEF=$(PLACED_DEF) CHECK_EDITS=$(FLOORPLAN_FAULTS) $(OPENROAD) $(OPENROAD_FLAGS) \
	  scripts/check_floorplan.tcl > $(PNR_LOGS)/check_floorplan_faults.log 2>&1 || status=$$?; \
	grep -E '^(miss|error)' $(PNR_LOGS)/check_floorplan_faults.log | head -20; \
	if [ $$status -ne 1 ]; then echo "check-floorplan: the faulty case gave status $$status, not 1"; exit 1; fi
	@echo "check-floorplan: the placed design passes and the faulty case fails"

pnr-clean:
	rm -rf $(PNR_DIR)/*.odb $(PNR_DIR)/*.def $(PNR_DIR)/*.inputs $(PNR_LOGS)
