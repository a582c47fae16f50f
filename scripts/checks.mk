# Project checks

include tools/sim.mk

LAYOUT ?= openroad -exit
FINAL_DEF ?= $(OUT_DIR)/final.def
FINAL_NETLIST ?= $(OUT_DIR)/final.v
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
export CHECK_DIR

# Set the targets
UTILIZATION_TARGET := 53
UTILIZATION_TOLERANCE := 1.0
CLOCK_INSERTION_NS := 3.5
CLOCK_SKEW_NS := 0.6
HOLD_LIMIT_PCT := 8
SPREAD_LIMIT_NS := 5
IR_LIMIT_PCT := 2
IR_POWER_SCALE := 1.25
IR_SHIFT_PERIOD_NS := 10
IR_DATA_ACTIVITY := 0.5
IR_CORNER := typical

# The hold repair names its buffers hold1, hold2 and so on
HOLD_PATTERN := hold*

# Name the inputs
UTILIZATION_LAYOUT ?= $(OUT_DIR)/place_global.def
SPREAD_LAYOUT ?= $(FINAL_DEF)
CLOCK_LAYOUT ?= $(FINAL_DEF)
HOLD_LAYOUT ?= $(FINAL_DEF)
IR_LAYOUT ?= $(FINAL_DEF)
SCAN_NETLIST ?= $(FINAL_NETLIST)
XCHECK_NETLIST ?= $(FINAL_NETLIST)

SCRIPT_CHECKS := utilization tx_spread clock_tree hold_buffers shift_ir scan_shift reset_xcheck signal_layers spares

# Run a check, keep its log, and pass only on its line "WORD: pass"
check_log = mkdir -p $(CHECK_DIR) && { $(3); } 2>&1 | tee $(CHECK_DIR)/$(1).log && grep -q '^$(2): pass' $(CHECK_DIR)/$(1).log

# Pass only if the check fails a damaged copy with its line "WORD: FAIL"
check_damaged = mkdir -p $(CHECK_DIR) && \
  if { $(3); } > $(CHECK_DIR)/$(1).log 2>&1; then echo "$(1): the damaged copy passed"; exit 1; fi && \
  grep '^$(2): FAIL' $(CHECK_DIR)/$(1).log && echo "$(1): the damaged copy failed, as it must"

.PHONY: script-checks scripts-selftest $(SCRIPT_CHECKS) $(addsuffix -selftest,$(SCRIPT_CHECKS)) reset_xcheck_gate-selftest

script-checks:
	@status=0; \
	for check in $(SCRIPT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "script-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

scripts-selftest:
	@status=0; \
	for check in $(SCRIPT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check-selftest || { echo "scripts-selftest: $$check-selftest failed"; status=1; }; \
	done; \
	exit $$status

# Check utilization at placement
utilization_run = UTILIZATION_LAYOUT=$(1) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
  UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(LAYOUT) scripts/utilization.tcl

utilization: $(UTILIZATION_LAYOUT)
	@echo "utilization: $<$(PLACED_NOTE)"
	$(call check_log,utilization,utilization,$(call utilization_run,$<))

utilization-selftest: $(UTILIZATION_LAYOUT)
	@echo "utilization-selftest: $< without half of its rows"
	python3 scripts/damage.py rows $< $(CHECK_DIR)/damaged_rows.def
	$(call check_damaged,utilization-selftest,utilization,$(call utilization_run,$(CHECK_DIR)/damaged_rows.def))

# Check the E1 transmit pin spread at each corner
spread_run = SPREAD_LAYOUT=$(1) SPREAD_CORNER=$(2) SPREAD_LIMIT_NS=$(SPREAD_LIMIT_NS) \
  $(LAYOUT) scripts/tx_pin_spread.tcl

tx_spread: $(SPREAD_LAYOUT)
	@echo "tx_spread: $<"
	@status=0; \
	for corner in slow fast; do \
	    ( $(call check_log,tx_spread_$$corner,spread,$(call spread_run,$<,$$corner)) ) || status=1; \
	done; \
	exit $$status

tx_spread-selftest: $(SPREAD_LAYOUT)
	@echo "tx_spread-selftest: $< with a weak pad on e1_tx_data[0]"
	python3 scripts/damage.py weak-pad $< $(CHECK_DIR)/damaged_pad.def
	$(call check_damaged,tx_spread-selftest,spread,$(call spread_run,$(CHECK_DIR)/damaged_pad.def,slow))

# Check clock insertion delay and skew in each mode at each corner. CLOCK_SPEF_SLOW,
# CLOCK_SPEF_FAST, SPREAD_SPEF_SLOW and SPREAD_SPEF_FAST can name extracted parasitics.
clock_run = CLOCK_LAYOUT=$(1) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_INSERTION_NS=$(CLOCK_INSERTION_NS) \
  CLOCK_SKEW_NS=$(CLOCK_SKEW_NS) $(LAYOUT) scripts/clock_tree.tcl

clock_tree: $(CLOCK_LAYOUT)
	@echo "clock_tree: $<"
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        ( $(call check_log,clock_$${mode}_$$corner,clock,$(call clock_run,$<,$$mode,$$corner)) ) || status=1; \
	    done; \
	done; \
	exit $$status

clock_tree-selftest: $(CLOCK_LAYOUT)
	@echo "clock_tree-selftest: $< with delay cells in place of some leaf clock buffers"
	python3 scripts/damage.py clock $< $(CHECK_DIR)/damaged_clock.def
	$(call check_damaged,clock_tree-selftest,clock,$(call clock_run,$(CHECK_DIR)/damaged_clock.def,func,slow))

# Check the hold buffers
hold_run = HOLD_LAYOUT=$(1) HOLD_PATTERN='$(HOLD_PATTERN)' HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
  $(LAYOUT) scripts/hold_buffers.tcl

hold_buffers: $(HOLD_LAYOUT)
	@echo "hold_buffers: $<"
	$(call check_log,hold_buffers,hold,$(call hold_run,$<))

hold_buffers-selftest: $(HOLD_LAYOUT)
	@echo "hold_buffers-selftest: $< with extra delay cells"
	python3 scripts/damage.py hold $< $(CHECK_DIR)/damaged_hold.def
	$(call check_damaged,hold_buffers-selftest,hold,$(call hold_run,$(CHECK_DIR)/damaged_hold.def))

# Check the static drop of each shift group alone
ir_run = IR_LAYOUT=$(1) IR_GROUP=$(2) IR_CORNER=$(IR_CORNER) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
  IR_POWER_SCALE=$(IR_POWER_SCALE) IR_SHIFT_PERIOD_NS=$(IR_SHIFT_PERIOD_NS) \
  IR_DATA_ACTIVITY=$(IR_DATA_ACTIVITY) IR_DIR=$(CHECK_DIR)/ir_group$(2) $(LAYOUT) scripts/shift_ir.tcl

shift_ir: $(IR_LAYOUT)
	@echo "shift_ir: $<"
	@status=0; \
	for group in 0 1 2 3; do \
	    ( $(call check_log,shift_ir_group$$group,ir,$(call ir_run,$<,$$group)) ) || status=1; \
	done; \
	exit $$status

shift_ir-selftest: $(IR_LAYOUT)
	@echo "shift_ir-selftest: $< with a thinned mesh and the west pad row straps cut"
	python3 scripts/damage.py mesh $< $(CHECK_DIR)/damaged_mesh.def
	$(call check_damaged,shift_ir-selftest,ir,$(call ir_run,$(CHECK_DIR)/damaged_mesh.def,1))

# Shift through every chain of the netlist with the four staggered clocks
scan_run = python3 scripts/scan_chains.py $(1) $(CHECK_DIR)/scan/chains.f && \
  printf '%s\n' scripts/scan_shift_tb.sv $(1) scripts/bondpad.v $(KIT_MODELS) > $(CHECK_DIR)/scan/files.f && \
  $(call simulate_netlist,$(CHECK_DIR)/scan/files.f,scan_shift_tb) $$(cat $(CHECK_DIR)/scan/chains.f) +bits=256

scan_shift: $(SCAN_NETLIST)
	@echo "scan_shift: $<"
	@mkdir -p $(CHECK_DIR)/scan
	$(call check_log,scan_shift,scan,$(call scan_run,$<))

scan_shift-selftest: $(SCAN_NETLIST)
	@echo "scan_shift-selftest: $< with one scan flop out of shift"
	@mkdir -p $(CHECK_DIR)/scan
	python3 scripts/damage.py scan-enable $< $(CHECK_DIR)/damaged_scan.v
	$(call check_damaged,scan_shift-selftest,scan,$(call scan_run,$(CHECK_DIR)/damaged_scan.v))

# Check that outputs and clock gate enables are known after reset, on the RTL and on a netlist
# The netlist's gate cells are listed for the testbench, so the count follows the netlist.
xcheck_rtl_run = printf '%s\n' scripts/reset_xcheck_tb.sv $(RTL_FILES) $(KIT_MODELS) > $(CHECK_DIR)/xcheck/rtl.f && \
  $(call simulate_rtl,$(CHECK_DIR)/xcheck/rtl.f,reset_xcheck_tb)
xcheck_netlist_run = python3 scripts/gate_enables.py $(1) $(CHECK_DIR)/xcheck/gate_enables.svh && \
  printf '%s\n' +define+XCHECK_GATE_LIST -I$(CHECK_DIR)/xcheck scripts/reset_xcheck_tb.sv $(1) scripts/bondpad.v $(KIT_MODELS) \
    > $(CHECK_DIR)/xcheck/netlist.f && \
  $(call simulate_netlist,$(CHECK_DIR)/xcheck/netlist.f,reset_xcheck_tb)

# Run the bench runs that start the resequencer from reset in four states on the RTL
# A run passes only on a zero exit, which every failed assertion prevents, and its own BENCH PASS.
XCHECK_BENCH_RUNS := resets sequence model
BENCH_TOP := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])'))
BENCH_FILES := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))'))
BENCH_INCLUDES := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["inc"]))'))
xcheck_bench_run = printf '%s\n' $(RTL_FILES) $(KIT_MODELS) $(addprefix -I,$(BENCH_INCLUDES)) $(BENCH_FILES) \
    > $(CHECK_DIR)/xcheck/bench.f && \
  echo "xcheck: bench run $(1) in four states" && \
  if $(call simulate_rtl,$(CHECK_DIR)/xcheck/bench.f,$(BENCH_TOP)) +test=$(1) 2>&1 | tee $(CHECK_DIR)/xcheck/bench_$(1).out \
      && grep -q '^BENCH PASS' $(CHECK_DIR)/xcheck/bench_$(1).out; then \
    echo "xcheck: pass, bench run $(1)"; \
  else \
    echo "xcheck: FAIL bench run $(1), $$(grep -c '^ERROR' $(CHECK_DIR)/xcheck/bench_$(1).out || true) errors"; \
  fi

reset_xcheck: $(XCHECK_NETLIST)
	@echo "reset_xcheck: the RTL, the bench runs $(XCHECK_BENCH_RUNS) on the RTL, and $<"
	@mkdir -p $(CHECK_DIR)/xcheck
	@status=0; \
	( $(call check_log,reset_xcheck_rtl,xcheck,$(xcheck_rtl_run)) ) || status=1; \
	for run in $(XCHECK_BENCH_RUNS); do \
	    ( $(call check_log,reset_xcheck_bench_$$run,xcheck,$(call xcheck_bench_run,$$run)) ) || status=1; \
	done; \
	( $(call check_log,reset_xcheck_netlist,xcheck,$(call xcheck_netlist_run,$<)) ) || status=1; \
	exit $$status

reset_xcheck-selftest: $(XCHECK_NETLIST) reset_xcheck_gate-selftest
	@echo "reset_xcheck-selftest: $< without flop resets"
	@mkdir -p $(CHECK_DIR)/xcheck
	python3 scripts/damage.py no-reset $< $(CHECK_DIR)/damaged_reset.v
	$(call check_damaged,reset_xcheck-selftest,xcheck,$(call xcheck_netlist_run,$(CHECK_DIR)/damaged_reset.v))

# Pass only if the check names the damaged gate among the unknown enables
reset_xcheck_gate-selftest: $(XCHECK_NETLIST)
	@echo "reset_xcheck_gate-selftest: $< with one clock gate enable undriven"
	@mkdir -p $(CHECK_DIR)/xcheck
	python3 scripts/damage.py gate-enable $< $(CHECK_DIR)/damaged_gate.v | tee $(CHECK_DIR)/xcheck/damaged_gate.txt
	$(call check_damaged,reset_xcheck_gate-selftest,xcheck,$(call xcheck_netlist_run,$(CHECK_DIR)/damaged_gate.v))
	@gate=$$(sed -n 's/.*the enable of \(\S*\) left undriven.*/\1/p' $(CHECK_DIR)/xcheck/damaged_gate.txt); \
	if grep -qF "xcheck: FAIL gate $$gate enable unknown" $(CHECK_DIR)/reset_xcheck_gate-selftest.log; then \
	    echo "reset_xcheck_gate-selftest: $$gate named as unknown, as it must be"; \
	else \
	    echo "reset_xcheck_gate-selftest: $$gate not named as unknown"; exit 1; \
	fi

# Check that no signal net is wired above the top routing layer
LAYERS_LAYOUT ?= $(FINAL_DEF)
layers_run = LAYERS_LAYOUT=$(1) LAYERS_ALLOWED="Metal1 Metal2 Metal3 Metal4 Metal5" \
  LAYERS_SUPPLIES="VDD VSS IOVDD IOVSS" python3 scripts/signal_layers.py

signal_layers: $(LAYERS_LAYOUT)
	@echo "signal_layers: $<"
	$(call check_log,signal_layers,layers,$(call layers_run,$<))

signal_layers-selftest: $(LAYERS_LAYOUT)
	@echo "signal_layers-selftest: $< with one signal segment on TopMetal2"
	python3 scripts/damage.py top-wire $< $(CHECK_DIR)/damaged_layers.def
	$(call check_damaged,signal_layers-selftest,layers,$(call layers_run,$(CHECK_DIR)/damaged_layers.def))

# Check the spare groups against the plan in the layout settings, and against global placement
SPARES_LAYOUT ?= $(FINAL_DEF)
SPARES_PLACED ?= $(OUT_DIR)/place_global.def
SPARES_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
spares_run = python3 scripts/check_spares.py $(1) $(addprefix --lef ,$(SPARES_LEFS)) $(if $(2),--placed $(2))

spares: $(SPARES_LAYOUT) $(SPARES_PLACED)
	@echo "spares: $<"
	$(call check_log,spares,spares,$(call spares_run,$<,$(SPARES_PLACED)))

# Pass only if each damaged copy fails for its own fault
spares-selftest: $(SPARES_LAYOUT) $(SPARES_PLACED)
	@echo "spares-selftest: $< with a spare output connected, then without one group and one inverter"
	@mkdir -p $(CHECK_DIR)
	python3 scripts/damage.py spare-output $< $(CHECK_DIR)/damaged_spare_output.def
	$(call check_damaged,spares-selftest-output,spares,$(call spares_run,$(CHECK_DIR)/damaged_spare_output.def,$(SPARES_PLACED)))
	@grep -E '^spares: FAIL spare_[0-9]+_inv_[0-9]+/Y drives ' $(CHECK_DIR)/spares-selftest-output.log
	python3 scripts/damage.py spare-group $< $(CHECK_DIR)/damaged_spare_group.def
	$(call check_damaged,spares-selftest-group,spares,$(call spares_run,$(CHECK_DIR)/damaged_spare_group.def,$(SPARES_PLACED)))
	@grep -E '^spares: FAIL group 1 is short of sg13g2_inv_2 3 of 4' $(CHECK_DIR)/spares-selftest-group.log
	$(if $(SPARES_PLACED),@grep -E '^spares: FAIL [0-9]+ spare cells removed since global placement' $(CHECK_DIR)/spares-selftest-group.log)
	@echo "spares-selftest: each damaged copy failed on its own fault, as it must"

# Digest the final layout's layers, cells, placement and supply wiring
PYTHON_EXE ?= python3
DIGEST_GDS ?= $(OUT_DIR)/final.gds
DIGEST_DEF ?= $(FINAL_DEF)
DIGEST_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
LAYER_DIGEST := $(CHECK_DIR)/layer_digest.txt
digest_run = $(PYTHON_EXE) scripts/layer_digest.py --layers $(DIGEST_LAYERS) $(1) $(2) $(3)

.PHONY: layer_digest metal_only metal_only-selftest

layer_digest: $(DIGEST_GDS) $(DIGEST_DEF)
	@echo "layer_digest: $(DIGEST_GDS) and $(DIGEST_DEF)"
	$(call check_log,layer_digest,layer_digest,$(call digest_run,$(DIGEST_GDS),$(DIGEST_DEF),--output $(LAYER_DIGEST)))

# Hold a metal-only change to the digest of the base layer, release 3.1
METAL_ONLY_REFERENCE ?= runs/release31_layers.txt
METAL_ONLY_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
metal_only_run = $(call digest_run,$(1),$(2),--compare $(3) --allow "$(METAL_ONLY_LAYERS)")

metal_only: $(DIGEST_GDS) $(DIGEST_DEF)
	@echo "metal_only: $(DIGEST_GDS) and $(DIGEST_DEF) against $(METAL_ONLY_REFERENCE)"
	$(call check_log,metal_only,metal_only,$(call metal_only_run,$(DIGEST_GDS),$(DIGEST_DEF),$(METAL_ONLY_REFERENCE)) --output $(LAYER_DIGEST))

# Pass only if each damaged copy fails for its own fault, and copies with a new Metal3 shape or Via2 pass.
# The copies are compared with the build's own digest, which layer_digest writes.
damage_gds = DAMAGE_LAYERS=$(DIGEST_LAYERS) $(PYTHON_EXE) scripts/damage.py $(1) $(DIGEST_GDS) $(CHECK_DIR)/damaged_$(2).gds

metal_only-selftest: layer_digest
	@echo "metal_only-selftest: copies of $(DIGEST_GDS) and $(DIGEST_DEF) against $(LAYER_DIGEST)"
	$(call damage_gds,moved-cell,moved_cell)
	$(call check_damaged,metal_only-selftest-cell,metal_only,$(call metal_only_run,$(CHECK_DIR)/damaged_moved_cell.gds,$(DIGEST_DEF),$(LAYER_DIGEST)))
	@grep -q '^metal_only: FAIL instances of sg13g2_nand2_1:' $(CHECK_DIR)/metal_only-selftest-cell.log
	$(call damage_gds,topmetal1-shape,topmetal1)
	$(call check_damaged,metal_only-selftest-topmetal1,metal_only,$(call metal_only_run,$(CHECK_DIR)/damaged_topmetal1.gds,$(DIGEST_DEF),$(LAYER_DIGEST)))
	@grep -q '^metal_only: FAIL layer TopMetal1.drawing ' $(CHECK_DIR)/metal_only-selftest-topmetal1.log
	python3 scripts/damage.py special-wire $(DIGEST_DEF) $(CHECK_DIR)/damaged_special_wire.def
	$(call check_damaged,metal_only-selftest-supply,metal_only,$(call metal_only_run,$(DIGEST_GDS),$(CHECK_DIR)/damaged_special_wire.def,$(LAYER_DIGEST)))
	@grep -q '^metal_only: FAIL special net VDD:' $(CHECK_DIR)/metal_only-selftest-supply.log
	python3 scripts/damage.py moved-component $(DIGEST_DEF) $(CHECK_DIR)/damaged_components.def
	$(call check_damaged,metal_only-selftest-components,metal_only,$(call metal_only_run,$(DIGEST_GDS),$(CHECK_DIR)/damaged_components.def,$(LAYER_DIGEST)))
	@grep -q '^metal_only: FAIL components of sg13g2_inv_2:' $(CHECK_DIR)/metal_only-selftest-components.log
	head -c 1000000 $(DIGEST_GDS) > $(CHECK_DIR)/damaged_truncated.gds
	$(call check_damaged,metal_only-selftest-truncated,layer_digest,$(call digest_run,$(CHECK_DIR)/damaged_truncated.gds,$(DIGEST_DEF)))
	$(call damage_gds,changed-cell,changed_cell)
	$(call check_damaged,metal_only-selftest-definition,metal_only,$(call metal_only_run,$(CHECK_DIR)/damaged_changed_cell.gds,$(DIGEST_DEF),$(LAYER_DIGEST)))
	@grep -q '^metal_only: FAIL cell definition sg13g2_nand2_1 changed' $(CHECK_DIR)/metal_only-selftest-definition.log
	$(call damage_gds,metal3-shape,metal3)
	$(call check_log,metal_only-selftest-metal3,metal_only,$(call metal_only_run,$(CHECK_DIR)/damaged_metal3.gds,$(DIGEST_DEF),$(LAYER_DIGEST)))
	@grep -q '^metal_only: pass, 1 allowed differences' $(CHECK_DIR)/metal_only-selftest-metal3.log
	$(call damage_gds,via2-instance,via2)
	$(call check_log,metal_only-selftest-via2,metal_only,$(call metal_only_run,$(CHECK_DIR)/damaged_via2.gds,$(DIGEST_DEF),$(LAYER_DIGEST)))
	@grep -q '^metal_only: allowed instances of VIA_Via2_YX:' $(CHECK_DIR)/metal_only-selftest-via2.log
	@echo "metal_only-selftest: each damaged copy failed on its own fault, and the new Metal3 shape and Via2 passed, as they must"

# Cells and flops by unit, for the specification
.PHONY: cells_by_unit
cells_by_unit: $(OUT_DIR)/synth.v
	python3 scripts/cells_by_unit.py $< scripts/cells_by_unit.rst
