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
