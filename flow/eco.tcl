# Routed ECO

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
source $flow_dir/clock_sinks.tcl
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_db $out_dir/route.odb
source $flow_dir/corners.tcl
read_sdc $::env(SDC)
read_test_mode
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use $dont_use_cells
set_dont_touch [get_cells -hierarchical g_clock_select*.u_clock_mux.u_cell]

source $flow_dir/parasitics.tcl

# Time the routed design
read_routed_parasitics eco
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns before the ECO" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_check_types -max_slew -max_capacitance -violators -digits 3 > $out_dir/eco_limits_before.rpt

# Repair slew and load, setup and recovery, hold, then slew and load behind the new cells.
# The margins are small, since the parasitics are sign-off's spread. Sign-off still read the
# longest paths up to 0.2 ns slower than this session does.
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_limit_margin 10
# Register clock pins over this slew at the slow corner get a buffer of their own. Sign-off reads
# a long clock wire slower than this session: a pin at 0.239 ns here read 242 ps at the typical
# corner, over its 150 ps limit, and pins at 0.223 ns here read 135 ps.
set eco_clock_sink_slew 0.23
set clock_sink_buffer sg13g2_buf_4
remove_fillers
global_route -start_incremental
set sink_places [note_clock_sinks]
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin

# Buffer the weak gates that drive long wires on the paths nearest to failing. Sign-off reads
# these paths up to 0.3 ns slower than this session, and the repair above leaves a gate with a
# slow edge alone while its own slack looks met.
set eco_path_margin 0.35
set eco_slow_edge 0.6
set weak_nets {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                    -slack_max $eco_path_margin -sort_by_slack] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell_name [get_property [get_property $pin instance] ref_name]
    if {[string match sg13g2_buf_* $cell_name] || [string match sg13g2_IOPad* $cell_name]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $eco_slow_edge} {
      set net [get_property $pin net]
      if {[lsearch -exact $weak_nets [get_full_name $net]] < 0 && [llength [get_pins -of_objects $net]] > 1} {
        lappend weak_nets [get_full_name $net]
      }
    }
  }
}
foreach net_name $weak_nets {
  insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_4 -buffer_name eco_drive
}
puts "eco: [llength $weak_nets] weak drivers buffered"
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
rehome_clock_sinks $sink_places $clock_sink_reach $clock_leaf_fanout

detailed_placement -max_displacement $max_displacement
global_route -end_incremental
puts "eco: repaired"

# Route the changed nets, and fill the rows again
proc route_changes {} {
  global out_dir signal_layer_min signal_layer_max route_time_limit filler_cells
  detailed_route -output_drc $out_dir/eco_drc.rpt \
    -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -droute_time_limit $route_time_limit
  filler_placement $filler_cells
  global_connect
  check_placement
}
route_changes
puts "eco: routed"

# The new routes can take a clock wire the long way round: buffer its slow pins and route again
read_routed_parasitics eco
set slow_sinks [slow_clock_sinks $eco_clock_sink_slew]
if {[llength $slow_sinks]} {
  remove_fillers
  global_route -start_incremental
  buffer_clock_sinks $slow_sinks $clock_sink_buffer
  # Lift the SRAM channels' density limits, which served placement, or the buffer of a register
  # in a full channel is legalized hundreds of microns away
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
  detailed_placement -max_displacement $max_displacement
  global_route -end_incremental
  route_changes
  puts "eco: [llength $slow_sinks] clock pins buffered and routed"
}

# Checkpoint
write_db $out_dir/eco.odb
write_def $out_dir/eco.def

# Checks
set antennas [check_antennas -report_file $out_dir/eco_antennas.rpt]
detailed_route -check_only -output_drc $out_dir/eco_drc.rpt
set report [open $out_dir/eco_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco: $antennas antenna violations, $markers routing rule markers"
if {$markers} {
  error "eco: $markers routing rule markers left, see $out_dir/eco_drc.rpt"
}

# Reports on the routed ECO
read_routed_parasitics eco
file delete $out_dir/eco_summary.rpt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $out_dir/eco_limits.rpt
foreach scene {slow fast test_slow test_fast} {
  report_checks -path_delay max -group_path_count 5 -corner $scene -format end >> $out_dir/eco_summary.rpt
  report_checks -path_delay min -group_path_count 5 -corner $scene -format end >> $out_dir/eco_summary.rpt
}
report_design_area
report_tns
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns after the ECO" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
