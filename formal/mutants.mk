# Mutant miters

# Survivors proved equal to the design, and the observable mutant of the same register that the
# proof must reject
MUTANT_PROOFS := 4-written
MUTANT_OBSERVABLE := 4-allocate 94-stopped

# Survivors whose miter has no answer yet, 91 with receive engine 8 and 94 with its clock gate
# modelled as an enable. The target fails until PDR closes both.
MUTANT_OPEN := 91 94

# Survivors that differ at their module's outputs, each owed a test
# Survivor 4 differs only in desc_wdata[0] while desc_request is low or that bit is masked, which
# the descriptor memory never takes. 4-written proves it with that word compared as written.
# Survivor 91 differs at the pool writer's outputs when status_end[8] is free.
MUTANT_TRACES := 4 9 91-writer

MUTANT_SECONDS ?= 1200

.PHONY: mutant_proof mutant_proof-selftest mutant_open mutant_trace mutant_trace-selftest mutant_scenario mutant_scenario-selftest

mutant_proof:
	@echo "mutant_proof: $(MUTANT_PROOFS)"
	@mkdir -p $(CHECK_DIR)
	@set +e; status=0; \
	for name in $(MUTANT_PROOFS); do \
	    formal/mutant_miter.sh $$name $(MUTANT_SECONDS) 2>&1 | tee $(CHECK_DIR)/mutant_proof_$$name.log; \
	    if [[ $${PIPESTATUS[0]} -eq 0 ]]; then \
	        echo "mutant_proof: $$name proved equal"; \
	    else \
	        echo "mutant_proof: FAIL $$name not proved equal"; status=1; \
	    fi; \
	done; \
	exit $$status

mutant_open:
	@$(MAKE) --no-print-directory mutant_proof MUTANT_PROOFS="$(MUTANT_OPEN)"

mutant_proof-selftest:
	@echo "mutant_proof-selftest: $(MUTANT_OBSERVABLE) must give a counterexample"
	@mkdir -p $(CHECK_DIR)
	@set +e; status=0; \
	for name in $(MUTANT_OBSERVABLE); do \
	    formal/mutant_miter.sh $$name $(MUTANT_SECONDS) > $(CHECK_DIR)/mutant_proof-selftest_$$name.log 2>&1; \
	    result=$$?; \
	    grep '^miter:' $(CHECK_DIR)/mutant_proof-selftest_$$name.log; \
	    if [[ $$result -eq 1 ]]; then \
	        echo "mutant_proof-selftest: $$name gave a counterexample, as it must"; \
	    else \
	        echo "mutant_proof-selftest: FAIL $$name gave no counterexample (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status

mutant_trace:
	@echo "mutant_trace: $(MUTANT_TRACES)"
	@mkdir -p $(CHECK_DIR)
	@set +e; status=0; \
	for name in $(MUTANT_TRACES); do \
	    formal/mutant_miter.sh $$name $(MUTANT_SECONDS) 2>&1 | tee $(CHECK_DIR)/mutant_trace_$$name.log; \
	    result=$${PIPESTATUS[0]}; \
	    if [[ $$result -eq 1 ]]; then \
	        echo "mutant_trace: $$name differs at its outputs, trace in build/formal/mutant_$$name"; \
	    else \
	        echo "mutant_trace: FAIL $$name gave no counterexample (exit $$result)"; status=1; \
	    fi; \
	done; \
	exit $$status

# Run the trace target on a proved survivor, which must fail it
mutant_trace-selftest:
	@echo "mutant_trace-selftest: $(MUTANT_PROOFS) must give no trace"
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory mutant_trace MUTANT_TRACES="$(MUTANT_PROOFS)" > $(CHECK_DIR)/mutant_trace-selftest.log 2>&1; then \
	    echo "mutant_trace-selftest: FAIL the trace target passed on $(MUTANT_PROOFS)"; exit 1; \
	fi; \
	grep '^mutant_trace: FAIL' $(CHECK_DIR)/mutant_trace-selftest.log; \
	echo "mutant_trace-selftest: the trace target failed on $(MUTANT_PROOFS), as it must"

# Replay survivor 9 on the inputs of the run record's case
MUTANT_SCENARIO ?= 9
MUTANT_SCENARIO_DIR = build/formal/mutant_$(MUTANT_SCENARIO)

mutant_scenario:
	@echo "mutant_scenario: mutant $(MUTANT_SCENARIO), links 3 and 5 asking in the same cycle"
	formal/mutant_miter.sh $(MUTANT_SCENARIO) 0
	yosys -q -l $(MUTANT_SCENARIO_DIR)/scenario.log -p "read_rtlil $(MUTANT_SCENARIO_DIR)/outputs.il; \
	    read_verilog -sv formal/link_queues_scenario.sv; hierarchy -top link_queues_scenario; proc; \
	    flatten; setundef -init -zero; setundef -undriven -zero; async2sync; \
	    sim -clock clk -n 12 -zinit -vcd $(MUTANT_SCENARIO_DIR)/scenario.vcd"
	python3 formal/miter_trace.py $(MUTANT_SCENARIO_DIR)/scenario.vcd \
	    --lanes link_enable=1 word_request=1 word_valid=1 frame_ready=1 queued_words=7 | tee $(MUTANT_SCENARIO_DIR)/scenario.txt || true
	@grep -q '^step 6:   differs: frame_ready design {5} mutant {3}' $(MUTANT_SCENARIO_DIR)/scenario.txt && \
	  grep -q '^step 8:   differs: word_valid design {3} mutant {5}' $(MUTANT_SCENARIO_DIR)/scenario.txt && \
	  echo "mutant_scenario: pass, mutant $(MUTANT_SCENARIO) serves link 5 first" || \
	  { echo "mutant_scenario: FAIL the case does not show mutant $(MUTANT_SCENARIO)"; exit 1; }

# Replay the case on a rewrite that keeps the function, which must fail it
mutant_scenario-selftest:
	@echo "mutant_scenario-selftest: 9-same must not show the case"
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory mutant_scenario MUTANT_SCENARIO=9-same > $(CHECK_DIR)/mutant_scenario-selftest.log 2>&1; then \
	    echo "mutant_scenario-selftest: FAIL the case passed on 9-same"; exit 1; \
	fi; \
	grep '^mutant_scenario: FAIL' $(CHECK_DIR)/mutant_scenario-selftest.log; \
	echo "mutant_scenario-selftest: the case failed on 9-same, as it must"
