# Output flops by their pads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set output_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(e1_tx_data\[\d+\]|e1_tx_clk|rmii_tx_en|rmii_txd\[\d+\])$} [$bterm getName]]} {
    lappend output_ports [$bterm getName]
  }
}

# Row whose span holds a point, or the nearest one inward
proc row_at {block x y} {
  set best NULL
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Put a cell on a legal site of the row nearest a point, and fix it there
proc place_fixed {block inst x y} {
  set row [row_at $block $x $y]
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set x [expr {$origin_x + (($x - $origin_x) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

set row_step [expr {round($row_height * $dbu)}]
foreach port $output_ports {
  # Walk from the pad through the test mux, buffers and inverters to the flop
  set pad_input ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      set pad_input [[$pad findITerm c2p] getNet]
      set pad_box [$pad getBBox]
    }
  }
  set chain {}
  set net $pad_input
  while {$net ne "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    lappend chain $driver
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
      break
    } elseif {[string match sg13g2_mux2* $master]} {
      set net [[$driver findITerm A0] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "port flops: $port is driven through [$driver getName] ($master)"
    }
  }

  # The pad's driver in the edge row facing the pad, the flop behind it
  set center_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set center_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set step 0
  set offset 0
  foreach inst $chain {
    set width [[$inst getMaster] getWidth]
    if {$center_y > [$core yMax]} {
      place_fixed $block $inst [expr {$center_x - $width / 2}] [expr {[$core yMax] - ($step + 1) * $row_step}]
    } elseif {$center_y < [$core yMin]} {
      place_fixed $block $inst [expr {$center_x - $width / 2}] [expr {[$core yMin] + $step * $row_step}]
    } elseif {$center_x < [$core xMin]} {
      place_fixed $block $inst [expr {[$core xMin] + $offset}] $center_y
    } else {
      place_fixed $block $inst [expr {[$core xMax] - $offset - $width}] $center_y
    }
    set offset [expr {$offset + $width + 2 * $row_step}]
    incr step
  }
  puts "port flops: $port from [[lindex $chain end] getName]"
}
