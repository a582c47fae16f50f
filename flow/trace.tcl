# Netlist tracing

# Net on the core side of a port's pad
proc pad_net {block port pin} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      return [[$pad findITerm $pin] getNet]
    }
  }
  error "scan: port $port has no pad"
}

# Output pin of an instance
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Driver of a net
proc output_iterm_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan: net [$net getName] has no driver"
}

# Source of a net through buffers and inverters: driver and inversion
proc trace_source {net} {
  set inverted 0
  while 1 {
    set driver [[output_iterm_of_net $net] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(inv|clkinv)_} $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list $driver $inverted]
    }
  }
}

# A net held low by a tie cell
proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  lassign [trace_source $net] driver inverted
  set master [[$driver getMaster] getName]
  return [expr {([string match sg13g2_tielo* $master] && !$inverted)
                || ([string match sg13g2_tiehi* $master] && $inverted)}]
}

# Port whose pad drives a net, uninverted
proc source_port {net} {
  lassign [trace_source $net] driver inverted
  if {$inverted || ![string match sg13g2_IOPad* [[$driver getMaster] getName]]} {
    return ""
  }
  return [[[[$driver findITerm pad] getNet] getBTerms] getName]
}
