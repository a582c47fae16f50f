# Ruidoso build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci

# Design
TOP := ruidoso
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SDC := constraints/layout.sdc
MODE_SDC := constraints/func.sdc constraints/capture.sdc constraints/shift.sdc
SIGNOFF_OUT ?= build/signoff
# Sign-off's simulations and checks run side by side, and their results do not depend on the count
SIGNOFF_JOBS ?= $(THREADS)

OUT_DIR := build/$(TOP)
DESIGN := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
HANDOFF_DIR := build/handoff
CHECK_DIR := build/scripts
EQUIVALENCE_ROOT := build/eq
RTL_FILES := $(if $(wildcard $(DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))'))
export THREADS PLATFORM_DIR SRAM_DIR OUT_DIR TOP RTL_FILES SDC

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage that depends on it
# reruns after an edit, and not after a touch or a fresh checkout.
STAMP_DIR := $(OUT_DIR)/stamps
stamp = $(STAMP_DIR)/$(1).sha256
STAMP_rtl := $(DESIGN) $(RTL_FILES)
STAMP_constraints := $(SDC) $(MODE_SDC)
STAMP_signoff := $(SIGNOFF_CONFIG) signoff/$(TOP).limits.toml

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $* changed"; fi

.PRECIOUS: $(STAMP_DIR)/%.sha256
FORCE:

# Layout flow and equivalence
include tools/flow.mk
include tools/equivalence.mk

# Project checks that sign-off does not make
include scripts/checks.mk
include scripts/timing_sim.mk
include formal/gate_proof.mk
include formal/edge_proof.mk
include formal/mutants.mk
include tools/engine_equivalence.mk

# Hand-off package and its checks
include tools/handoff.mk

# Function checks
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function
function:
	@echo "function: $(FUNCTION_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function

# Early sign-off on the placed design
.PHONY: early
early: $(OUT_DIR)/place_global.def
	@echo "early: constraints of every mode on $<"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out $(SIGNOFF_OUT)/early

# Continuous integration
# Every step runs, so one report shows all failures. The function checks run beside the flow and the
# steps that follow it, which need its placed design.
CI_FLOW_STEPS := place_global check_floorplan check-floorplan-selftest ci_spares equivalence early ci_scan_shift ci_reset_xcheck \
  gate_proof edge_proof mutant_proof
CI_STEPS := function $(CI_FLOW_STEPS)
CI_RESULTS ?= build/ci/results.txt
CI_FUNCTION_LOG := build/ci/function.log

# Spare groups, scan flush and reset check on the layout and netlist of global placement
.PHONY: ci_spares ci_scan_shift ci_reset_xcheck
ci_spares:
	$(MAKE) --no-print-directory spares spares-selftest SPARES_LAYOUT=$(OUT_DIR)/place_global.def SPARES_PLACED=

ci_scan_shift:
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(OUT_DIR)/place_global.v

ci_reset_xcheck:
	$(MAKE) --no-print-directory reset_xcheck XCHECK_NETLIST=$(OUT_DIR)/place_global.v

.PHONY: ci
ci:
	@mkdir -p $(dir $(CI_RESULTS))
	@: > $(CI_RESULTS)
	@echo "ci: function, beside the flow, logged in $(CI_FUNCTION_LOG)"
	@started=$$(date +%s); \
	( if $(MAKE) --no-print-directory function > $(CI_FUNCTION_LOG) 2>&1; then result=pass; else result=fail; fi; \
	  echo "$$result $$(( $$(date +%s) - started ))" > $(CI_FUNCTION_LOG).result ) & \
	function_job=$$!; \
	for step in $(CI_FLOW_STEPS); do \
	    if [[ $$step != place_global ]] && grep -q '^fail place_global' $(CI_RESULTS); then \
	        echo "ci: $$step not run, because the flow failed"; \
	        echo "fail $$step" >> $(CI_RESULTS); \
	        continue; \
	    fi; \
	    echo "ci: $$step"; \
	    step_started=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=fail; fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - step_started )) s"; \
	    echo "$$result $$step" >> $(CI_RESULTS); \
	done; \
	echo "ci: waiting for function"; \
	wait $$function_job || true; \
	cat $(CI_FUNCTION_LOG); \
	read result seconds < $(CI_FUNCTION_LOG).result || { result=fail; seconds=unknown; }; \
	echo "ci: function $$result in $$seconds s"; \
	echo "$$result function" >> $(CI_RESULTS)
	@echo "$$(grep -c '^pass' $(CI_RESULTS)) passed, $$(grep -c '^fail' $(CI_RESULTS)) failed"
	@! grep -q '^fail' $(CI_RESULTS)

# Full sign-off
# The project's own scripts run after the sign-off command, and every failure is reported.
PROJECT_CHECKS := check_floorplan utilization tx_spread clock_tree hold_buffers shift_ir scan_shift timed_scan_shift \
  reset_xcheck signal_layers gate_proof edge_proof spares mutant_proof

# The whole run writes its figures to the run table of sign-off figures
SIGNOFF_RECORD ?= --record

SIGNOFF_INPUTS := $(OUT_DIR)/synth.v $(OUT_DIR)/final.def $(OUT_DIR)/final.gds

# Sign-off command and project checks of this make's design
.PHONY: signoff_run project_checks
signoff_run: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(TOP)

project_checks:
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
	    echo "signoff: $$check"; \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Release bars, on which an open item fails
.PHONY: release_run
release_run: $(SIGNOFF_INPUTS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/release

.PHONY: signoff release
signoff: $(SIGNOFF_INPUTS)
	@echo "signoff: every check, then the project checks"
	@status=0; \
	$(MAKE) --no-print-directory signoff_run || status=1; \
	$(MAKE) --no-print-directory project_checks || status=1; \
	exit $$status

release: release_run

# Kit's extra DRC rules, once on a base layer's final GDS
EXTRA_DRC_OUT ?= $(SIGNOFF_OUT)/extra_drc

.PHONY: extra_drc
extra_drc: $(OUT_DIR)/final.gds
	signoff run signoff/$(TOP)_extra_drc.toml -j $(SIGNOFF_JOBS) --only drc -v --out $(EXTRA_DRC_OUT)

# Documents
DOCS := $(wildcard doc/*.rst)

.PHONY: docs
docs: $(patsubst doc/%.rst,build/doc/%.html,$(DOCS))

build/doc/%.html: doc/%.rst scripts/cells_by_unit.rst
	@mkdir -p $(@D)
	@echo "docs: $<"
	python3 -m docutils --halt=warning $< $@

# Protocol models
-include model/model.mk

.PHONY: clean
clean:
	rm -rf $(OUT_DIR) build/ci build/doc build/scripts $(SIGNOFF_OUT)
