# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
source [file join [file dirname [info script]] trace.tcl]

# Unit of an instance, by its name below the core; synthesis leaves most gates unnamed
proc unit_of {inst} {
  if {[regexp {^u_core\.([A-Za-z][A-Za-z0-9_]*)} [$inst getName] -> unit]} {
    return $unit
  }
  return ""
}

# Tile of the core that holds a point
proc tile_of {x y} {
  global core pitch
  return "[expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]"
}

# Collect the logic cells by tile of the core
set logic {}
set tiles [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set cell [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $inst]
  lappend logic $cell
  dict lappend tiles [tile_of {*}[lrange $cell 0 1]] $cell
}
puts "spares: [llength $logic] logic cells in [dict size $tiles] tiles of $spare_pitch um"

# Measure one group's area, ties included
set group_area 0.0
set input_pins 0
foreach {master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name in the kit"
  }
  set group_area [expr {$group_area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr input_pins $count
    }
  }
}
set tie [$db findMaster sg13g2_tielo]
set ties [expr {($input_pins + $spare_tie_fanout - 1) / $spare_tie_fanout + 1}]
set group_area [expr {$group_area + $ties * [$tie getWidth] * [$tie getHeight] / double($dbu * $dbu)}]
puts [format "spares: %.1f um2 in a group, with about %d tie cells" $group_area $ties]

# Free row area in bins a group wide and ten rows high, and the rows that cross a bin whole.
# A group goes only where the bin has room for it, on rows that hold no fixed cell there,
# because a group in a full bin pushed its cells hundreds of microns away in legalization.
set bin_width [expr {round($spare_group_width * $dbu)}]
set bin_height [expr {10 * $row_step}]
set free [dict create]
set bin_rows [dict create]
set fixed_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set bin_y [expr {([$box yMin] - [$core yMin]) / $bin_height}]
  for {set bin_x [expr {([$box xMin] - [$core xMin]) / $bin_width}]} \
      {[$core xMin] + $bin_x * $bin_width < [$box xMax]} {incr bin_x} {
    set low [expr {max([$box xMin], [$core xMin] + $bin_x * $bin_width)}]
    set high [expr {min([$box xMax], [$core xMin] + ($bin_x + 1) * $bin_width)}]
    if {![dict exists $free "$bin_x $bin_y"]} {
      dict set free "$bin_x $bin_y" 0.0
    }
    dict set free "$bin_x $bin_y" [expr {[dict get $free "$bin_x $bin_y"] + ($high - $low) * [$box dy] / double($dbu * $dbu)}]
    if {$high - $low == $bin_width} {
      dict lappend bin_rows "$bin_x $bin_y" $row
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  lassign [$inst getLocation] x y
  set bin "[expr {($x + [$master getWidth] / 2 - [$core xMin]) / $bin_width}] [expr {($y + [$master getHeight] / 2 - [$core yMin]) / $bin_height}]"
  if {![dict exists $free $bin]} {
    continue
  }
  dict set free $bin [expr {[dict get $free $bin] - [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]

  # Note the rows that hold a fixed cell, in each bin that the cell reaches into
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    set bin_y [lindex $bin 1]
    for {set bin_x [expr {([$box xMin] - [$core xMin]) / $bin_width}]} \
        {$bin_x <= ([$box xMax] - 1 - [$core xMin]) / $bin_width} {incr bin_x} {
      dict set fixed_rows "$bin_x $bin_y [$box yMin]" 1
    }
  }
}
foreach bin [dict keys $bin_rows] {
  set clear {}
  foreach row [dict get $bin_rows $bin] {
    if {![dict exists $fixed_rows "$bin [[$row getBBox] yMin]"]} {
      lappend clear $row
    }
  }
  dict set bin_rows $bin $clear
}
# Close the bins under full placement blockages, the keep-out and the gap between the SRAM
# columns. The SRAM pin channels, held to a low density, stay open: legalization clears them
# of logic, and a fixed group there is the only one within reach of the read-data flops.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  for {set bin_x [expr {([$box xMin] - [$core xMin]) / $bin_width}]} \
      {[$core xMin] + $bin_x * $bin_width < [$box xMax]} {incr bin_x} {
    for {set bin_y [expr {([$box yMin] - [$core yMin]) / $bin_height}]} \
        {[$core yMin] + $bin_y * $bin_height < [$box yMax]} {incr bin_y} {
      dict unset free "$bin_x $bin_y"
    }
  }
}

set open_bins {}
foreach {bin area} $free {
  if {$area >= $spare_free_share * $bin_width * $bin_height / double($dbu * $dbu) + $group_area
      && [dict exists $bin_rows $bin] && [llength [dict get $bin_rows $bin]] >= 3} {
    lassign $bin bin_x bin_y
    lappend open_bins [list [expr {[$core xMin] + $bin_x * $bin_width + $bin_width / 2}] \
      [expr {[$core yMin] + $bin_y * $bin_height + $bin_height / 2}] $bin]
  }
}
puts "spares: [llength $open_bins] of [dict size $free] bins have room for a group"

# Open bin nearest to a point, and its distance
proc nearest_bin {x y} {
  global open_bins
  set best -1
  set best_distance 0
  set index 0
  foreach bin $open_bins {
    set distance [expr {abs([lindex $bin 0] - $x) + abs([lindex $bin 1] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "spares: no bin left with room for a group"
  }
  return [list $best $best_distance]
}

# Take a bin out of the open list
proc take_bin {index} {
  global open_bins
  set bin [lindex $open_bins $index]
  set open_bins [lreplace $open_bins $index $index]
  return $bin
}

# Anchor a group in the open bin nearest to the centre of each tile's cells
set anchors {}
foreach tile [lsort -dictionary [dict keys $tiles]] {
  set cells [dict get $tiles $tile]
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    incr sum_x [lindex $cell 0]
    incr sum_y [lindex $cell 1]
  }
  lassign [nearest_bin [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]] index
  lappend anchors [take_bin $index]
}
set tiled [llength $anchors]

# Add a group for every logic cell that the tiles leave beyond the pitch
set uncovered {}
foreach cell $logic {
  lassign $cell x y
  set covered 0
  foreach anchor $anchors {
    if {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y) <= $pitch} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend uncovered $cell
  }
}
set stranded 0
foreach cell $uncovered {
  lassign $cell x y
  set covered 0
  foreach anchor [lrange $anchors $tiled end] {
    if {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y) <= $pitch} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  lassign [nearest_bin $x $y] index distance
  if {$distance <= $pitch} {
    lappend anchors [take_bin $index]
  } else {
    incr stranded
  }
}
puts "spares: $tiled groups by tile, [expr {[llength $anchors] - $tiled}] more for [llength $uncovered] cells beyond the pitch"
if {$stranded} {
  puts "spares: $stranded logic cells have no open bin within the pitch"
}

# Build each group in its bin: spares side by side on the bin's middle rows, inputs on tie
# cells of their own, outputs open
set group 0
set spare_cells {}
set groups_by_unit [dict create]
set group_boxes {}
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y bin
  set start_x [expr {$anchor_x - $bin_width / 2}]
  set rows [lsort -command {apply {{a b} {
    expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
  }}} [dict get $bin_rows $bin]]
  set rows [lrange $rows [expr {max(0, [llength $rows] / 2 - 2)}] end]
  set base_y [[[lindex $rows 0] getBBox] yMin]
  set row 0
  set x $start_x
  set low_pins {}
  set high_pins {}
  set members {}

  # Create the spares
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    regexp {^sg13g2_(.*)_[0-9]+$} $master_name -> kind
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$k"]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] in $spare_high_pins} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
      lappend members $inst
    }
  }

  # Tie the inputs, at most a fanout limit of pins on each tie cell
  foreach {level pins tie_master} [list low $low_pins sg13g2_tielo high $high_pins sg13g2_tiehi] {
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set k [expr {$first / $spare_tie_fanout}]
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] "spare_${group}_tie${level}_$k"]
      set net [odb::dbNet_create $block "spare_${group}_${level}_$k"]
      [output_iterm $tie] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      $tie setDoNotTouch 1
      lappend members $tie
    }
  }

  # Fix the group on the sites of its rows, so that legalization moves the logic around it.
  # Flops stay free of dont_touch, which the tree builder rejects.
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $start_x + $bin_width && $row < [llength $rows] - 1} {
      incr row
      set x $start_x
    }
    set site_row [lindex $rows $row]
    lassign [$site_row getOrigin] origin_x origin_y
    set site_width [$site_row getSpacing]
    set site_x [expr {$origin_x + (($x - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    $inst setOrient [$site_row getOrient]
    $inst setLocation $site_x $origin_y
    $inst setPlacementStatus FIRM
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
    set x [expr {$site_x + $width}]
    lappend spare_cells $inst
  }

  set group_box [[lindex $members 0] getBBox]
  set group_box [list [$group_box xMin] [$group_box yMin] [$group_box xMax] [$group_box yMax]]
  foreach inst $members {
    set box [$inst getBBox]
    set group_box [list [expr {min([lindex $group_box 0], [$box xMin])}] [expr {min([lindex $group_box 1], [$box yMin])}] \
      [expr {max([lindex $group_box 2], [$box xMax])}] [expr {max([lindex $group_box 3], [$box yMax])}]]
  }
  lappend group_boxes $group_box

  # Name the unit that holds most cells of the anchor's tile
  set counts [dict create top 0]
  set tile [tile_of $anchor_x $anchor_y]
  foreach cell [expr {[dict exists $tiles $tile] ? [dict get $tiles $tile] : {}}] {
    set unit [unit_of [lindex $cell 2]]
    if {$unit ne ""} {
      dict incr counts $unit
    }
  }
  set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
  dict incr groups_by_unit $unit
  puts [format "spares: group %d at %.1f %.1f among %s" $group [expr {double($start_x) / $dbu}] \
    [expr {double($base_y) / $dbu}] $unit]
  incr group
}
puts "spares: $group groups of [expr {[llength $spare_mix] / 2}] kinds, [llength $spare_cells] cells with their ties"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $groups_by_unit] {
  puts "spares: $count groups among $unit"
}

# Cut the SRAM channel blockages around the groups in them, since a fixed cell must not lie
# under a blockage. Global placement, which the blockages steer, is over.
set cut 0
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density == 0} {
    continue
  }
  set box [$blockage getBBox]
  set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  foreach group_box $group_boxes {
    lassign $group_box low_x low_y high_x high_y
    set remaining {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$low_x >= $x2 || $high_x <= $x1 || $low_y >= $y2 || $high_y <= $y1} {
        lappend remaining $piece
        continue
      }
      if {$low_x > $x1} {
        lappend remaining [list $x1 $y1 $low_x $y2]
      }
      if {$high_x < $x2} {
        lappend remaining [list $high_x $y1 $x2 $y2]
      }
      if {$low_y > $y1} {
        lappend remaining [list [expr {max($x1, $low_x)}] $y1 [expr {min($x2, $high_x)}] $low_y]
      }
      if {$high_y < $y2} {
        lappend remaining [list [expr {max($x1, $low_x)}] $high_y [expr {min($x2, $high_x)}] $y2]
      }
    }
    set pieces $remaining
  }
  if {[llength $pieces] == 1} {
    continue
  }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    [odb::dbBlockage_create $block {*}$piece] setMaxDensity $density
  }
  incr cut
}
puts "spares: $cut channel blockages cut around their groups"
