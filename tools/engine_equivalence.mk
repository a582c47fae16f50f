# Each line engine with stale registers, behind its clock gate, against the same engine clocked in
# every cycle, from reset. The reference is the free-running engine written as word-level cells; the
# gated one is synthesized with its gate cell. Engines whose every register holds without a clock
# request (gate_proof) need no such proof.

ENGINE_EQUIVALENCE_DIR := $(EQUIVALENCE_ROOT)/engines
ENGINE_EQUIVALENCE_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ENGINE_EQUIVALENCE := $(foreach engine,$(GATE_ENGINES),$(if $(strip $(GATE_STALE_$(engine))),$(engine)))
ENGINE_FILES_e1_rx_engine := rtl/iwf_pkg.sv rtl/fcs_update.sv rtl/sync_2ff.sv rtl/clock_gate.sv rtl/e1_rx_engine.sv \
  formal/e1_rx_engines.sv
ENGINE_FREE_e1_rx_engine := e1_rx_free
ENGINE_GATED_e1_rx_engine := e1_rx_gated

.PHONY: engine_equivalence
engine_equivalence: $(foreach engine,$(ENGINE_EQUIVALENCE),$(ENGINE_EQUIVALENCE_DIR)/$(engine)/equivalent)
	@echo "engine_equivalence: $(words $(ENGINE_EQUIVALENCE)) engines with stale registers proved equal to their free-running selves"

# eqcheck runs in the resolved folder with its inputs one level below, as in equivalence.mk
$(ENGINE_EQUIVALENCE_DIR)/%/equivalent: $$(ENGINE_FILES_$$*) tools/engine_synth.tcl tools/eqcheck_engine.yaml tools/engine_equivalence.mk
	@test -n "$(ENGINE_FREE_$*)" || { echo "engine_equivalence: no wrappers named for $*"; exit 1; }
	@echo "engine_equivalence: $* behind its gate against $* clocked in every cycle"
	rm -rf $(@D)
	mkdir -p $(@D)/in/lib
	cp $(ENGINE_EQUIVALENCE_LIB) $(@D)/in/lib/
	gatesyn ref --top $(ENGINE_FREE_$*) --names slang --lib $(ENGINE_EQUIVALENCE_LIB) \
	    --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(ENGINE_FILES_$*)
	ENGINE_LIB=$(ENGINE_EQUIVALENCE_LIB) ENGINE_TOP=$(ENGINE_GATED_$*) ENGINE_FILES="$(ENGINE_FILES_$*)" \
	    ENGINE_NETLIST=$(@D)/in/net.v gatesyn tools/engine_synth.tcl > $(@D)/synth.log 2>&1
	@grep -q 'sg13g2_slgcp_1' $(@D)/in/net.v || { echo "engine_equivalence: the gated $* has no gate cell"; exit 1; }
	sed -e 's/FREE_TOP/$(ENGINE_FREE_$*)/' -e 's/GATED_TOP/$(ENGINE_GATED_$*)/' tools/eqcheck_engine.yaml > $(@D)/job.yaml
	cd $$(readlink -f $(@D)) && eqcheck --config job.yaml
	@echo "engine_equivalence: $* behind its gate equals $* clocked in every cycle"
	touch $@

# Self-test on a receive engine that never asks for an edge when its settings change
# With that term gone, the gated engine keeps its settle register at reset after the link is
# enabled, so it never sees a line bit, and a short frame ending in an abort shows at count_abort.
# Taking out crc_busy instead, as gate_proof-selftest does, shows only with a slow line clock and a
# frame whose FCS checks, and the search gave no answer within a 300 s budget.
ENGINE_SELFTEST_DIR := $(EQUIVALENCE_ROOT)/engines_damaged/e1_rx_engine
ENGINE_SELFTEST_DAMAGE := s/ || setting_change;/;/
ENGINE_SELFTEST_FILES := $(subst rtl/e1_rx_engine.sv,$(ENGINE_SELFTEST_DIR)/rtl/e1_rx_engine.sv,$(ENGINE_FILES_e1_rx_engine))

.PHONY: engine_equivalence-selftest
engine_equivalence-selftest:
	@echo "engine_equivalence-selftest: e1_rx_engine with '$(ENGINE_SELFTEST_DAMAGE)' must differ from itself clocked in every cycle"
	rm -rf $(ENGINE_SELFTEST_DIR)
	mkdir -p $(ENGINE_SELFTEST_DIR)/in/lib $(ENGINE_SELFTEST_DIR)/rtl
	cp $(ENGINE_EQUIVALENCE_LIB) $(ENGINE_SELFTEST_DIR)/in/lib/
	sed '$(ENGINE_SELFTEST_DAMAGE)' rtl/e1_rx_engine.sv > $(ENGINE_SELFTEST_DIR)/rtl/e1_rx_engine.sv
	! cmp -s rtl/e1_rx_engine.sv $(ENGINE_SELFTEST_DIR)/rtl/e1_rx_engine.sv
	gatesyn ref --top e1_rx_free --names slang --lib $(ENGINE_EQUIVALENCE_LIB) \
	    --findings $(ENGINE_SELFTEST_DIR)/in/ref.findings -o $(ENGINE_SELFTEST_DIR)/in/ref.v $(ENGINE_SELFTEST_FILES)
	ENGINE_LIB=$(ENGINE_EQUIVALENCE_LIB) ENGINE_TOP=e1_rx_gated ENGINE_FILES="$(ENGINE_SELFTEST_FILES)" \
	    ENGINE_NETLIST=$(ENGINE_SELFTEST_DIR)/in/net.v gatesyn tools/engine_synth.tcl > $(ENGINE_SELFTEST_DIR)/synth.log 2>&1
	@grep -q 'sg13g2_slgcp_1' $(ENGINE_SELFTEST_DIR)/in/net.v || { echo "engine_equivalence-selftest: the gated copy has no gate cell"; exit 1; }
	sed -e 's/FREE_TOP/e1_rx_free/' -e 's/GATED_TOP/e1_rx_gated/' -e 's/^threads: .*/threads: $(THREADS)/' \
	    tools/eqcheck_engine.yaml > $(ENGINE_SELFTEST_DIR)/job.yaml
	echo "trace_vcd: 'difference.vcd'" >> $(ENGINE_SELFTEST_DIR)/job.yaml
	@cd $$(readlink -f $(ENGINE_SELFTEST_DIR)) && result=0 && { eqcheck --config job.yaml > eqcheck.out 2>&1 || result=$$?; } ; \
	grep 'Found difference\|Verdict' eqcheck.out || true; \
	verdict=$$(python3 -c 'import json; print(json.load(open("report.json"))["verdict"])' 2>/dev/null); \
	if [[ $$result -eq 1 && $$verdict == NOT-EQUIVALENT && -s difference.vcd ]]; then \
	    echo "engine_equivalence-selftest: $$(python3 -c 'import json; print(json.load(open("report.json"))["why"])')"; \
	    echo "engine_equivalence-selftest: the damaged engine gave a counterexample (exit 1), as it must"; \
	else \
	    echo "engine_equivalence-selftest: FAIL the damaged engine gave exit $$result ($${verdict:-no report}) and no counterexample"; exit 1; \
	fi
