# E1 transmit pin spread

source scripts/layout.tcl

set corner $::env(SPREAD_CORNER)
set limit $::env(SPREAD_LIMIT_NS)
set_thread_count $::env(THREADS)
set block [read_layout spread $::env(SPREAD_LAYOUT)]
read_corner spread $corner

# Hold all seventeen pins to core_clk, so each arrival counts from the core_clk pad edge
set ::clock_tree_built 0
read_sdc constraints/func.sdc
set fanout [largest_clock_fanout]
if {$fanout <= $clock_tree_fanout} {
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks, since a clock net still has $fanout register pins"
}
set spef_variable SPREAD_SPEF_[string toupper $corner]
set spef [expr {[info exists ::env($spef_variable)] ? $::env($spef_variable) : ""}]
set parasitics [load_parasitics spread $block $spef $::env(SPREAD_LAYOUT)]
puts "spread: $corner corner, $clocks, $parasitics"

# Find the earliest and latest switching of each pin
set pins {e1_tx_clk}
for {set link 0} {$link < 16} {incr link} {
  lappend pins "e1_tx_data\[$link\]"
}
set latest {}
set earliest {}
foreach name $pins {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    give_up spread "no port $name"
  }
  set late {}
  set early {}
  foreach edge {rise fall} {
    lappend late [get_property $port arrival_max_$edge]
    lappend early [get_property $port arrival_min_$edge]
  }
  foreach value [concat $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      give_up spread "$name has no arrival ($value)"
    }
  }
  set pin_late [tcl::mathfunc::max {*}$late]
  set pin_early [tcl::mathfunc::min {*}$early]
  puts [format "spread: %-16s %6.3f to %6.3f ns" $name $pin_early $pin_late]
  lappend latest [list $pin_late $name]
  lappend earliest [list $pin_early $name]
}

# Judge the window that holds every edge
lassign [lindex [lsort -real -index 0 $latest] end] last last_pin
lassign [lindex [lsort -real -index 0 $earliest] 0] first first_pin
set spread [expr {$last - $first}]
puts [format "spread: first %s at %.3f ns, last %s at %.3f ns" $first_pin $first $last_pin $last]
puts [format "FIGURE e1_tx_spread_%s_ns %.3f" $corner $spread]
if {$spread > $limit} {
  puts [format "spread: FAIL %.3f ns at the %s corner, over %.1f ns" $spread $corner $limit]
  exit 1
}
puts [format "spread: pass %.3f ns at the %s corner, within %.1f ns" $spread $corner $limit]
