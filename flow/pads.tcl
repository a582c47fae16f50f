# Pad ring

source [file join [file dirname [info script]] pad_order.tcl]

set block [ord::get_db_block]

# Pad ring supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Supply pads by kind, in name order
foreach {word master} $supply_masters {
  set supply_pads($word) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend supply_pads($word) [$inst getName]
    }
  }
  set supply_pads($word) [lsort -dictionary $supply_pads($word)]
}

# Pad cell on a top port
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "pads: no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT}} {
      return [[$iterm getInst] getName]
    }
  }
  error "pads: port $port has no pad cell"
}

# Pad rows
set io_offset [expr {$seal_offset + $bondpad_size}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Pads spread evenly along each side. The slots in front of the keep-out
# stay free for the process monitor's own pads.
set row_start [expr {$io_offset + $pad_length}]
set pad_width 80.0
set placed_pads {}
foreach {side words} $pad_order {
  set span_start $row_start
  set span_end [expr {$die_size - $row_start}]
  if {$side eq "south"} {
    set span_end [lindex $keepout 0]
  }
  if {$side eq "east"} {
    set span_start [lindex $keepout 3]
  }
  set count [llength $words]
  set pitch [expr {($span_end - $span_start) / $count}]
  set row IO_[string toupper $side]
  set index 0
  foreach word $words {
    if {[info exists supply_pads($word)]} {
      set inst [lindex $supply_pads($word) 0]
      set supply_pads($word) [lrange $supply_pads($word) 1 end]
      if {$inst eq ""} {
        error "pads: too few $word pads"
      }
    } else {
      set inst [pad_of_port $block $word]
    }
    set location [expr {round($span_start + ($index + 0.5) * $pitch - $pad_width / 2)}]
    # North and west are listed against the row direction
    if {$side in {north west}} {
      set location [expr {round($die_size - $location - $pad_width)}]
    }
    place_pad -row $row -location $location $inst
    lappend placed_pads $inst
    incr index
  }
  puts "pads: $side side, $count pads at a pitch of [format %.1f $pitch] um"
}

# Every pad cell must have a place in the order
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}
      && [$inst getName] ni $placed_pads} {
    error "pads: [$inst getName] is not in the pad order"
  }
}

# Corners, fillers between all pads, bond pads
place_corners sg13g2_Corner
place_io_fill -row IO_NORTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_SOUTH sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_EAST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
place_io_fill -row IO_WEST sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $placed_pads
remove_io_rows
