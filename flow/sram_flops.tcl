# Read-data flops by their SRAM pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# Each read-data pin drives exactly one flop, with no logic between
proc read_flop {iterm} {
  set flops {}
  foreach load [[$iterm getNet] getITerms] {
    if {$load eq $iterm} {
      continue
    }
    set master [[[$load getInst] getMaster] getName]
    if {![string match sg13g2_*df* $master] || [[$load getMTerm] getName] ne "D"} {
      error "SRAM flops: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives $master"
    }
    lappend flops [$load getInst]
  }
  if {[llength $flops] != 1} {
    error "SRAM flops: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives [llength $flops] flops"
  }
  return [lindex $flops 0]
}

set held 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }

  # Read-data pins in use, west to east
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[string match *_DOUT* [[$iterm getMTerm] getName]] && $net ne "NULL"
        && [llength [$net getITerms]] > 1} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
    }
  }
  set pins [lsort -integer -index 0 $pins]

  # Rows outside the halo on the pin edge: the bottom edge, or the top one under MX
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first_row [expr {[$box yMax] + $halo}]
    set step $row_step
  } else {
    set first_row [expr {[$box yMin] - $halo - $row_step}]
    set step [expr {-$row_step}]
  }

  # Fill each row from the west, with place_fixed of the port flops. A flop
  # that would slide more than its own width past its pin goes one row further out.
  array unset row_end
  foreach item $pins {
    lassign $item pin_x iterm
    set flop [read_flop $iterm]
    set width [[$flop getMaster] getWidth]
    set target [expr {$pin_x - $width / 2}]
    for {set row 0} {$row < 4} {incr row} {
      if {![info exists row_end($row)]} {
        set row_end($row) [$box xMin]
      }
      set x [expr {max($target, $row_end($row))}]
      if {$x - $target <= $width || $row == 3} {
        break
      }
    }
    place_fixed $block $flop $x [expr {$first_row + $row * $step}]
    set row_end($row) [[$flop getBBox] xMax]
    incr held

    # Outer edge of the flop rows
    set flop_box [$flop getBBox]
    if {![info exists flop_edge($macro)]} {
      set flop_edge($macro) [expr {$step > 0 ? [$flop_box yMax] : [$flop_box yMin]}]
    } elseif {$step > 0} {
      set flop_edge($macro) [expr {max($flop_edge($macro), [$flop_box yMax])}]
    } else {
      set flop_edge($macro) [expr {min($flop_edge($macro), [$flop_box yMin])}]
    }
  }
  puts "SRAM flops: [llength $pins] read-data flops in front of [$macro getName]"
}
puts "SRAM flops: $held flops held at their SRAM pins"

# Thin out the logic in each channel between two pin edges, beyond the flop
# rows. Its nets can leave only at the channel ends, because the SRAMs block
# the vertical layers, so the channel keeps room for the SRAM port logic alone.
foreach lower [array names flop_edge] {
  if {[$lower getOrient] ne "MX"} {
    continue
  }
  foreach upper [array names flop_edge] {
    if {[$upper getOrient] ne "R0" || [[$upper getBBox] xMin] != [[$lower getBBox] xMin]
        || [[$upper getBBox] yMin] <= [[$lower getBBox] yMax]
        || [[$upper getBBox] yMin] - [[$lower getBBox] yMax] > ($pin_channel + $row_height) * $dbu} {
      continue
    }
    set region [list [expr {[[$lower getBBox] xMin] / double($dbu)}] [expr {$flop_edge($lower) / double($dbu)}] \
      [expr {[[$lower getBBox] xMax] / double($dbu)}] [expr {$flop_edge($upper) / double($dbu)}]]
    create_blockage -region $region -max_density $channel_density
    puts [format "SRAM flops: channel %.1f %.1f %.1f %.1f held to %d%% density" {*}$region $channel_density]
  }
}
