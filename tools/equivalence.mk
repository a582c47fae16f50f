# Equivalence of the placed netlist with the RTL

EQUIVALENCE_NETLIST ?= $(OUT_DIR)/place_global.v
EQUIVALENCE_DIR := $(OUT_DIR)/equivalence
EQUIVALENCE_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equivalence
equivalence: $(EQUIVALENCE_DIR)/equivalent

# eqcheck refuses a path through a link, as build/ is, and inputs in its own folder. Run it in the
# resolved folder, with every input copied one level below.
$(EQUIVALENCE_DIR)/equivalent: $(EQUIVALENCE_NETLIST) $(call stamp,rtl) tools/eqcheck.yaml
	@echo "equivalence: reference from the RTL"
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in/lib $(EQUIVALENCE_DIR)/in/stages
	cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_DIR)/in/lib/
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	    --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES)
	if [ -d $(OUT_DIR)/stages ]; then cp -r $(OUT_DIR)/stages/. $(EQUIVALENCE_DIR)/in/stages/; fi
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
	cp tools/eqcheck.yaml $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against the RTL"
	cd $$(readlink -f $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml
	touch $@
