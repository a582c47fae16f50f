# ECO on release 1.0's routed database

ifeq ($(ECO),)

# Release 1.0's make runs the ECO's make for every ECO target. A line that calls it through this
# variable starts with '+', since make marks a line as a make of its own only by a literal $(MAKE).
ECO_MAKE = $(MAKE) --no-print-directory ECO=$(ECO_NAME)

# Build the layout change and its GDS, time it against release 1.0 and prove both netlists
.PHONY: $(ECO_NAME)
$(ECO_NAME): $(OUT_DIR)/final.odb $(OUT_DIR)/final.def
	+$(ECO_MAKE) final timing equivalence synth_equivalence

# Pass any other target to the ECO's make, such as eco1_synth or eco1_reset_xcheck. Those that read
# release 1.0's final database get it built first.
ECO_ON_RELEASE := layout final timing equivalence signoff signoff_run project_checks release release_run \
  handoff check_handoff
$(addprefix $(ECO_NAME)_,$(ECO_ON_RELEASE)): $(OUT_DIR)/final.odb $(OUT_DIR)/final.def

$(ECO_NAME)_%: FORCE
	+$(ECO_MAKE) $*

else

# Layout change
# The ECO's script reads release 1.0's final database from OUT_DIR and writes its own into ECO_DIR.
ECO_SCRIPT := eco/$(ECO)/layout.tcl
STAMP_eco_layout := $(ECO_SCRIPT) flow/settings.tcl flow/corners.tcl flow/parasitics.tcl
ECO_FINAL := $(OUT_DIR)/final.odb $(OUT_DIR)/final.def $(OUT_DIR)/final.v

.PHONY: layout final
layout: $(ECO_FINAL)

$(ECO_FINAL) &: $(RELEASE_DIR)/final.odb $(RELEASE_DIR)/final.def $(call stamp,eco_layout)
	@echo "layout: $(ECO) on $(RELEASE_DIR)/final.odb"
	@mkdir -p $(OUT_DIR)
	rm -f $(ECO_FINAL)
	ECO_DIR=$(OUT_DIR) OUT_DIR=$(RELEASE_DIR) $(LAYOUT) $(ECO_SCRIPT) 2>&1 | tee $(call FLOW_LOG,layout)
	@for file in $(ECO_FINAL); do \
	    test -s $$file || { echo "layout: $(ECO_SCRIPT) wrote no $$file"; exit 1; }; \
	done

# GDS, merged, filled and sealed as release 1.0's
final: $(OUT_DIR)/final.gds

# Settings of the shared rules
# The ECO keeps release 1.0's placed design, so the floorplan and utilization checks read that. On a
# final DEF they would count the row fillers as cells.
FLOORPLAN_LAYOUT := $(RELEASE_DIR)/place_global.def
UTILIZATION_LAYOUT := $(RELEASE_DIR)/place_global.def
PLACED_NOTE := , release 1.0's placed design, which $(ECO) keeps
VIEWS_SPEF := $(HANDOFF_DIR)/spef/$(TOP)_typ_1p20V_25C.spef
EQUIVALENCE_NETLIST := $(OUT_DIR)/final.v

# Timing against release 1.0
# Each layout's parasitics are extracted as for the hand-off, each corner in a session of its own,
# and every mode is timed from them at the slow and fast corners. Any negative slack of the ECO
# fails the step.
TIMING_DIR := $(OUT_DIR)/timing
TIMING_SIDES := release eco
TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
TIMING_MODES := func capture shift
TIMING_INPUTS := $(foreach side,$(TIMING_SIDES),$(TIMING_DIR)/$(side)/netlist/$(TOP)_physical.v \
  $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(side)/spef/$(TOP)_$(corner).spef))

.PHONY: timing
timing: $(TIMING_DIR)/met

# Extract one corner of each layout
$(TIMING_DIR)/release/spef/$(TOP)_%.spef: $(RELEASE_DIR)/final.def flow/handoff_parasitics.tcl
	@mkdir -p $(TIMING_DIR)/release
	@echo "timing: parasitics of $< at $*"
	OUT_DIR=$(RELEASE_DIR) HANDOFF_DIR=$(TIMING_DIR)/release HANDOFF_CORNER=$* openroad -exit flow/handoff_parasitics.tcl \
	    > $(TIMING_DIR)/release/spef_$*.log 2>&1 || { tail -n 20 $(TIMING_DIR)/release/spef_$*.log; exit 1; }
	@test -s $@

$(TIMING_DIR)/eco/spef/$(TOP)_%.spef: $(OUT_DIR)/final.def flow/handoff_parasitics.tcl
	@mkdir -p $(TIMING_DIR)/eco
	@echo "timing: parasitics of $< at $*"
	OUT_DIR=$(OUT_DIR) HANDOFF_DIR=$(TIMING_DIR)/eco HANDOFF_CORNER=$* openroad -exit flow/handoff_parasitics.tcl \
	    > $(TIMING_DIR)/eco/spef_$*.log 2>&1 || { tail -n 20 $(TIMING_DIR)/eco/spef_$*.log; exit 1; }
	@test -s $@

# Write each layout's netlist with the physical cells, which the parasitics name
$(TIMING_DIR)/release/netlist/$(TOP)_physical.v: $(RELEASE_DIR)/final.odb flow/handoff_netlist.tcl
	@mkdir -p $(TIMING_DIR)/release
	OUT_DIR=$(RELEASE_DIR) HANDOFF_DIR=$(TIMING_DIR)/release $(LAYOUT) flow/handoff_netlist.tcl \
	    > $(TIMING_DIR)/release/netlist.log 2>&1 || { tail -n 20 $(TIMING_DIR)/release/netlist.log; exit 1; }

$(TIMING_DIR)/eco/netlist/$(TOP)_physical.v: $(OUT_DIR)/final.odb flow/handoff_netlist.tcl
	@mkdir -p $(TIMING_DIR)/eco
	OUT_DIR=$(OUT_DIR) HANDOFF_DIR=$(TIMING_DIR)/eco $(LAYOUT) flow/handoff_netlist.tcl \
	    > $(TIMING_DIR)/eco/netlist.log 2>&1 || { tail -n 20 $(TIMING_DIR)/eco/netlist.log; exit 1; }

# Time each mode and corner of both layouts, then compare them
timing_run = SLACK_CORNER=$(2) SLACK_MODE=$(3) SLACK_SPEF=$(TIMING_DIR)/$(1)/spef/$(TOP)_$(2).spef \
  SLACK_NETLIST=$(TIMING_DIR)/$(1)/netlist/$(TOP)_physical.v SLACK_FIGURES=$(TIMING_DIR)/$(1)/slack_$(3)_$(2).txt \
  $(LAYOUT) scripts/handoff_slack.tcl > $(TIMING_DIR)/$(1)/slack_$(3)_$(2).log 2>&1

$(TIMING_DIR)/met: $(TIMING_INPUTS) $(MODE_SDC) scripts/handoff_slack.tcl scripts/layout.tcl scripts/eco_slack.py
	@rm -f $@ $(TIMING_DIR)/*/slack_*.txt
	@for side in $(TIMING_SIDES); do \
	    for corner in $(TIMING_CORNERS); do \
	        for mode in $(TIMING_MODES); do \
	            $(call timing_run,$${side},$${corner},$${mode}) || true; \
	            echo "timing: $$side, $$(tail -n 1 $(TIMING_DIR)/$$side/slack_$${mode}_$$corner.log)"; \
	        done; \
	    done; \
	done
	python3 scripts/eco_slack.py --modes $(TIMING_MODES) --corners $(TIMING_CORNERS) --names "release 1.0" $(ECO) \
	    --table $(TIMING_DIR)/slack.rst $(TIMING_DIR)/release $(TIMING_DIR)/eco
	touch $@

# Equivalence of the patched synthesis with the patched RTL. The layout change's netlist is the
# default of 'equivalence'.
.PHONY: synth_equivalence
synth_equivalence:
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(OUT_DIR)/synth.v

endif
