# included after eco/eco.mk and eco/a1.mk, whose kit update, hooks and A1 folder it uses
A1_DIR ?= $(BUILD)/a1
A1_ECO_DIR ?= $(A1_DIR)/eco
A1_ECO_START ?= $(ECO_DIR)/final.odb
A1_REFERENCE ?= $(A1_DIR)/syn/knickpoint_tl_synth.v

A1_ECO_LOGS := $(A1_ECO_DIR)/logs
A1_ECO_DEF := $(A1_ECO_DIR)/final.def
A1_ECO_GDS := $(A1_ECO_DIR)/final.gds
A1_ECO_ENV = RESULTS_DIR=$(A1_ECO_DIR) REPORTS_DIR=$(A1_ECO_DIR)/reports KIT_UPDATE=$(KIT_UPDATE) \
             PNR_HOOKS=$(PNR_HOOKS) ECO_HOOKS=$(ECO_HOOKS) A1_NETLIST=$(A1_REFERENCE)

.PHONY: a1-eco a1-eco-clean

a1-eco: $(A1_ECO_DEF) $(A1_ECO_GDS)

# A0's database is copied, and neither it nor the reference netlist is a prerequisite, so that
# the change never rebuilds A0 or resynthesizes A1 into their folders
$(A1_ECO_DIR)/a0.inputs: FORCE | $(A1_ECO_LOGS)
	@test -s $(A1_ECO_START) || { echo "a1-eco: A0's database $(A1_ECO_START) is missing"; exit 1; }
	@sha256sum $(A1_ECO_START) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(A1_ECO_DIR)/a0.odb: $(A1_ECO_DIR)/a0.inputs
	cp $(A1_ECO_START) $@

# the stage is redone when its script, the settings, the updated kit, the hooks, A0's database or
# the reference netlist changes content
$(A1_ECO_DIR)/a1_eco.inputs: $(A1_ECO_DIR)/a0.odb $(ECO_INPUTS) FORCE | $(A1_ECO_LOGS)
	@test -s $(A1_REFERENCE) || { echo "a1-eco: A1's reference netlist $(A1_REFERENCE) is missing (make a1-synth)"; exit 1; }
	@{ echo '$(PNR) $(PNR_FLAGS)'; sha256sum eco/a1_eco.tcl $(ECO_COMMON) $(A1_ECO_DIR)/a0.odb $(A1_REFERENCE) \
	  $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(A1_ECO_DIR)/final.odb: $(A1_ECO_DIR)/a1_eco.inputs
	@echo "eco stage a1_eco"
	@start=$$(date +%s); \
	$(A1_ECO_ENV) $(PNR) $(PNR_FLAGS) eco/a1_eco.tcl > $(A1_ECO_LOGS)/a1_eco.log 2>&1 \
	  || { tail -20 $(A1_ECO_LOGS)/a1_eco.log; exit 1; }; \
	echo "a1_eco: $$(( $$(date +%s) - start )) s" > $(A1_ECO_LOGS)/a1_eco.time
	@grep -E '^a1: (spare |stepping|touched|changed|held)|^a1_final| slack (slow|fast):|^(cells|router violations)' \
	  $(A1_ECO_LOGS)/a1_eco.log || true
	@cat $(A1_ECO_LOGS)/a1_eco.time
	@test -s $@
	@touch $@

$(A1_ECO_DIR)/final.v $(A1_ECO_DIR)/final.spef $(A1_ECO_DEF): $(A1_ECO_DIR)/final.odb
	@test -s $@

# the kit's cell layouts merged into A1's DEF
$(A1_ECO_GDS): flow/gds_merge.py $(A1_ECO_DEF)
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/gds_merge.py $(A1_ECO_DEF) $@ $(KIT_LYT) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) \
	  -- $(KIT_CELL_GDS) > $(A1_ECO_LOGS)/gds.log 2>&1 || { tail -20 $(A1_ECO_LOGS)/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" > $(A1_ECO_LOGS)/gds.time
	@tail -1 $(A1_ECO_LOGS)/gds.log

$(A1_ECO_LOGS):
	mkdir -p $@ $(A1_ECO_DIR)/reports

a1-eco-clean:
	rm -rf $(A1_ECO_DIR)

# A1's netlist against A1's RTL in the patched copy, as equiv-eco for A0
.PHONY: equiv-a1 a1-route-gate a1-views

equiv-a1: $(A1_ECO_DEF)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(A1_ECO_DIR)/final.v EQUIV_STAGES=$(A1_DIR)/syn/stages \
	  EQUIV_RUN=a1_final EQUIV_SOURCES=$(A1_SRC)

# router markers, opens and antennas of the changed nets' route
a1-route-gate: $(A1_ECO_DEF)
	python3 scripts/count_gate.py $(A1_ECO_DIR)/reports/route_summary.rpt router_violations $(PENDING)
	python3 scripts/count_gate.py $(A1_ECO_DIR)/reports/route_summary.rpt wiring_faults $(PENDING)
	python3 scripts/count_gate.py $(A1_ECO_DIR)/reports/route_summary.rpt antenna_violations $(PENDING)

# hand-off views of A1, timed with the kit update's Liberty files and extraction rules
a1-views: $(A1_ECO_DEF) $(A1_ECO_GDS)
	$(MAKE) --no-print-directory view VIEW_NAME=a1 VIEW_ODB=$(A1_ECO_DIR)/final.odb VIEW_DEF=$(A1_ECO_DEF) \
	  VIEW_GDS=$(A1_ECO_GDS) VIEW_SPEF_RULES=$(ECO_SPEF_RULES) VIEW_LIBS="$(strip $(ECO_LIBS))"
