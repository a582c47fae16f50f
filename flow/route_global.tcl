# Global routing

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/clock_sinks.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_db $out_dir/cts.odb
source $flow_dir/corners.tcl
read_sdc $::env(SDC)
read_test_mode
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set_dont_touch [get_cells -hierarchical g_clock_select*.u_clock_mux.u_cell]

# Reserve tracks by layer: the crowded lower layers lose most, so the router
# spreads the signals upward before detailed routing
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route. Overflow is accepted and left to detailed routing, which fails the
# run if it leaves markers: the SRAM block leaves a few thousand tracks of
# overflow at its channel mouths that detailed routing has so far cleared.
global_route -congestion_report_file $out_dir/route_global_congestion.rpt -verbose -allow_congestion
puts "route_global: routed"

# Repair on the routes. Hold buffers can stand far from their loads, so slew and load are
# repaired again after them.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
set sink_places [note_clock_sinks]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
rehome_clock_sinks $sink_places $clock_sink_reach $clock_leaf_fanout
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $out_dir/route_global_congestion.rpt
puts "route_global: timing repaired"

# Antennas: diodes where a long wire reaches a gate before its driver's layer
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $out_dir/route_global_congestion.rpt
check_placement
global_connect
puts "route_global: antennas repaired"

# Checkpoint
write_db $out_dir/route_global.odb
write_def $out_dir/route_global.def

# Reports
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded > $out_dir/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded > $out_dir/route_global_hold.rpt
report_checks -path_delay max -group_path_count 10 -corner test_slow -format full_clock_expanded > $out_dir/route_global_test_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner test_fast -format full_clock_expanded > $out_dir/route_global_test_hold.rpt
report_clock_latency -corner slow
report_clock_latency -corner fast
report_design_area
report_tns
puts [format "route_global: worst setup %.3f ns, worst hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
