# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_db $out_dir/route_global.odb
source $flow_dir/corners.tcl
read_sdc $::env(SDC)
read_test_mode
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells

# Fill the rows before routing. Decap cells break the Metal1 spacing rule
# next to some cells, so plain fillers only.
filler_placement $filler_cells
global_connect
check_placement
puts "route: rows filled"

# Route, curing antenna violations on the way
detailed_route -output_drc $out_dir/route_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_time_limit $route_time_limit
puts "route: routed"

# Repair once more on extracted wires. Detours around the SRAM block make
# long nets slower than their estimates, and sign-off extracts the slow
# corner with maximum RC, so setup keeps a margin here. A hold buffer far from its load
# (an SRAM address pin) broke the slew limit, so slew and load are repaired after hold.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
puts [format "route: worst setup %.3f ns, worst hold %.3f ns on extracted wires" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_time_limit $route_time_limit
filler_placement $filler_cells
global_connect
check_placement
puts "route: timing repaired"

# Checkpoint
write_db $out_dir/route.odb
write_def $out_dir/route.def

# Checks
set antennas [check_antennas -report_file $out_dir/route_antennas.rpt]
detailed_route -check_only -output_drc $out_dir/route_drc.rpt
set report [open $out_dir/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "route: $antennas antenna violations, $markers routing rule markers"
if {$markers} {
  error "route: $markers routing rule markers left, see $out_dir/route_drc.rpt"
}
