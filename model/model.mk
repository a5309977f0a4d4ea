MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 12
MODEL_TIMEOUT ?= 300
MODELS := replay txpipe

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# a verifier exits non-zero on any error, and timeout exits 124 when a run passes five minutes
$(addprefix model-,$(MODELS)): model-%: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	sed -n '/State Space Explored/,$$p' $(MODEL_DIR)/$*.log
