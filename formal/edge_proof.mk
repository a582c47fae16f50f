# Line edge proof of the receive engine

# Self-test damages: release 2.0's low reset values, and a high reset of the edge flop alone
EDGE_DAMAGES := low_reset edge_flop_high
EDGE_DAMAGE_low_reset := s/RESET_VALUE (2.b10)/RESET_VALUE (0)/; s/line_clock_last <= 1.b1;/line_clock_last <= 0;/
EDGE_DAMAGE_LINES_low_reset := 2
EDGE_DAMAGE_edge_flop_high := s/RESET_VALUE (2.b10)/RESET_VALUE (0)/
EDGE_DAMAGE_LINES_edge_flop_high := 1

EDGE_DAMAGED_DIR := $(CHECK_DIR)/edge_damaged

.PHONY: edge_proof edge_proof-selftest

edge_proof:
	@echo "edge_proof: e1_rx_engine, line clock edges after every release"
	@$(call check_log,edge_proof,edge,formal/edge_proof.sh .)

# Prove a copy of the engine with a damage, which must fail the proof on a bit without its edge
edge_damaged_run = rm -rf $(EDGE_DAMAGED_DIR)/$(1) && mkdir -p $(EDGE_DAMAGED_DIR)/$(1) && \
  cp -r formal rtl $(EDGE_DAMAGED_DIR)/$(1)/ && \
  sed -i '$(EDGE_DAMAGE_$(1))' $(EDGE_DAMAGED_DIR)/$(1)/rtl/e1_rx_engine.sv && \
  test "$$(diff rtl/e1_rx_engine.sv $(EDGE_DAMAGED_DIR)/$(1)/rtl/e1_rx_engine.sv | grep -c '^>')" = $(EDGE_DAMAGE_LINES_$(1)) && \
  formal/edge_proof.sh $(EDGE_DAMAGED_DIR)/$(1)

edge_proof-selftest:
	@echo "edge_proof-selftest: e1_rx_engine with $(EDGE_DAMAGES)"
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(foreach damage,$(EDGE_DAMAGES), \
	    echo "edge_proof-selftest: $(damage), '$(EDGE_DAMAGE_$(damage))'"; \
	    ( $(call edge_damaged_run,$(damage)) ) > $(CHECK_DIR)/edge_proof-selftest_$(damage).log 2>&1 || true; \
	    if grep '^edge: FAIL e1_rx_engine, phantom_bit' $(CHECK_DIR)/edge_proof-selftest_$(damage).log; then \
	        echo "edge_proof-selftest: the engine with $(damage) took a bit without its edge, as it must"; \
	    else \
	        echo "edge_proof-selftest: the engine with $(damage) did not fail on a bit without its edge"; status=1; \
	    fi;) \
	exit $$status
