# Protocol models

MODEL_BUILD := build/model
MODEL_RUMUR := rumur --threads 4 --colour off
MODEL_CC := gcc -O2 -mcx16 -std=gnu11 -pthread

.PHONY: model
model: $(MODEL_BUILD)/reseq_messages $(MODEL_BUILD)/reseq_pipeline
	@echo "model: checking reseq_messages"
	$(MODEL_BUILD)/reseq_messages
	@echo "model: checking reseq_pipeline"
	$(MODEL_BUILD)/reseq_pipeline
	@echo "model: both models pass"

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
