MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 12
MODEL_TIMEOUT ?= 300
MODELS := replay txpipe replay-write

.PHONY: model $(addprefix model-,$(MODELS)) model-replay-off

model: $(addprefix model-,$(MODELS)) model-replay-off

# stepping A1 settings of REPLAY_TIMEOUT, as copies of replay.m with its setting constants changed
$(MODEL_DIR)/replay-off.m: model/replay.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  TIMEOUT_OFF : false;$$/  TIMEOUT_OFF : true;/' $< > $@
	grep -q '^  TIMEOUT_OFF : true;$$' $@

$(MODEL_DIR)/replay-write.m: $(MODEL_DIR)/replay-off.m
	sed 's/^  NONZERO_WRITE : false;$$/  NONZERO_WRITE : true;/' $< > $@
	grep -q '^  NONZERO_WRITE : true;$$' $@

$(MODEL_DIR)/%.m: model/%.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

# a verifier exits non-zero on any error, and timeout exits 124 when a run passes five minutes
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --colour off --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	sed -n '/State Space Explored/,$$p' $(MODEL_DIR)/$*.log

# the time-out-off run must stop on a deadlock whose last loss is a block flit, and runs on one
# thread so that the search stays breadth first and the trace is the shortest
model-replay-off: $(MODEL_DIR)/replay-off.m
	rumur --threads 1 --colour off --output $(MODEL_DIR)/replay-off.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/replay-off $(MODEL_DIR)/replay-off.c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/replay-off > $(MODEL_DIR)/replay-off.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { tail -n 40 $(MODEL_DIR)/replay-off.log; exit 1; }
	grep -q '^[[:space:]]*1 error(s) found' $(MODEL_DIR)/replay-off.log
	test "$$(awk '/error trace for the error/ { getline; getline; print; exit }' $(MODEL_DIR)/replay-off.log)" \
	  = "$$(printf '\tdeadlock')"
	test "$$(sed -n 's/^Rule "\(.* loses .*\)" fired\.$$/\1/p' $(MODEL_DIR)/replay-off.log | tail -n 1)" \
	  = 'ltx loses a flit'
	sed -n '/State Space Explored/,$$p' $(MODEL_DIR)/replay-off.log
