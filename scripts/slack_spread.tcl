# Setup slack by endpoint

source flow/settings.tcl
set_thread_count $::env(THREADS)
set stage $::env(SLACK_STAGE)

# Read the routed database and its spread parasitics
set ::clock_tree_built 1
read_db $out_dir/$stage.odb
source flow/corners.tcl
read_sdc $::env(SDC)
read_spef -corner slow $out_dir/${stage}_max.spef
puts "slack: $stage at the slow corner, functional mode"

# Collect the worst path to every endpoint
set slacks {}
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1] {
  lappend slacks [get_property $path_end slack]
}
set count [llength $slacks]
if {$count == 0} {
  puts "slack: ERROR no timed endpoints"
  exit 2
}
set slacks [lsort -real $slacks]
puts "slack: $count endpoints"

# Print the spread
foreach share {0.001 0.01 0.05 0.10 0.25 0.50} {
  set index [expr {int($share * $count)}]
  puts [format "slack: %5.1f%% of endpoints below %.3f ns" [expr {100 * $share}] [lindex $slacks $index]]
}
foreach bound {0.0 0.5 1.0 1.5 2.0 3.0 4.0} {
  set below 0
  foreach slack $slacks {
    if {$slack >= $bound} {
      break
    }
    incr below
  }
  puts [format "slack: %6d endpoints (%.2f%%) below %.1f ns" $below [expr {100.0 * $below / $count}] $bound]
}
