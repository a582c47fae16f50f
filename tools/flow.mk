# Layout flow through placement

LAYOUT := laypnr -exit
FLOW_LOG = $(OUT_DIR)/$(1).log

# Synthesis
.PHONY: synth
synth: $(OUT_DIR)/synth.v

$(OUT_DIR)/synth.v: $(call stamp,rtl) $(call stamp,constraints) tools/synth.tcl
	@mkdir -p $(OUT_DIR)
	@echo "synth: $(TOP) from $(words $(RTL_FILES)) files"
	SYNTH_SDC=$(SDC) gatesyn tools/synth.tcl 2>&1 | tee $(call FLOW_LOG,synth)
	@grep -E '^(cells|registers|area) ' $(call FLOW_LOG,synth)

# Floorplan, pads, keep-out, SRAMs, scan flops and power grid
.PHONY: floorplan
floorplan: $(OUT_DIR)/floorplan.odb

$(OUT_DIR)/floorplan.odb: $(OUT_DIR)/synth.v $(call stamp,flow) $(call stamp,constraints)
	@echo "floorplan: $(TOP)"
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(call FLOW_LOG,floorplan)

# Global placement and scan stitching; fails on a constraint that matches nothing
.PHONY: place_global
place_global: $(OUT_DIR)/place_global.def

$(OUT_DIR)/place_global.def $(OUT_DIR)/place_global.v &: $(OUT_DIR)/floorplan.odb
	@echo "place_global: $(TOP)"
	$(LAYOUT) flow/place_global.tcl 2>&1 | tee $(call FLOW_LOG,place_global)
	@if grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing)' $(call FLOW_LOG,place_global); then \
	    echo "place_global: constraints above match nothing"; rm -f $@; exit 1; fi

# Repair, detailed placement and timing repair
.PHONY: place
place: $(OUT_DIR)/placed.def

$(OUT_DIR)/placed.def: $(OUT_DIR)/place_global.def
	@echo "place: $(TOP)"
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(call FLOW_LOG,place)

# Picture of the placed layout
PICTURE := doc/images/placed.png

.PHONY: picture
picture: $(PICTURE)

$(PICTURE): $(OUT_DIR)/placed.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Floorplan and scan targets on the placed design
.PHONY: check_floorplan check-floorplan
check_floorplan check-floorplan: $(OUT_DIR)/place_global.def
	@echo "check_floorplan: $<"
	CHECK_DEF=$< openroad -exit scripts/check_floorplan.tcl

# The same check on a copy with a macro turned and a pad moved must fail
.PHONY: check-floorplan-selftest
check-floorplan-selftest: $(OUT_DIR)/place_global.def
	@echo "check-floorplan-selftest: a damaged copy of $<"
	@mkdir -p build/check
	python3 scripts/damage_layout.py $< build/check/damaged.def
	@if CHECK_DEF=build/check/damaged.def openroad -exit scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-selftest: the damaged layout passed"; exit 1; \
	else echo "check-floorplan-selftest: the damaged layout failed, as it must"; fi
