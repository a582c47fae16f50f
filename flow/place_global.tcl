# Global placement

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)

read_db $out_dir/floorplan.odb
source $flow_dir/libraries.tcl
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# One tie cell for each load, placed beside it. Shared ties are split later
# next to the old tie cell, which sends hundreds of SRAM tie-offs across the
# SRAM block.
repair_tie_fanout -separation $tie_separation

# Output flops and engines by their pads, read-data flops and counters by their SRAMs
source $flow_dir/port_flops.tcl
source $flow_dir/sram_flops.tcl
source $flow_dir/engine_regions.tcl
source $flow_dir/counter_region.tcl

# Place, then legalize so the checks and the chain order see real sites.
# The engine bands only guide global placement: legalization would keep
# every other cell out of them.
global_placement -timing_driven -density $place_density
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
detailed_placement -max_displacement $max_displacement
puts "place_global: cells placed"

# Chains by location, then place the scan-out muxes
source $flow_dir/scan_stitch.tcl

# Spare groups, fixed and off the chains, then legalize the logic around them
source $flow_dir/spares.tcl
global_connect
detailed_placement -max_displacement $max_displacement

# Checkpoint
write_db $out_dir/place_global.odb
write_def $out_dir/place_global.def
write_verilog $out_dir/place_global.v
puts "place_global: written"

# Supplies: every supply pin on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        puts "place_global: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_supplies
      }
    }
  }
}

# Supply nets reach every supply pin from the pads
set open_grids 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net}]} {
    incr open_grids
  }
}

# Macros: fixed, inside the core, on the grid, in a legal orientation
set bad_macros 0
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "turned [$inst getOrient]"
  }
  if {$problems ne {}} {
    puts "place_global: macro [$inst getName] [join $problems {, }]"
    incr bad_macros
  }
}

# Endpoints without a constraint
check_setup -verbose -unconstrained_endpoints > $out_dir/place_global_endpoints.rpt
set report [open $out_dir/place_global_endpoints.rpt]
set listed {}
foreach line [split [read $report] \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend listed $name
  }
}
close $report

# The timer also lists the synchronizer inputs, which only a set_max_delay
# from their unclocked ports bounds. Keep the endpoints that no check bounds.
set unconstrained {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "" || [get_property $pin slack_max] eq "INF"} {
    lappend unconstrained $name
  }
}
puts "place_global: [llength $unconstrained] of [llength $listed] listed endpoints have no bound"

puts "place_global: $open_supplies open supply pins, $open_grids broken supply nets, $bad_macros illegal macros"
foreach pin $unconstrained {
  puts "place_global: unconstrained endpoint $pin"
}
if {$open_supplies || $open_grids || $bad_macros || $unconstrained ne ""} {
  error "place_global: the placed design fails its checks"
}
