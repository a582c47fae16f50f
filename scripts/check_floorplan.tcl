# Floorplan and scan check

source flow/settings.tcl
source flow/pad_order.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$sram_2p.lef
read_lef $sram_dir/lef/$sram_1p.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Report one finding
proc judge {ok what} {
  global failures
  if {$ok} {
    puts "check: pass  $what"
  } else {
    puts "check: FAIL  $what"
    incr failures
  }
}

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
judge [expr {[$die dx] == [$die dy] && abs([$die dx] / $dbu - $die_size) < 0.01}] \
  [format "die %.1f by %.1f um, square at %.1f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $die_size]

# Utilization: cells and macros over the core, keep-out included
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_range low high
judge [expr {$utilization >= $low && $utilization <= $high}] \
  [format "utilization %.1f%%, within %.0f to %.0f%%" [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]

# Keep-out: routing blockage on its layers at the core's south-east corner
set keepout_side [expr {sqrt($keepout_share * $core_area)}]
set corner_x [expr {[$core xMax] / $dbu}]
set corner_y [expr {[$core yMin] / $dbu}]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {abs([$box xMax] / $dbu - $corner_x) < 1 && abs([$box yMin] / $dbu - $corner_y) < 1
      && [$box getDX] / $dbu >= $keepout_side - 1 && [$box getDY] / $dbu >= $keepout_side - 1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
judge [expr {[lsort $blocked_layers] eq [lsort $keepout_layers]}] \
  "keep-out of [format %.0f $keepout_side] um blocks routing on [join [lsort $blocked_layers] {, }]"
set keepout_x [expr {round(($corner_x - $keepout_side) * $dbu)}]
set keepout_y [expr {round(($corner_y + $keepout_side) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $keepout_x && [$box yMin] < $keepout_y && [$box xMin] < [$core xMax] && [$box yMax] > [$core yMin]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $keepout_x && [$box yMin] < $keepout_y} {
    lappend intruders [$row getName]
  }
}
judge [expr {[llength $intruders] == 0}] "keep-out holds no cells or rows [lrange $intruders 0 4]"

# Pads on their sides, in board order, counter-clockwise
set die_mid [expr {[$die dx] / 2}]
foreach {side words} $pad_order {
  set words [lrange $words 0 end]
  set side_pads {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box getDX] < [$box getDY]} {
      set pad_side [expr {$cy > $die_mid ? "north" : "south"}]
    } else {
      set pad_side [expr {$cx > $die_mid ? "east" : "west"}]
    }
    if {$pad_side ne $side} {
      continue
    }
    switch $side {
      north {set along [expr {-$cx}]}
      west {set along [expr {-$cy}]}
      south {set along $cx}
      east {set along $cy}
    }
    lappend side_pads [list $along $inst $box]
  }
  set side_pads [lsort -real -index 0 $side_pads]
  set found {}
  foreach item $side_pads {
    set inst [lindex $item 1]
    set master [[$inst getMaster] getName]
    set word ""
    foreach {supply supply_master} $supply_masters {
      if {$master eq $supply_master} {
        set word $supply
      }
    }
    if {$word eq ""} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          set word [[[$iterm getNet] getBTerms] getName]
        }
      }
    }
    lappend found $word
  }
  judge [expr {$found eq $words}] "$side pads in board order ([llength $found] pads)"
  if {$found ne $words} {
    puts "       expected: $words"
    puts "       found:    $found"
  }

  # A filler stands between every supply pad and its neighbours
  set tight 0
  for {set k 1} {$k < [llength $side_pads]} {incr k} {
    set a [lindex $side_pads [expr {$k - 1}] 2]
    set b [lindex $side_pads $k 2]
    set gap [expr {$side in {north south} ? abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2 - [$a getDX]
                                         : abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2 - [$a getDY]}]
    set supply [expr {[lindex $found [expr {$k - 1}]] in {VDD VSS IOVDD IOVSS} || [lindex $found $k] in {VDD VSS IOVDD IOVSS}}]
    if {$supply && $gap < 1.0 * $dbu} {
      incr tight
    }
  }
  judge [expr {$tight == 0}] "$side supply pads have a filler to each neighbour"
}

# Pads and fillers close the ring on every side
set ring_length [expr {$die_size - 2 * ($seal_offset + $bondpad_size + $pad_length)}]
foreach side {north west south east} {
  set covered 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $name] && ![string match sg13g2_Filler* $name]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box getDX] < [$box getDY]} {
      set inst_side [expr {$cy > $die_mid ? "north" : "south"}]
      set length [$box getDX]
    } else {
      set inst_side [expr {$cx > $die_mid ? "east" : "west"}]
      set length [$box getDY]
    }
    if {$inst_side eq $side} {
      set covered [expr {$covered + $length / $dbu}]
    }
  }
  judge [expr {abs($covered - $ring_length) < 0.01}] [format "%s side closed by pads and fillers, %.1f of %.1f um" $side $covered $ring_length]
}

# SRAMs: fixed, legal orientation, inside the core, north of the keep-out, apart by their gaps
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 10}] "[llength $macros] SRAMs, 10 expected"
foreach inst $macros {
  set box [$inst getBBox]
  set ok [expr {[$inst getOrient] in {R0 MX} && [$inst getPlacementStatus] in {FIRM LOCKED}
                && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]
                && ([$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x)}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set o [$other getBBox]
    set dx [expr {max([$o xMin] - [$box xMax], [$box xMin] - [$o xMax])}]
    set dy [expr {max([$o yMin] - [$box yMax], [$box yMin] - [$o yMax])}]
    if {max($dx, $dy) < ($back_gap - 1) * $dbu} {
      set ok 0
    }

    # The pin edge, bottom unless turned by MX, faces a full channel
    set facing [expr {[$inst getOrient] eq "MX" ? [$o yMin] - [$box yMax] : [$box yMin] - [$o yMax]}]
    if {$dx < 0 && $facing >= 0 && $facing < ($pin_channel - 4) * $dbu} {
      set ok 0
    }
  }
  judge $ok "[$inst getName] [$inst getOrient] at [format {%.1f %.1f} [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]"
}

# Routing layers: signals no higher than the flow's top layer
set top_level [[$tech findLayer $signal_layer_max] getRoutingLevel]
judge [expr {$top_level <= [[$tech findLayer Metal5] getRoutingLevel]}] "signal layers $signal_layer_min to $signal_layer_max"
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
judge [expr {$high_wires == 0}] "no signal wire above $signal_layer_max"

# Scan chains: from each scan-in pad to its transmit pad, inside one group
source flow/scan_trace.tcl
set chained {}
foreach {group chains} $scan_chain_groups {
  foreach chain $chains {
    set net [pad_net $block "e1_rx_data\[$chain\]" p2c]
    set length 0
    set groups {}
    set last NULL
    while 1 {
      set next NULL
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq "NULL" || [dict exists $chained [$next getName]]} {
        break
      }
      dict set chained [$next getName] $chain
      lappend groups [clock_group [[$next findITerm CLK] getNet]]
      set last $next
      incr length
      set net [[$next findITerm Q] getNet]
    }
    set ends_at_pad 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A1" && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        set out [[output_iterm $inst] getNet]
        if {[source_port $out] eq "" && [lsearch -exact [lmap i [$out getITerms] {[[$i getInst] getMaster] getName}] sg13g2_IOPadOut16mA] >= 0} {
          foreach pad_iterm [$out getITerms] {
            set pad [$pad_iterm getInst]
            if {[[$pad getMaster] getName] eq "sg13g2_IOPadOut16mA"
                && [[[[$pad findITerm pad] getNet] getBTerms] getName] eq "e1_tx_data\[$chain\]"} {
              set ends_at_pad 1
            }
          }
        }
      }
    }
    set one_group [expr {[lsort -unique $groups] eq $group}]
    set last_ok [expr {$last ne "NULL" && ![dict exists $first_stages [$last getName]]}]
    judge [expr {$length > 0 && $ends_at_pad && $one_group && $last_ok}] \
      "chain $chain: $length flops of group $group, scan-out on e1_tx_data\[$chain\]"
  }
}
set unchained 0
foreach {group flops} $flops_of {
  foreach inst $flops {
    if {![dict exists $chained [$inst getName]]} {
      incr unchained
    }
  }
}
judge [expr {$unchained == 0}] "every scan flop on a chain ($unchained left over)"

puts "check: $failures failed"
if {$failures} {
  exit 1
}
