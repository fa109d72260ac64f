# Murphi models of the commit pipeline and the checkpoint protocol

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODELS := ckpt_protocol commit_pipeline

.PHONY: model $(MODELS:%=model-%)

model: $(MODELS:%=model-%)

# generate and compile the checker
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# run it, failing on an error, a time-out or a missing verdict
$(MODELS:%=model-%): model-%: $(MODEL_BUILD)/%
	@echo "model: checking $*"
	@timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $<.log; then \
		grep -A 3 'error trace' $<.log; \
		echo "model: $* FAILED (exit $$status, log $<.log)"; \
		exit 1; \
	fi
	@grep 'states, .* rules fired' $<.log | sed 's/^[[:space:]]*/model: $* /'
