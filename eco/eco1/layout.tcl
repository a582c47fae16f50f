# ECO 1: refused register requests in counter 123

set flow_dir [file normalize [file join [file dirname [info script]] ../../flow]]
source $flow_dir/settings.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set_thread_count $::env(THREADS)

set ::clock_tree_built 1
read_db $out_dir/final.odb
source $flow_dir/corners.tcl
read_sdc $::env(SDC)
read_test_mode
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set block [ord::get_db_block]
set db [ord::get_db]

# Find a net by name, driven by a register's output
proc register_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "eco1: no net $name"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $drivers] != 1 || ![string match *Q [lindex $drivers 0]]} {
    error "eco1: net $name is driven by {$drivers}, not by one register"
  }
  return $net
}

# Registers that the change reads
set request_net   [register_net u_core.u_eth_classifier.config_request]
set ethertype_net [register_net u_core.u_eth_classifier.count_ethertype_drop]
set busy_net      [register_net u_core.u_config_regs.request_valid]
set count_nets {}
foreach bit {0 1 2} {
  lappend count_nets [register_net "u_core.u_config_regs.reply_count\[$bit\]"]
}

# Find the pin by which the ethertype drop reaches counter 123: its one load besides the scan chain
set event_loads {}
foreach iterm [$ethertype_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend event_loads $iterm
  }
}
if {[llength $event_loads] != 1} {
  error "eco1: the ethertype drop has [llength $event_loads] loads besides the scan chain, expected 1"
}
set event_load [lindex $event_loads 0]
set event_load_inst [$event_load getInst]
set event_load_pin "[$event_load_inst getName]/[[$event_load getMTerm] getName]"
puts "eco1: counter 123 takes the ethertype drop at $event_load_pin"

# Centre of an instance, in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# Find the filler of exactly the new cell's width nearest to a point. Its site takes the new
# cell, so no filler is added and no other cell moves.
proc nearest_filler {master_name point} {
  global block db used_fillers
  set width [[$db findMaster $master_name] getWidth]
  lassign $point x y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_fill_* [$master getName]] || [$master getWidth] != $width} {
      continue
    }
    if {[lsearch -exact $used_fillers [$inst getName]] >= 0} {
      continue
    }
    lassign [inst_center $inst] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no free $master_name site"
  }
  lappend used_fillers [$best getName]
  return $best
}

# Put a new cell in place of a filler
set used_fillers {}
set replaced_fillers {}
proc place_on_filler {name master_name point} {
  global block replaced_fillers
  set filler [nearest_filler $master_name $point]
  set location [$filler getLocation]
  set orient [$filler getOrient]
  lappend replaced_fillers "[$filler getName] [[$filler getMaster] getName]"
  odb::dbInst_destroy $filler
  make_instance $name $master_name
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lassign $location x y
  puts [format "eco1: %s %s at (%.2f, %.2f) um, %s" $name $master_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient]
  return $inst
}

proc mean_point {points} {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Open the incremental route before the edits
global_route -start_incremental

# Reply queue full: count low bits zero, beside the count registers
set low_zero [place_on_filler eco1_count_low_zero_gate sg13g2_nor2_1 \
  [mean_point [list [inst_center [driver_inst [lindex $count_nets 0]]] [inst_center [driver_inst [lindex $count_nets 1]]]]]]

# A request now is refused: the unit is busy or its reply queue is full
set refusing [place_on_filler eco1_refusing_gate sg13g2_a21o_2 \
  [mean_point [list [inst_center $low_zero] [inst_center [driver_inst [lindex $count_nets 2]]] [inst_center [driver_inst $busy_net]]]]]

# Counter 123 event: an ethertype drop or a refused request, beside the counter path's buffer
set event [place_on_filler eco1_event_123_gate sg13g2_a21o_2 [inst_center $event_load_inst]]

# Wire the new gates
make_net eco1_count_low_zero
make_net eco1_refusing
make_net eco1_event_123
connect_pin [lindex $count_nets 0] eco1_count_low_zero_gate/A
connect_pin [lindex $count_nets 1] eco1_count_low_zero_gate/B
connect_pin eco1_count_low_zero eco1_count_low_zero_gate/Y
connect_pin eco1_count_low_zero eco1_refusing_gate/A1
connect_pin [lindex $count_nets 2] eco1_refusing_gate/A2
connect_pin $busy_net eco1_refusing_gate/B1
connect_pin eco1_refusing eco1_refusing_gate/X
connect_pin eco1_refusing eco1_event_123_gate/A1
connect_pin $request_net eco1_event_123_gate/A2
connect_pin $ethertype_net eco1_event_123_gate/B1
connect_pin eco1_event_123 eco1_event_123_gate/X

# Move the counter path from the ethertype drop to the new event
disconnect_pin $ethertype_net $event_load_pin
connect_pin eco1_event_123 $event_load_pin
global_connect

# Route the nets whose pins changed anew
set changed_nets [concat [list $request_net $ethertype_net $busy_net] $count_nets]
foreach name {eco1_count_low_zero eco1_refusing eco1_event_123} {
  lappend changed_nets [$block findNet $name]
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco1: route [$net getName]"
}
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco1_drc.rpt \
  -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_time_limit $route_time_limit
check_placement

# Record what changed
set record [open $eco_dir/eco1_changes.rpt w]
puts $record "cells added"
foreach inst [list $low_zero $refusing $event] {
  lassign [$inst getLocation] x y
  puts $record [format "  %s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$inst getOrient]]
}
puts $record "fillers replaced"
foreach filler $replaced_fillers {
  puts $record "  $filler"
}
puts $record "nets with changed pins"
foreach net $changed_nets {
  puts $record "  [$net getName]"
}
close $record

# Checkpoint
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $filler_cells $eco_dir/final.v
puts "eco1: written"

# Checks
set antennas [check_antennas -report_file $eco_dir/eco1_antennas.rpt]
detailed_route -check_only -output_drc $eco_dir/eco1_drc.rpt
set report [open $eco_dir/eco1_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "eco1: $antennas antenna violations, $markers routing rule markers"
if {$antennas || $markers} {
  error "eco1: $antennas antenna violations and $markers routing rule markers left"
}
