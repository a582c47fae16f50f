# Ruidoso synthesis

set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Libraries, slow corner first for the time unit, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# The layout puts no buffers at the pads
set_layout_estimate -no_port_buffers

# Cells never chosen: pads, which would serve as buffers, and the clock gates
# and other cells that the kit keeps out
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep registers by name, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design, with the core from its own synthesis
# Name the bits of unpacked arrays as the RTL check's reader does, by memory
# row and bit or counted over the whole array, so that every register pairs
puts "synthesis: reading [llength $::env(TOP_FILES)] files and the core's netlist, top $::env(TOP)"
read_rtl -arrays bits -top $::env(TOP) {*}$::env(TOP_FILES) $::env(CORE_NETLIST)
link_design $::env(TOP)
read_sdc $::env(SYNTH_SDC)

# Build, keeping the inner stages for the equivalence checker
puts "synthesis: mapping"
synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
report_checks -path_count 20 > $out/synth_timing.rpt
report_results
report_design_area
