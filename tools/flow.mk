# Layout flow

LAYOUT := laypnr -exit
FLOW_LOG = $(OUT_DIR)/$(1).log

# Synthesis
# The core is built alone, where its group clocks are ports, so that synthesis can gate its register
# banks. The top then takes the core's netlist in place of its RTL.
STAMP_synth := tools/synth.tcl tools/synth_core.tcl tools/core_netlist.py constraints/core_synth.sdc
TOP_FILES := rtl/clock_mux.sv rtl/test_mux.sv rtl/reset_sync.sv rtl/ruidoso.sv
CORE_FILES := $(filter-out $(TOP_FILES),$(RTL_FILES))
CLOCK_GATE_MIN_BITS := 4
CORE_WINDOW := 64
.PHONY: synth
synth: $(OUT_DIR)/synth.v

$(OUT_DIR)/synth.v: $(call stamp,rtl) $(call stamp,constraints) $(call stamp,synth)
	@mkdir -p $(OUT_DIR)
	@echo "synth: core of $(TOP) from $(words $(CORE_FILES)) files, with clock gates of $(CLOCK_GATE_MIN_BITS) bits or more"
	rm -rf $(OUT_DIR)/core_stages $(OUT_DIR)/core_hints
	RTL_FILES="$(CORE_FILES)" CORE_SDC=constraints/core_synth.sdc CLOCK_GATE_MIN_BITS=$(CLOCK_GATE_MIN_BITS) \
	  gatesyn tools/synth_core.tcl 2>&1 | tee $(call FLOW_LOG,synth_core)
	python3 tools/core_netlist.py --window $(CORE_WINDOW) $(OUT_DIR)/core_gates.v $(OUT_DIR)/core.v
	@echo "synth: $(TOP) from $(words $(TOP_FILES)) files and the core's netlist"
	SYNTH_SDC=$(SDC) TOP_FILES="$(TOP_FILES)" CORE_NETLIST=$(OUT_DIR)/core.v \
	  gatesyn tools/synth.tcl 2>&1 | tee $(call FLOW_LOG,synth)
	@grep -E 'SEQ-011' $(call FLOW_LOG,synth_core)
	@grep -E '^(cells|registers|area) ' $(call FLOW_LOG,synth)

# Each stage reruns when the content of its own scripts changes
LATE_SCRIPTS := flow/corners.tcl flow/cts.tcl flow/route_global.tcl flow/route.tcl flow/eco.tcl flow/final.tcl flow/gds.py flow/fill.py \
  flow/parasitics.tcl flow/reset_report.tcl flow/clock_sinks.tcl
STAMP_placement := $(filter-out $(LATE_SCRIPTS) flow/picture.tcl flow/views.tcl flow/handoff_%.tcl,$(sort $(wildcard flow/*.tcl)))
STAMP_cts := flow/cts.tcl flow/corners.tcl constraints/layout_test.sdc flow/reset_report.tcl flow/reset_nets.tcl
STAMP_route_global := flow/route_global.tcl flow/corners.tcl flow/clock_sinks.tcl constraints/layout_test.sdc
STAMP_route := flow/route.tcl flow/corners.tcl
STAMP_eco := flow/eco.tcl flow/corners.tcl flow/parasitics.tcl flow/clock_sinks.tcl
STAMP_final := flow/final.tcl flow/corners.tcl flow/parasitics.tcl flow/reset_report.tcl flow/reset_nets.tcl
STAMP_gds := flow/gds.py flow/fill.py
STAMP_views := flow/views.tcl

# Floorplan, pads, keep-out, SRAMs, scan flops and power grid
.PHONY: floorplan
floorplan: $(OUT_DIR)/floorplan.odb

$(OUT_DIR)/floorplan.odb: $(OUT_DIR)/synth.v $(call stamp,placement) $(call stamp,constraints)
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

# Reset trees, repair, detailed placement and timing repair; the reset report
# times the trees in every sign-off mode at both corners
RESET_REPORT = RESET_STAGE=$(1) $(LAYOUT) flow/reset_report.tcl 2>&1 | tee $(call FLOW_LOG,reset_$(1))

.PHONY: place
place: $(OUT_DIR)/placed.def

$(OUT_DIR)/placed.def: $(OUT_DIR)/place_global.def
	@echo "place: $(TOP)"
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(call FLOW_LOG,place)
	$(call RESET_REPORT,placed)

# Clock trees, then setup and hold repair at both corners
.PHONY: cts
cts: $(OUT_DIR)/cts.def

$(OUT_DIR)/cts.def: $(OUT_DIR)/placed.def $(call stamp,cts)
	@echo "cts: $(TOP)"
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(call FLOW_LOG,cts)
	$(call RESET_REPORT,cts)

# Global routing, repair on the routes and antenna diodes
.PHONY: route_global
route_global: $(OUT_DIR)/route_global.def

$(OUT_DIR)/route_global.def: $(OUT_DIR)/cts.def $(call stamp,route_global)
	@echo "route_global: $(TOP)"
	$(LAYOUT) flow/route_global.tcl 2>&1 | tee $(call FLOW_LOG,route_global)

# Row fillers and detailed routing
.PHONY: route
route: $(OUT_DIR)/route.def

$(OUT_DIR)/route.def: $(OUT_DIR)/route_global.def $(call stamp,route)
	@echo "route: $(TOP)"
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(call FLOW_LOG,route)

# ECO on the routed design, timed with sign-off's spread of parasitics
.PHONY: eco
eco: $(OUT_DIR)/eco.def

$(OUT_DIR)/eco.def: $(OUT_DIR)/route.def $(call stamp,eco)
	@echo "eco: $(TOP)"
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(call FLOW_LOG,eco)

# Final database, DEF, netlist and parasitics
$(OUT_DIR)/final.def $(OUT_DIR)/final.odb $(OUT_DIR)/final.v $(OUT_DIR)/final.spef &: $(OUT_DIR)/eco.def $(call stamp,final)
	@echo "final: $(TOP)"
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(call FLOW_LOG,final)
	$(call RESET_REPORT,final)

# GDS: the kit's cell layouts merged into the DEF, then the kit's seal ring
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
  $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
DIE_SIZE = $(shell sed -n 's/^set die_size \([0-9.]*\)/\1/p' flow/settings.tcl)

$(OUT_DIR)/final.gds: $(OUT_DIR)/final.def $(call stamp,gds)
	@echo "gds: $(TOP), die $(DIE_SIZE) um"
	GDS_DEF=$< GDS_OUT=$(OUT_DIR)/merged.gds GDS_MAP=$(PLATFORM_DIR)/sg13g2.map \
	  GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" klayout -zz -r flow/gds.py 2>&1 | tee $(call FLOW_LOG,gds)
	FILL_GDS=$(OUT_DIR)/merged.gds FILL_DEF=$< FILL_OUT=$(OUT_DIR)/filled.gds klayout -zz -r flow/fill.py 2>&1 | tee $(call FLOW_LOG,fill)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) -rd input=$(OUT_DIR)/filled.gds -rd output=$@ 2>&1 | tee -a $(call FLOW_LOG,gds)
	@test -s $@

# Picture of the placed layout
PICTURE := doc/images/placed.png

.PHONY: picture
picture: $(PICTURE)

$(PICTURE): $(OUT_DIR)/placed.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Picture of the routed layout
ROUTED_PICTURE := doc/images/routed.png

.PHONY: routed_picture
routed_picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(OUT_DIR)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

# Routed layout, GDS and picture
.PHONY: final
final: $(OUT_DIR)/final.gds $(ROUTED_PICTURE)

# Hand-off views: the die's abstract, and a timing model of each locked corner,
# each corner in a session of its own. VIEWS_SPEF_<corner> can name that
# corner's own parasitics.
VIEWS_DIR := $(OUT_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SDC ?= constraints/func.sdc
VIEWS_SPEF ?= $(OUT_DIR)/final.spef
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)

.PHONY: views
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).lef: $(OUT_DIR)/final.odb $(call stamp,views)
	@echo "views: abstract of $(TOP)"
	VIEW=abstract $(LAYOUT) flow/views.tcl 2>&1 | tee $(call FLOW_LOG,views_abstract)
	@test -s $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(OUT_DIR)/final.v $(VIEWS_SPEF) $(VIEWS_SDC) $(call stamp,views)
	@echo "views: timing model of $(TOP) at $*"
	VIEW=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_SPEF=$(or $(VIEWS_SPEF_$*),$(VIEWS_SPEF)) \
	  $(LAYOUT) flow/views.tcl 2>&1 | tee $(call FLOW_LOG,views_$*)
	@test -s $@

# Compare each timing model, on a board netlist, with the routed netlist at its corner
.PHONY: check_views
check_views: $(VIEW_FILES) scripts/check_views.tcl
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    spef_variable=VIEWS_SPEF_$$corner; \
	    export VIEWS_CORNER=$$corner VIEWS_SPEF=$${!spef_variable:-$(VIEWS_SPEF)}; \
	    { CHECK_DESIGN=flat $(LAYOUT) scripts/check_views.tcl > $(VIEWS_DIR)/check_$${corner}_flat.log 2>&1 && \
	      CHECK_DESIGN=view $(LAYOUT) scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/check_$$corner.log; } || \
	    { echo "check_views: $$corner failed"; status=1; }; \
	done; \
	exit $$status

# The view check must fail on the fast corner's model read as the slow one
.PHONY: check_views_selftest
check_views_selftest: $(VIEW_FILES) scripts/check_views.tcl
	@export VIEWS_CORNER=slow_1p08V_125C VIEWS_SPEF=$(VIEWS_SPEF); \
	CHECK_DESIGN=flat $(LAYOUT) scripts/check_views.tcl > $(VIEWS_DIR)/selftest_flat.log 2>&1; \
	VIEWS_MODEL=$(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.lib CHECK_DESIGN=view $(LAYOUT) scripts/check_views.tcl \
	    > $(VIEWS_DIR)/selftest.log 2>&1 || true; \
	if grep -q 'check_views: slow_1p08V_125C FAIL' $(VIEWS_DIR)/selftest.log && \
	    grep -Eq ' over$$' $(VIEWS_DIR)/selftest.log && ! grep -Eq ' missing$$' $(VIEWS_DIR)/selftest.log; then \
	  echo "check_views_selftest: the wrong corner's model fails, as it must"; \
	else echo "check_views_selftest: the wrong corner's model did not fail on its figures"; exit 1; fi

# Floorplan and scan targets on the placed design
FLOORPLAN_LAYOUT ?= $(OUT_DIR)/place_global.def

.PHONY: check_floorplan check-floorplan
check_floorplan check-floorplan: $(FLOORPLAN_LAYOUT)
	@echo "check_floorplan: $<$(PLACED_NOTE)"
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
