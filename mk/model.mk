# Murphi models of the completion protocol and the steering pipeline (rumur, outside CI)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_FAULT ?= 0
MODEL_CC ?= cc

MODEL_NAMES = npb_messages npb_steer
MODEL_FLAGS_npb_messages = --deadlock-detection off
MODEL_FLAGS_npb_steer =

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# MODEL_FAULT=N brings back the rejected rule N of a model, so that its
# counterexample is printed and the target fails.
$(addprefix model-,$(MODEL_NAMES)): model-%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT: 0;$$/  FAULT: $(MODEL_FAULT);/' $< > $(MODEL_BUILD)/$*.m
	grep -q '^  FAULT: $(MODEL_FAULT);$$' $(MODEL_BUILD)/$*.m
	rumur --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v -e 'states explored in' -e 'liveness constraints proved' -e '^[[:space:]]*$$' $(MODEL_BUILD)/$*.log > $(MODEL_BUILD)/$*.summary; \
	if [ $$status -eq 124 ]; then tail -n 5 $(MODEL_BUILD)/$*.summary; echo "$*: did not finish in $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then cat $(MODEL_BUILD)/$*.summary; echo "$*: error found"; exit 1; fi; \
	tail -n 4 $(MODEL_BUILD)/$*.summary; \
	grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "$*: no verdict in the log"; exit 1; }
