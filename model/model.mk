MODEL_DIR := build/model
MODEL_NAMES := cmd_path lane_pipeline
MODEL_RUMUR_FLAGS := --threads 4 --deadlock-detection off

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).c $(MODEL_DIR)/$(name).verifier)

model: $(addprefix model-,$(MODEL_NAMES))

# the verifier exits non-zero on an error, an unreached cover or an unproved liveness
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_DIR)/%.verifier
	TMPDIR=/tmp $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 80 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log || { tail -n 80 $(MODEL_DIR)/$*.log; exit 1; }
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<
