# Clock request proof of the line engines

GATE_ENGINES := e1_tx_engine e1_rx_engine

# Registers that change in a cycle without a clock request
# The gated engine keeps their old value. Each is read only after an edge that the engine requests,
# which loads it again, and ones_count is cleared in the settle cycles. The equivalence of each gated
# engine with the same engine clocked in every cycle, from reset, covers them at the outputs.
GATE_STALE_e1_tx_engine :=
GATE_STALE_e1_rx_engine := at_limit data_bit ones_count store_window stored_next

# Drop one term of each clock request for the self-test
GATE_DAMAGE_e1_tx_engine := s/ || plan_due;/;/
GATE_DAMAGE_e1_rx_engine := s/ || crc_busy;/;/

GATE_DAMAGED_DIR := $(CHECK_DIR)/gate_damaged

.PHONY: gate_proof gate_proof-selftest

gate_proof:
	@echo "gate_proof: $(GATE_ENGINES)"
	@status=0; \
	$(foreach engine,$(GATE_ENGINES), \
	    ( $(call check_log,gate_proof_$(engine),gate,formal/gate_proof.sh . $(engine) $(GATE_STALE_$(engine))) ) || status=1;) \
	$(MAKE) --no-print-directory engine_equivalence || status=1; \
	exit $$status

# Prove a copy of each engine without one term of its clock request, which must fail the held proof
gate_damaged_run = rm -rf $(GATE_DAMAGED_DIR)/$(1) && mkdir -p $(GATE_DAMAGED_DIR)/$(1) && \
  cp -r formal rtl $(GATE_DAMAGED_DIR)/$(1)/ && \
  sed -i '$(GATE_DAMAGE_$(1))' $(GATE_DAMAGED_DIR)/$(1)/rtl/$(1).sv && \
  ! cmp -s rtl/$(1).sv $(GATE_DAMAGED_DIR)/$(1)/rtl/$(1).sv && \
  formal/gate_proof.sh $(GATE_DAMAGED_DIR)/$(1) $(1) $(GATE_STALE_$(1))

gate_proof-selftest:
	@echo "gate_proof-selftest: $(GATE_ENGINES), each without one term of its clock request"
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach engine,$(GATE_ENGINES), \
	    echo "gate_proof-selftest: $(engine) with '$(GATE_DAMAGE_$(engine))'"; \
	    ( $(call gate_damaged_run,$(engine)) ) > $(CHECK_DIR)/gate_proof-selftest_$(engine).log 2>&1 || true; \
	    if grep '^gate: FAIL $(engine) held proof' $(CHECK_DIR)/gate_proof-selftest_$(engine).log; then \
	        echo "gate_proof-selftest: the damaged $(engine) failed the held proof, as it must"; \
	    else \
	        echo "gate_proof-selftest: the damaged $(engine) did not fail the held proof"; status=1; \
	    fi;) \
	exit $$status
