# Clock sinks far from their leaf buffer

# Repair can move a register far from the leaf buffer that the tree built for it, and the leaf's
# wire then breaks the clock slew limit. Such a register is moved to the nearest leaf buffer of
# the same tree that has room, which carries the same clock, gate and all, or where there is
# none, goes back to where it was. Registers that the tree itself left far from a strong leaf
# are not touched.

# Net at the head of a run of clock tree buffers
proc clock_tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Centre of an instance
proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Note where every register is, ahead of a repair
proc note_clock_sinks {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && ![string match clkbuf_* [$inst getName]]} {
      dict set places [$inst getName] [instance_centre $inst]
    }
  }
  return $places
}

proc rehome_clock_sinks {places reach fanout_limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach_dbu [expr {round($reach * $dbu)}]

  # Collect the leaf buffers by tree, with their sink counts
  set leaves [dict create]
  set sinks [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set count 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] in {CLK GATE}} {
          incr count
        }
      }
      if {$count > 0} {
        dict lappend leaves [[clock_tree_root $net] getName] $inst
        dict set sinks [$inst getName] [expr {[llength [$net getITerms]] - 1}]
      }
    }
  }

  # Move each register pin that lies beyond the reach of its leaf
  set moved 0
  set returned 0
  foreach leaf_name [dict keys $sinks] {
    set leaf [$block findInst $leaf_name]
    set net ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    lassign [instance_centre $leaf] leaf_x leaf_y
    set root [[clock_tree_root $net] getName]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] ne "CLK"} {
        continue
      }
      set name [[$load getInst] getName]
      lassign [instance_centre [$load getInst]] x y
      if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $reach_dbu || ![dict exists $places $name]} {
        continue
      }
      lassign [dict get $places $name] old_x old_y
      if {abs($x - $old_x) + abs($y - $old_y) <= $reach_dbu} {
        continue
      }
      set best ""
      set best_distance 0
      foreach candidate [dict get $leaves $root] {
        if {$candidate eq $leaf || [dict get $sinks [$candidate getName]] >= $fanout_limit} {
          continue
        }
        lassign [instance_centre $candidate] candidate_x candidate_y
        set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set pin "[[$load getInst] getName]/CLK"
      if {$best eq "" || $best_distance > $reach_dbu} {
        set inst [$load getInst]
        set box [$inst getBBox]
        $inst setLocation [expr {$old_x - ([$box xMax] - [$box xMin]) / 2}] \
          [expr {$old_y - ([$box yMax] - [$box yMin]) / 2}]
        puts [format "clock_sinks: %s returned beside %s, %.1f um away, since no leaf of its tree is within reach" \
          $pin $leaf_name [expr {(abs($old_x - $leaf_x) + abs($old_y - $leaf_y)) / double($dbu)}]]
        incr returned
        continue
      }
      foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
          set best_net [$iterm getNet]
        }
      }
      $load disconnect
      $load connect $best_net
      dict incr sinks [$best getName]
      dict incr sinks $leaf_name -1
      puts [format "clock_sinks: %s moved from %s (%.1f um) to %s (%.1f um)" $pin $leaf_name \
        [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
      incr moved
    }
  }
  puts "clock_sinks: $moved moved registers joined a nearer leaf, $returned returned to their place"
}

# Register clock pins with a slow edge on the present parasitics, with their slews. The detailed
# router can take a small gated bank's wire round the SRAM block, and one such pin reached 242 ps
# at the typical corner, where the limit is 150 ps.
proc slow_clock_sinks {limit} {
  set slow {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [get_property $pin instance]
    if {[string match clkbuf_* [get_full_name $inst]] || [string match *lgcp* [get_property $inst ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend slow [list [get_full_name $pin] $slew]
    }
  }
  puts "clock_sinks: [llength $slow] register clock pins over $limit ns"
  return $slow
}

# Give each such register a buffer of its own beside it
proc buffer_clock_sinks {slow buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $slow {
    lassign $entry pin_name slew
    set pin [get_pins $pin_name]
    lassign [instance_centre [sta::sta_to_db_inst [get_property $pin instance]]] x y
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_sink -net_name clknet_sink]
    # Put the buffer beside its register, where the insertion does not always leave it
    [sta::sta_to_db_inst $buffer] setLocation $x $y
    puts [format "clock_sinks: %s at %.3f ns gets a buffer of its own" $pin_name $slew]
  }
}
