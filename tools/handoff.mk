# Hand-off package

HANDOFF_MODES := func capture shift
HANDOFF_LOG = $(HANDOFF_DIR)/logs/$(1).log
HANDOFF_SPEF = $(HANDOFF_DIR)/spef/$(TOP)_$(1).spef
STAMP_handoff := flow/handoff_abstract.tcl flow/handoff_netlist.tcl flow/handoff_parasitics.tcl flow/handoff_sdc.tcl
export HANDOFF_DIR

# Sign-off run whose figures the views are held to, and its power of each instance at the workload
HANDOFF_REPORT ?= $(SIGNOFF_OUT)/$(TOP)/report.json
HANDOFF_POWER ?= $(dir $(HANDOFF_REPORT))power/instances.tsv

HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef \
  $(HANDOFF_DIR)/netlist/$(TOP).v $(HANDOFF_DIR)/netlist/$(TOP)_physical.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/lib/$(TOP)_$(corner).lib $(call HANDOFF_SPEF,$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc) \
  $(HANDOFF_DIR)/pinout.csv $(HANDOFF_DIR)/ir/summary.csv

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# GDS with seal ring and fill
$(HANDOFF_DIR)/$(TOP).gds: $(OUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract with the pads, the keep-out and the die outline
$(HANDOFF_DIR)/$(TOP).lef: $(OUT_DIR)/final.odb $(call stamp,handoff)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: abstract of $(TOP)"
	$(LAYOUT) flow/handoff_abstract.tcl 2>&1 | tee $(call HANDOFF_LOG,abstract)
	@test -s $@

# Netlists with and without the physical-only cells
$(HANDOFF_DIR)/netlist/$(TOP).v $(HANDOFF_DIR)/netlist/$(TOP)_physical.v &: $(OUT_DIR)/final.odb $(call stamp,handoff)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: netlists of $(TOP)"
	$(LAYOUT) flow/handoff_netlist.tcl 2>&1 | tee $(call HANDOFF_LOG,netlist)

# Parasitics of each corner, each extracted in a session of its own. OpenROAD extracts them from
# the DEF, because laypnr's own extraction put the slow corner's worst setup 33 ps from the
# sign-off figure and laypnr has no adjust_rc. OpenROAD's typical SPEF equals sign-off's.
$(HANDOFF_DIR)/spef/$(TOP)_%.spef: $(OUT_DIR)/final.def $(call stamp,handoff)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: parasitics of $(TOP) at $*"
	HANDOFF_CORNER=$* openroad -exit flow/handoff_parasitics.tcl 2>&1 | tee $(call HANDOFF_LOG,spef_$*)
	@test -s $@

# Timing models, from each corner's own parasitics
$(foreach corner,$(VIEW_CORNERS),$(eval VIEWS_SPEF_$(corner) := $(call HANDOFF_SPEF,$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(eval export VIEWS_SPEF_$(corner)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(VIEWS_DIR)/$(TOP)_$(corner).lib: $(VIEWS_SPEF_$(corner))))

$(HANDOFF_DIR)/lib/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode, the committed file and the timer's reading of it on the routed die
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc $(HANDOFF_DIR)/netlist/$(TOP).v $(call stamp,handoff)
	@mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_MODE=$* $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(call HANDOFF_LOG,sdc_$*)
	@test -s $(HANDOFF_DIR)/sdc/written/$*.sdc

# Pinout, generated from the routed DEF. 'make pinout' renews the committed tables.
PINOUT_DOCS := doc/pinout.csv doc/pinout.rst

$(HANDOFF_DIR)/pinout.csv $(HANDOFF_DIR)/pinout.rst &: $(OUT_DIR)/final.def scripts/pinout.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/pinout.py $< --csv $(HANDOFF_DIR)/pinout.csv --rst $(HANDOFF_DIR)/pinout.rst

.PHONY: pinout
pinout: $(HANDOFF_DIR)/pinout.csv $(HANDOFF_DIR)/pinout.rst
	cp $(HANDOFF_DIR)/pinout.csv doc/pinout.csv
	cp $(HANDOFF_DIR)/pinout.rst doc/pinout.rst
	@echo "pinout: $(PINOUT_DOCS) renewed"

# Static drop at full load and of each shift group alone, with a picture of each rail. A missing
# power list fails the full-load case.
HANDOFF_IR_CASES := full 0 1 2 3
handoff_ir_run = IR_LAYOUT=$(FINAL_DEF) IR_GROUP=$(1) IR_CORNER=$(IR_CORNER) IR_LIMIT_PCT=$(IR_LIMIT_PCT) \
  IR_POWER_SCALE=$(IR_POWER_SCALE) IR_SHIFT_PERIOD_NS=$(IR_SHIFT_PERIOD_NS) IR_DATA_ACTIVITY=$(IR_DATA_ACTIVITY) \
  IR_POWER_FILE=$(HANDOFF_POWER) IR_DIR=$(HANDOFF_DIR)/ir/$(1) $(LAYOUT) scripts/shift_ir.tcl

$(HANDOFF_DIR)/ir/summary.csv: $(FINAL_DEF) $(wildcard $(HANDOFF_POWER)) scripts/shift_ir.tcl scripts/ir_picture.py scripts/ir_summary.py
	@mkdir -p $(HANDOFF_DIR)/ir $(HANDOFF_DIR)/logs
	@status=0; \
	for case in $(HANDOFF_IR_CASES); do \
	    echo "handoff: static drop, case $$case"; \
	    $(call handoff_ir_run,$$case) > $(call HANDOFF_LOG,ir_$$case) 2>&1 || status=1; \
	    grep -E '^ir: (pass|FAIL|ERROR)' $(call HANDOFF_LOG,ir_$$case) || { echo "handoff: case $$case did not run"; status=1; }; \
	    if [ $$case = full ]; then title="full load"; else title="shift group $$case"; fi; \
	    for rail in VDD VSS; do \
	        python3 scripts/ir_picture.py $(HANDOFF_DIR)/ir/$$case/$$rail.voltage.csv $(HANDOFF_DIR)/ir/$$case/$$rail.png \
	            --sources $(HANDOFF_DIR)/ir/$$case/$$rail.sources --die $(DIE_SIZE) --title "$$rail, $$title" || status=1; \
	    done; \
	done; \
	python3 scripts/ir_summary.py --out $@ \
	    $(foreach case,$(HANDOFF_IR_CASES),$(case)=$(call HANDOFF_LOG,ir_$(case))) || status=1; \
	exit $$status

# Checks of the views against the layout
HANDOFF_CHECKS := handoff_equivalence handoff_slack handoff_liberty handoff_pinout
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/checks

.PHONY: check_handoff check_handoff_selftest $(HANDOFF_CHECKS) $(addsuffix _selftest,$(HANDOFF_CHECKS))

check_handoff:
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
	    echo "check_handoff: $$check"; \
	    if $(MAKE) --no-print-directory $$check; then echo "check_handoff: $$check pass"; \
	    else echo "check_handoff: $$check FAIL"; status=1; fi; \
	done; \
	exit $$status

check_handoff_selftest:
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
	    echo "check_handoff_selftest: $$check"; \
	    if $(MAKE) --no-print-directory $${check}_selftest; then echo "check_handoff_selftest: $$check pass"; \
	    else echo "check_handoff_selftest: $$check FAIL"; status=1; fi; \
	done; \
	exit $$status

# Netlists against the RTL
handoff_equivalence: $(HANDOFF_DIR)/netlist/$(TOP).v $(HANDOFF_DIR)/netlist/$(TOP)_physical.v
	@status=0; \
	for netlist in $^; do \
	    $(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$$netlist \
	        EQUIVALENCE_DIR=$(EQUIVALENCE_ROOT)/handoff_$$(basename $$netlist .v) || status=1; \
	done; \
	exit $$status

# An inverted output in one cell must fail the proof
handoff_equivalence_selftest: $(HANDOFF_DIR)/netlist/$(TOP).v
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/damage_netlist.py $< $(HANDOFF_CHECK_DIR)/damaged.v
	@rm -f $(EQUIVALENCE_ROOT)/handoff_damaged/equivalent
	@if $(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(HANDOFF_CHECK_DIR)/damaged.v \
	    EQUIVALENCE_DIR=$(EQUIVALENCE_ROOT)/handoff_damaged > $(HANDOFF_CHECK_DIR)/equivalence_selftest.log 2>&1; then \
	    echo "handoff_equivalence_selftest: the damaged netlist passed"; exit 1; fi
	@if grep -q 'Verdict: NOT-EQUIVALENT' $(HANDOFF_CHECK_DIR)/equivalence_selftest.log; then \
	    echo "handoff_equivalence_selftest: the damaged netlist failed on a difference, as it must"; \
	else echo "handoff_equivalence_selftest: the damaged netlist failed without a difference found"; exit 1; fi

# Each corner's parasitics in each mode against sign-off's worst slack
handoff_slack_run = SLACK_CORNER=$(1) SLACK_MODE=$(2) SLACK_SPEF=$(3) SLACK_NETLIST=$(HANDOFF_DIR)/netlist/$(TOP)_physical.v \
  SLACK_FIGURES=$(HANDOFF_CHECK_DIR)/slack_$(2)_$(1).txt $(LAYOUT) scripts/handoff_slack.tcl \
  > $(HANDOFF_CHECK_DIR)/slack_$(2)_$(1).log 2>&1
HANDOFF_SLACK_FIGURES := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/slack_$(mode)_$(corner).txt))

handoff_slack: $(foreach corner,$(VIEW_CORNERS),$(call HANDOFF_SPEF,$(corner))) $(HANDOFF_DIR)/netlist/$(TOP)_physical.v
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@rm -f $(HANDOFF_SLACK_FIGURES)
	@for corner in $(VIEW_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	        $(call handoff_slack_run,$${corner},$${mode},$(HANDOFF_DIR)/spef/$(TOP)_$${corner}.spef) || true; \
	        tail -n 1 $(HANDOFF_CHECK_DIR)/slack_$${mode}_$$corner.log; \
	    done; \
	done
	$(call check_log,handoff_slack,slack,python3 scripts/compare_slack.py $(HANDOFF_REPORT) $(HANDOFF_SLACK_FIGURES))

# The typical parasitics read as the slow corner's, and a missing report, must both fail
handoff_slack_selftest: $(call HANDOFF_SPEF,typ_1p20V_25C) $(HANDOFF_DIR)/netlist/$(TOP)_physical.v
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_slack_run,slow_1p08V_125C,func,$(call HANDOFF_SPEF,typ_1p20V_25C)) || true
	$(call check_damaged,handoff_slack_selftest,slack,python3 scripts/compare_slack.py $(HANDOFF_REPORT) \
	    $(HANDOFF_CHECK_DIR)/slack_func_slow_1p08V_125C.txt)
	@grep -q ' over$$' $(CHECK_DIR)/handoff_slack_selftest.log
	$(call check_damaged,handoff_slack_missing,slack,python3 scripts/compare_slack.py $(HANDOFF_CHECK_DIR)/no_report.json \
	    $(HANDOFF_CHECK_DIR)/slack_func_slow_1p08V_125C.txt)
	@rm -f $(HANDOFF_CHECK_DIR)/slack_func_slow_1p08V_125C.txt

# Timing models against the routed netlist at each corner, within check_views' bound
handoff_liberty:
	$(MAKE) --no-print-directory check_views

handoff_liberty_selftest:
	$(MAKE) --no-print-directory check_views_selftest

# Pinout against the specification's pad order
handoff_pinout: $(HANDOFF_DIR)/pinout.csv
	$(call check_log,handoff_pinout,pinout,python3 scripts/check_pinout.py doc/spec.rst $<)

# Two RMII pads swapped must fail
handoff_pinout_selftest: $(HANDOFF_DIR)/pinout.csv
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/pinout.py $(FINAL_DEF) --csv $(HANDOFF_CHECK_DIR)/swapped.csv --swap rmii_crs_dv rmii_rx_er
	$(call check_damaged,handoff_pinout_selftest,pinout,python3 scripts/check_pinout.py doc/spec.rst $(HANDOFF_CHECK_DIR)/swapped.csv)
