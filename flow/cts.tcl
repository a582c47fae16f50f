# Clock trees

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)

read_db $out_dir/placed.odb
source $flow_dir/corners.tcl
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Keep the group clock muxes one cell, as the RTL has them
set clock_muxes [get_cells -hierarchical g_clock_select*.u_clock_mux.u_cell]
if {[llength $clock_muxes] != 3} {
  error "cts: [llength $clock_muxes] group clock muxes found, 3 expected"
}
set_dont_touch $clock_muxes

# Build the trees
# The builder follows core_clk through the three group muxes and balances the
# trees behind them, the clock gates and the SRAM clock pins against each other.
# It must not copy the muxes, which have to stay three identical roots, and
# without a skew bound it trades skew for slack.
# The slew aim sits below the settings' bound: at 0.25 ns a routed clock pin reached 150.14 ps at
# the typical corner, over its 150 ps limit.
# Bound the slew at every register pin as well. A clock gate drives a small bank alone unless the
# builder must buffer it, and one gate with five flops reached 151 ps at the typical corner.
set clock_sink_slew [expr {min($clock_max_slew, 0.22)}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_sink_slew -max_sink_slew $clock_gate_sink_slew -no_gate_clones
puts "cts: trees built"

# Port budgets follow the tree, so read the constraints again. The forwarded
# clock pin keeps the core_clk bound of the first reading unless it is removed.
set ::clock_tree_built 1
unset_output_delay -clock core_clk [get_ports e1_tx_clk]
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency -corner slow
report_clock_latency -corner fast

# Legalize the tree
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Setup in the functional mode, then setup, recovery and hold in every mode at both corners.
# The test modes join after the first repair: with them from the start, the repair was taken
# back whole.
repair_timing -setup -setup_margin $setup_margin
read_test_mode
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement -max_displacement $max_displacement
check_placement
global_connect
estimate_parasitics -placement
puts "cts: timing repaired"

# Checkpoint
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
write_verilog $out_dir/cts.v

# Reports
report_clock_latency -corner slow
report_clock_latency -corner fast
report_clock_skew -corner slow
report_clock_skew -hold -corner fast
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded > $out_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded > $out_dir/cts_hold.rpt
report_checks -path_delay max -group_path_count 10 -corner test_slow -format full_clock_expanded > $out_dir/cts_test_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner test_fast -format full_clock_expanded > $out_dir/cts_test_hold.rpt
report_design_area
report_tns
report_worst_slack -max
report_worst_slack -min
puts [format "cts: worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
