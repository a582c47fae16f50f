# Protocol models

MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4 --colour off
MODEL_CC := gcc -O2 -mcx16 -std=gnu11 -pthread
MODEL_NAMES := reseq_messages reseq_pipeline
MODEL_LIMIT := 300

# Run every model even when one fails, then fail if any did. A model that
# runs past five minutes counts as failed.
.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name, log in $(MODEL_BUILD)/$$name.log"; \
	  result=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || result=$$?; \
	  grep -E '^\s+(deadlock|Assertion failed|Invariant|.*read of undefined|cover .* not hit)|states, .* rules fired|No error found|error\(s\) found' $(MODEL_BUILD)/$$name.log | sed "s/^/model: $$name: /" || true; \
	  if [ $$result -eq 124 ]; then \
	    echo "model: $$name: time-out after $(MODEL_LIMIT) s"; \
	  fi; \
	  if [ $$result -ne 0 ]; then \
	    failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "model: FAILED:$$failed"; \
	  exit 1; \
	fi; \
	echo "model: both models pass"

# The message model repeats its last step once traffic is over, so only a
# state without any successor counts as a deadlock there.
$(MODEL_BUILD)/reseq_messages.c: model/reseq_messages.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/reseq_pipeline.c: model/reseq_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<
