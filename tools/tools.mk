BUILD ?= build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow

# tools
SYNTH := gatesyn
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -exit -threads $(THREADS)
OPENROAD := QT_QPA_PLATFORM=offscreen openroad
OPENROAD_FLAGS := -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy sim
SIM_FLAGS := --threads $(THREADS) --build-threads $(THREADS)
EQUIV := eqcheck
EQUIV_FLAGS := --threads $(THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl

# slow corner Liberty, uncompressed under the build folder
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_DIR := $(BUILD)/syn/lib
CELL_GROUPS := SIMPLE_%_SS_nldm_211120 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120 \
               INVBUF_%_SS_nldm_220122 SEQ_%_SS_nldm_220123
SLOW_CELL_LIBS := $(foreach vt,LVT SLVT,$(patsubst %,$(LIB_DIR)/asap7sc7p5t_%.lib,$(subst %,$(vt),$(CELL_GROUPS))))
# RVT is read only for the board driver and the instantiated clock gate
SLOW_RVT_LIBS := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MACRO_LIBS := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib \
              $(LIB_DIR)/fakeregfile_64x64.lib
SLOW_LIBS := $(SLOW_CELL_LIBS) $(SLOW_RVT_LIBS) $(MACRO_LIBS)

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
LEF_FILES := $(KIT_LEF)/asap7_tech_1x_201209.lef \
             $(foreach vt,L SL R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeregfile_128x64.lef \
             $(KIT_LEF)/fakeregfile_64x64.lef

# synthesis
HEADER_LANES ?= 4
SYNTH_DIR := $(BUILD)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/knickpoint_tl_synth.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_SOURCES := rtl/tl_pkg.sv $(filter-out rtl/tl_pkg.sv,$(wildcard rtl/*.sv))
FUNC_SDC := constraints/knickpoint_tl_func.sdc
SHIFT_SDC := constraints/knickpoint_tl_shift.sdc

.PHONY: synth synth-lanes synth-paths

synth: $(SYNTH_NETLIST)

# the netlist is redone when the content of an input changes, whatever the files' dates
$(SYNTH_DIR)/synth.inputs: tools/synth.tcl $(SYNTH_SOURCES) $(FUNC_SDC) $(SLOW_LIBS) FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ echo '$(SYNTH) $(HEADER_LANES) $(THREADS)'; sha256sum tools/synth.tcl $(SYNTH_SOURCES) $(FUNC_SDC) $(SLOW_LIBS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(HEADER_LANES) $(THREADS) $(SLOW_LIBS) \
	  2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@
	@touch $@

# trial netlists at fewer header lanes, beside the built one
synth-lanes: $(SLOW_LIBS)
	for lanes in 3 2; do \
	  mkdir -p $(SYNTH_DIR)/lanes$$lanes; \
	  $(SYNTH) tools/synth.tcl $(SYNTH_DIR)/lanes$$lanes $$lanes $(THREADS) $(SLOW_LIBS) \
	    2>&1 | tee $(SYNTH_DIR)/lanes$$lanes/synth.log; \
	done

# worst setup paths of the netlist at the slow corner, with ideal clocks
synth-paths: $(SYNTH_NETLIST)
	LEF_FILES="$(LEF_FILES)" SLOW_LIBS="$(SLOW_LIBS)" NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) \
	  $(OPENROAD) $(OPENROAD_FLAGS) scripts/report_synth_paths.tcl 2>&1 | grep -v 'STA-1212' > $(SYNTH_DIR)/paths.log
