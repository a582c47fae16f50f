# Equivalence of the placed netlist with the RTL

EQUIVALENCE_NETLIST ?= $(OUT_DIR)/place_global.v
EQUIVALENCE_DIR ?= $(EQUIVALENCE_ROOT)/$(basename $(notdir $(EQUIVALENCE_NETLIST)))
EQUIVALENCE_CORE_DIR := $(EQUIVALENCE_ROOT)/core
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

.PHONY: equivalence equivalence_core
equivalence: $(EQUIVALENCE_DIR)/equivalent
equivalence_core: $(EQUIVALENCE_CORE_DIR)/equivalent

# The proof follows the synthesis in two steps. The core's netlist, with the clock gates that
# synthesis inferred, is proved against the core's RTL with synthesis's hints. A netlist of the whole
# die is then proved against a reference of the top's RTL with that core netlist in it, register by
# register. The core's copy loses the WINDOW parameter that the top's synthesis reads, since eqcheck
# takes no parameters; the netlist does not use it.
# eqcheck refuses a path through a link, as build/ is, and inputs in its own folder. Run it in the
# resolved folder, with every input copied one level below. Exit 0 alone is a pass: 2 (no answer)
# can hide a real difference.
$(EQUIVALENCE_CORE_DIR)/equivalent: $(OUT_DIR)/core.v $(DESIGN) $(CORE_FILES) tools/eqcheck_core.yaml tools/equivalence.mk
	@echo "equivalence: core reference from the RTL"
	rm -rf $(EQUIVALENCE_CORE_DIR)
	mkdir -p $(EQUIVALENCE_CORE_DIR)/in/lib
	cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_CORE_DIR)/in/lib/
	gatesyn ref --top iwf_core --names slang $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	    --findings $(EQUIVALENCE_CORE_DIR)/in/ref.findings -o $(EQUIVALENCE_CORE_DIR)/in/ref.v $(CORE_FILES)
	cp -r $(OUT_DIR)/core_hints $(EQUIVALENCE_CORE_DIR)/in/stages
	sed '0,/^module iwf_core #(parameter int WINDOW = [0-9]*)/s//module iwf_core/' $(OUT_DIR)/core.v > $(EQUIVALENCE_CORE_DIR)/in/net.v
	@grep -q '^module iwf_core(' $(EQUIVALENCE_CORE_DIR)/in/net.v || { echo "equivalence: no core module header in $(OUT_DIR)/core.v"; exit 1; }
	cp tools/eqcheck_core.yaml $(EQUIVALENCE_CORE_DIR)/job.yaml
	@echo "equivalence: $(OUT_DIR)/core.v against the core's RTL, with the hints of synthesis"
	cd $$(readlink -f $(EQUIVALENCE_CORE_DIR)) && eqcheck --config job.yaml
	@echo "equivalence: $(OUT_DIR)/core.v equals the core's RTL"
	touch $@

# Bond pads are taken off the netlist's copy, because eqcheck refuses to drop a cell whose pin stands
# on a signal port. They are metal alone, one instance to a line.
$(EQUIVALENCE_DIR)/equivalent: $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_CORE_DIR)/equivalent $(DESIGN) $(TOP_FILES) tools/eqcheck.yaml tools/equivalence.mk
	@echo "equivalence: reference from the top's RTL and the proved core netlist"
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in/lib
	cp $(EQUIVALENCE_LIBS) $(EQUIVALENCE_DIR)/in/lib/
	printf '%s\n' "$$EQUIVALENCE_PADS" > $(EQUIVALENCE_DIR)/in/pads.v
	printf '%s\n' "$$EQUIVALENCE_SUPPLY_PADS" > $(EQUIVALENCE_DIR)/in/supply_pads.v
	gatesyn ref --top $(TOP) --names slang $(addprefix --lib ,$(EQUIVALENCE_LIBS)) \
	    --findings $(EQUIVALENCE_DIR)/in/ref.findings -o $(EQUIVALENCE_DIR)/in/ref.v \
	    $(EQUIVALENCE_DIR)/in/pads.v $(EQUIVALENCE_DIR)/in/supply_pads.v $(TOP_FILES) $(OUT_DIR)/core.v
	@echo "equivalence: $$(grep -c '^ *bondpad_70x70 ' $(EQUIVALENCE_NETLIST) || true) bond pads taken off the netlist"
	grep -v '^ *bondpad_70x70 ' $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/in/net.v
	cp tools/eqcheck.yaml $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence: $(EQUIVALENCE_NETLIST) against the RTL"
	cd $$(readlink -f $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml
	@echo "equivalence: $(EQUIVALENCE_NETLIST) equals the RTL"
	touch $@
