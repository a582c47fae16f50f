# Scan groups and synchronizer stages

set block [ord::get_db_block]

source [file join [file dirname [info script]] trace.tcl]

# Group clock roots: the mux that selects scan clock g, and the RMII pad
set root_group {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
    set scan_clock [[$inst findITerm A1] getNet]
    if {$scan_clock ne "NULL" && [regexp {^e1_rx_clk\[([0-2])\]$} [source_port $scan_clock] -> group]} {
      dict set root_group [[[output_iterm $inst] getNet] getName] $group
    }
  }
}
dict set root_group [[pad_net $block rmii_ref_clk p2c] getName] 3
if {[lsort [dict values $root_group]] ne {0 1 2 3}} {
  error "scan: group clock roots [dict values $root_group] found, 0 to 3 expected"
}

# Group of a clock net, traced back through buffers, inverters and clock gates
proc clock_group {net} {
  global root_group clock_group_of
  set name [$net getName]
  if {[info exists clock_group_of($name)]} {
    return $clock_group_of($name)
  }
  set group -1
  if {[dict exists $root_group $name]} {
    set group [dict get $root_group $name]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        set group [clock_group [[$driver findITerm A] getNet]]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        set group [clock_group [[$driver findITerm CLK] getNet]]
      }
    }
  }
  set clock_group_of($name) $group
  return $group
}

# Flops by group
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set group [clock_group [[$inst findITerm CLK] getNet]]
  if {$group < 0} {
    error "scan: [$inst getName] is on no group clock"
  }
  dict lappend flops_of $group $inst
  set group_of([$inst getName]) $group
}

# Synchronizer first stages never end a chain: flops that take data from a
# pad through at most one gate, or straight from a flop of another group
proc pad_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set first_stages {}
foreach {group flops} $flops_of {
  foreach inst $flops {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
      continue
    }
    set driver [[output_iterm_of_net $data] getInst]
    set name [$driver getName]
    if {[info exists group_of($name)]} {
      set first [expr {$group_of($name) != $group}]
    } else {
      set first [pad_driven $data]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [pad_driven [$iterm getNet]]} {
          set first 1
        }
      }
    }
    if {$first} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages found"
