# Engines by their pads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set depth [expr {round($engine_band_depth * $dbu)}]
set margin [expr {round(40 * $dbu)}]
source [file join [file dirname [info script]] trace.tcl]

# Pad cell of a port
proc port_pad {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "engines: port $port has no pad"
}

# First register behind a net, through at most one gate
proc first_register {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [string match sg13g2_IOPad* $master]} {
      continue
    }
    if {[string match sg13g2_*df* $master]} {
      return [$inst getName]
    }
    lappend gates $inst
  }
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[string match sg13g2_*df* [[[$sink getInst] getMaster] getName]]} {
            return [[$sink getInst] getName]
          }
        }
      }
    }
  }
  error "engines: no register behind [$net getName]"
}

# Register that drives an output pad, through the test mux and buffers
proc last_register {net} {
  lassign [trace_source $net] driver
  if {[string match sg13g2_mux2* [[$driver getMaster] getName]]} {
    lassign [trace_source [[$driver findITerm A0] getNet]] driver
  }
  return [$driver getName]
}

# Instance path that holds one link's unit and not the next link's
proc link_unit {name other} {
  set path [split $name .]
  set other_path [split $other .]
  for {set k 0} {$k < [llength $path]} {incr k} {
    if {[lindex $path $k] ne [lindex $other_path $k]} {
      return "[join [lrange $path 0 $k] .]."
    }
  }
  error "engines: $name and $other share every level"
}

# Registers behind each link's receive pads and in front of its transmit pad
for {set link 0} {$link < 16} {incr link} {
  set rx_register($link) [first_register [[[port_pad $block "e1_rx_data\[$link\]"] findITerm p2c] getNet]]
  set tx_register($link) [last_register [[[port_pad $block "e1_tx_data\[$link\]"] findITerm c2p] getNet]]
}

set held 0
for {set link 0} {$link < 16} {incr link} {
  set other [expr {($link + 1) % 16}]
  set units [list [link_unit $rx_register($link) $rx_register($other)] \
                  [link_unit $tx_register($link) $tx_register($other)]]

  # Band in front of the link's three pads, reaching into the core
  set pads [list [port_pad $block "e1_rx_clk\[$link\]"] [port_pad $block "e1_rx_data\[$link\]"] \
                 [port_pad $block "e1_tx_data\[$link\]"]]
  set xs [concat {*}[lmap pad $pads {list [[$pad getBBox] xMin] [[$pad getBBox] xMax]}]]
  set ys [concat {*}[lmap pad $pads {list [[$pad getBBox] yMin] [[$pad getBBox] yMax]}]]
  set low_x [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set high_x [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set low_y [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set high_y [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  set pad_box [[lindex $pads 0] getBBox]
  set center_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set center_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  if {$center_y > [$core yMax]} {
    set box [list $low_x [expr {[$core yMax] - $depth}] $high_x [$core yMax]]
  } elseif {$center_y < [$core yMin]} {
    set box [list $low_x [$core yMin] $high_x [expr {[$core yMin] + $depth}]]
  } elseif {$center_x < [$core xMin]} {
    set box [list [$core xMin] $low_y [expr {[$core xMin] + $depth}] $high_y]
  } else {
    set box [list [expr {[$core xMax] - $depth}] $low_y [$core xMax] $high_y]
  }
  lassign $box x1 y1 x2 y2
  set box [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
                [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]

  # Hold the engines' registers there; their gates follow by wire length
  set region [odb::dbRegion_create $block "link_engines_$link"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    foreach unit $units {
      if {[string first $unit $name] == 0} {
        $region addInst $inst
        incr count
      }
    }
  }
  incr held $count
  puts "engines: link $link, $count registers of [join $units { and }] in front of its pads"
}
puts "engines: $held registers held by their pads"
