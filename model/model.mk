# MODEL CHECKING
MODEL_DIR := model
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-message model-pipeline model-mesh-rule

model: model-message model-pipeline model-mesh-rule

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/sf_message_no_mesh_rule.m: $(MODEL_DIR)/sf_message.m | $(MODEL_OUT)
	sed 's/^  MESH_RULE: true;/  MESH_RULE: false;/' $< > $@
	grep -q '^  MESH_RULE: false;' $@

$(MODEL_OUT)/%.c: $(MODEL_DIR)/%.m | $(MODEL_OUT)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/sf_message_no_mesh_rule.c: $(MODEL_OUT)/sf_message_no_mesh_rule.m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that passes must end with exit 0 and the verifier's own summary.
model-message model-pipeline: model-%: $(MODEL_OUT)/sf_%
	timeout $(MODEL_LIMIT) $< > $<.log 2>&1; echo "exit $$?" >> $<.log
	grep -A3 '^State Space Explored' $<.log
	grep -q '^exit 0$$' $<.log
	grep -q 'No error found' $<.log

# Without the mesh rule the presence check must fail.
model-mesh-rule: $(MODEL_OUT)/sf_message_no_mesh_rule
	timeout $(MODEL_LIMIT) $< > $<.log 2>&1; echo "exit $$?" >> $<.log
	grep -E '^Rule|failed' $<.log
	grep -q '^exit 1$$' $<.log
	grep -q 'invariant "presence covers every holder" failed' $<.log
