# Clock insertion delay and skew

source scripts/layout.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set insertion_limit $::env(CLOCK_INSERTION_NS)
set skew_limit $::env(CLOCK_SKEW_NS)
set_thread_count $::env(THREADS)

set block [read_layout clock $::env(CLOCK_LAYOUT)]
read_corner clock $corner

# Pick the mode's clocks, the functional domains or the four scan groups
switch $mode {
  func {set clocks {core_clk rmii_clk}}
  shift {set clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}}
  default {give_up clock "unknown mode $mode"}
}
# The constraints are read as before the tree, which saves their port budgets a timing update
# at each reading, and the clocks are then propagated here
set ::clock_tree_built 0
read_sdc constraints/$mode.sdc
set fanout [largest_clock_fanout]
if {$fanout > $clock_tree_fanout} {
  give_up clock "no clock tree: a clock net still has $fanout register pins"
}
set spef_variable CLOCK_SPEF_[string toupper $corner]
set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
set parasitics [load_parasitics clock $block $spef $::env(CLOCK_LAYOUT)]
puts "clock: $mode mode, $corner corner, $parasitics, no derates"

# Count SRAM clock pins as sinks like any register's
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *_CLK [[$iterm getMTerm] getName]]} {
        lappend macro_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# Measure the rising edge at every sink that each clock reaches, from its pad
set failures 0
set sinks_seen 0
foreach clock_name $clocks {

  # Keep this clock alone, so every arrival is its own. Skew is the spread of arrivals at one
  # corner, so on-chip variation is left out.
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  if {[get_clocks -quiet $clock_name] eq ""} {
    give_up clock "the $mode constraints define no clock $clock_name"
  }
  foreach other [all_clocks] {
    if {[get_property $other name] ne $clock_name && [get_property $other is_generated]} {
      delete_generated_clock $other
    }
  }
  foreach other [all_clocks] {
    if {[get_property $other name] ne $clock_name} {
      delete_clock $other
    }
  }
  unset_timing_derate
  sta::arrivals_invalid
  set candidates [get_pins -quiet [all_registers -rise_clock $clock_name -clock_pins]]
  foreach name $macro_clock_pins {
    lappend candidates [get_pins -quiet $name]
  }
  set sinks {}
  foreach pin $candidates {
    if {$pin ne "" && [get_property $pin clocks] ne ""} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    give_up clock "$clock_name reaches no register"
  }
  set latest -1e9
  set earliest 1e9
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      give_up clock "[get_full_name $pin] has no arrival of $clock_name"
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
  }
  incr sinks_seen [llength $sinks]

  # Count from the edge at the input pad cell's pad pin. The port's own edge comes earlier by
  # the board driver's delay into the pad, which lies outside the chip.
  set source [lindex [get_property [get_clocks $clock_name] sources] 0]
  set bterm [$block findBTerm [get_full_name $source]]
  if {$bterm eq "NULL"} {
    give_up clock "$clock_name has no port [get_full_name $source] in the layout"
  }
  set pad_pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      lappend pad_pins [get_pins "[[$iterm getInst] getName]/pad"]
    }
  }
  if {[llength $pad_pins] != 1} {
    give_up clock "$clock_name has [llength $pad_pins] input pad pins on its port's net"
  }
  set pad_pin [lindex $pad_pins 0]
  set edge [get_property $pad_pin arrival_max_rise]
  set port_edge [get_property $source arrival_max_rise]
  if {![string is double -strict $edge] || abs($edge) > 1e6} {
    give_up clock "[get_full_name $pad_pin] has no arrival of $clock_name"
  }
  set insertion [expr {$latest - $edge}]
  set skew [expr {$latest - $earliest}]
  puts [format "clock: %-9s %5d sinks, insertion %.3f ns from %s (%.3f ns from the port), latest %s, earliest %.3f ns (%s), skew %.3f ns" \
    $clock_name [llength $sinks] $insertion [get_full_name $pad_pin] [expr {$latest - $port_edge}] $latest_pin \
    [expr {$earliest - $edge}] $earliest_pin $skew]
  puts [format "FIGURE clock_insertion_%s_%s_ns %.3f" $clock_name $corner $insertion]
  puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $clock_name $corner $skew]
  if {$insertion > $insertion_limit} {
    puts [format "clock: FAIL %s insertion %.3f ns over %.2f ns" $clock_name $insertion $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "clock: FAIL %s skew %.3f ns over %.2f ns" $clock_name $skew $skew_limit]
    incr failures
  }
}

# Judge
if {$failures} {
  puts "clock: FAIL $failures misses in $mode mode at the $corner corner"
  exit 1
}
puts "clock: pass $mode mode at the $corner corner, $sinks_seen sinks"
