# Ruidoso core synthesis with clock gating

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Libraries, slow corner first for the time unit, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set_layout_estimate -no_port_buffers

# Cells never chosen: pads, the gate without a test enable, and others that the kit keeps out
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep registers by name, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n dp_rst_n rmii_rst_n}

# Gate every bank of four or more bits that shares an enable
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(CLOCK_GATE_MIN_BITS)

# Core
puts "synthesis: core iwf_core from [llength $::env(RTL_FILES)] files"
read_rtl -arrays bits -top iwf_core {*}$::env(RTL_FILES)
link_design iwf_core
read_sdc $::env(CORE_SDC)

# Build, keeping the inner stages and the hints for the equivalence checker
puts "synthesis: mapping the core with clock gates"
synthesize -stages $out/core_stages
write_hints $out/core_hints
write_netlist $out/core_gates.v
report_results > $out/core_results.rpt
report_cell_usage -flat > $out/core_cells.rpt
report_results
