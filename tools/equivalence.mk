# Equivalence of the placed netlist with the RTL

EQUIVALENCE_NETLIST ?= $(OUT_DIR)/place_global.v
EQUIVALENCE_DIR ?= $(EQUIVALENCE_ROOT)/$(basename $(notdir $(EQUIVALENCE_NETLIST)))
EQUIVALENCE_STAGES ?= $(OUT_DIR)/stages
EQUIVALENCE_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Pad models
# eqcheck takes a Liberty pad as a black box, and a held input then stops at its pad. Both designs
# get these models in place of the pad library, so that scan_en and test_mode reach the core. They
# copy the library's functions (p2c = pad, pad = c2p).
define EQUIVALENCE_PADS
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (input c2p, output pad);
  assign pad = c2p;
endmodule
endef
export EQUIVALENCE_PADS

# Supply pads, which the job drops from the netlist
define EQUIVALENCE_SUPPLY_PADS
module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
endef
export EQUIVALENCE_SUPPLY_PADS

.PHONY: equivalence
equivalence: $(EQUIVALENCE_DIR)/equivalent

# eqcheck refuses a path through a link, as build/ is, and inputs in its own folder. Run it in the
# resolved folder, with every input copied one level below. Exit 0 alone is a pass: 2 (no answer)
# can hide a real difference.
# Bond pads are taken off the netlist's copy, because eqcheck refuses to drop a cell whose pin stands
# on a signal port. They are metal alone, one instance to a line.
$(EQUIVALENCE_DIR)/equivalent: $(EQUIVALENCE_NETLIST) $(DESIGN) $(RTL_FILES) tools/eqcheck.yaml tools/equivalence.mk
	@echo "equivalence: reference from the RTL"
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in/lib $(EQUIVALENCE_DIR)/in/stages
	cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_DIR)/in/lib/
	printf '%s\n' "$$EQUIVALENCE_PADS" > $(EQUIVALENCE_DIR)/in/pads.v
	printf '%s\n' "$$EQUIVALENCE_SUPPLY_PADS" > $(EQUIVALENCE_DIR)/in/supply_pads.v
	gatesyn ref --top $(TOP) --names slang $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	    --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v \
	    $(EQUIVALENCE_DIR)/in/pads.v $(EQUIVALENCE_DIR)/in/supply_pads.v $(RTL_FILES)
	if [ -d $(EQUIVALENCE_STAGES) ]; then cp -r $(EQUIVALENCE_STAGES)/. $(EQUIVALENCE_DIR)/in/stages/; fi
	@echo "equivalence: $$(grep -c '^ *bondpad_70x70 ' $(EQUIVALENCE_NETLIST) || true) bond pads taken off the netlist"
	grep -v '^ *bondpad_70x70 ' $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/in/net.v
	cp tools/eqcheck.yaml $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against the RTL"
	cd $$(readlink -f $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml
	@echo "equivalence: $(EQUIVALENCE_NETLIST) equals the RTL"
	touch $@
