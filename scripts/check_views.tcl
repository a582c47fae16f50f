# Hand-off view check

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(THREADS)

set corner $::env(VIEWS_CORNER)
set design $::env(CHECK_DESIGN)
set views_dir $out_dir/views
set flat_file $views_dir/check_${corner}_flat.txt
set report_file $views_dir/check_$corner.rpt

# Largest difference allowed on a derated figure, in ns
set tolerance 0.025

if {$design eq "flat"} {
  # Read the routed netlist at this corner alone
  switch $corner {
    slow_1p08V_125C {
      set io_corner slow_1p08V_3p0V_125C
      set sram_corner slow_1p08V_125C
    }
    typ_1p20V_25C {
      set io_corner typ_1p2V_3p3V_25C
      set sram_corner typ_1p20V_25C
    }
    fast_1p32V_m40C {
      set io_corner fast_1p32V_3p6V_m40C
      set sram_corner fast_1p32V_m55C
    }
    default {
      error "check_views: no locked corner $corner"
    }
  }
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  read_lef $sram_dir/lef/$sram_2p.lef
  read_lef $sram_dir/lef/$sram_1p.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
  read_liberty $platform_dir/lib/sg13g2_io_$io_corner.lib
  read_liberty $sram_dir/lib/${sram_2p}_$sram_corner.lib
  read_liberty $sram_dir/lib/${sram_1p}_$sram_corner.lib
  read_verilog $out_dir/final.v
  link_design $top
  read_spef $::env(VIEWS_SPEF)
} elseif {$design eq "view"} {
  # Write a board netlist around one instance of the views
  set netlist [open $out_dir/final.v]
  set names {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
      break
    }
  }
  close $netlist
  set connections [lmap name $names {format ".%s(%s)" $name $name}]
  set board [open $views_dir/check_board.v w]
  puts $board "module board ([join $names {, }]);"
  puts $board [join $declarations "\n"]
  puts $board "  $top u_chip ([join $connections {, }]);"
  puts $board "endmodule"
  close $board

  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $views_dir/$top.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
  # The self-test gives another corner's model here
  set model $views_dir/${top}_$corner.lib
  if {[info exists ::env(VIEWS_MODEL)]} {
    set model $::env(VIEWS_MODEL)
  }
  read_liberty $model
  read_verilog $views_dir/check_board.v
  link_design board
} else {
  error "check_views: CHECK_DESIGN is flat or view, not $design"
}
puts "check_views: $corner, $design netlist read"

# Constrain both netlists alike
create_clock -name core_clk -period 8.566 [get_ports core_clk]
create_clock -name rmii_clk -period 20.0 [get_ports rmii_ref_clk]
set_clock_uncertainty -setup 0.257 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]
set_clock_uncertainty -setup 0.600 [get_clocks rmii_clk]
set_clock_uncertainty -hold 0.050 [get_clocks rmii_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_input_delay -clock rmii_clk 0.0 [get_ports {rmii_crs_dv rmii_rx_er rmii_rxd[*]}]
set_output_delay -clock core_clk 0.0 [get_ports {e1_tx_clk e1_tx_data[*]}]

# Measure the compared arcs
proc measure {design label} {
  set figures {}

  # Core clock period, a minimum period arc in the view
  set value NA
  if {$design eq "flat"} {
    set value [sta::time_sta_ui [sta::find_clk_min_period [get_clocks core_clk] 0]]
  } else {
    sta::redirect_string_begin
    report_check_types -min_period -verbose -digits 4
    set text [sta::redirect_string_end]
    if {[regexp {(-?[\d.]+)\s+min period} $text -> period]} {
      set value [expr {abs($period)}]
    }
  }
  lappend figures "core_clk minimum period, $label" $value

  foreach port {e1_tx_data[0] e1_tx_data[15] e1_tx_clk} {
    foreach {delay kind} {max late min early} {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
      set value NA
      if {[llength $ends] == 1} {
        set value [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      }
      lappend figures "$port clock to output $kind, $label" $value
    }
  }

  foreach port {rmii_rxd[0] rmii_crs_dv} {
    foreach {delay kind} {max setup min hold} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
      set value NA
      if {[llength $ends] == 1} {
        set value [get_property [lindex $ends 0] slack]
      }
      lappend figures "$port $kind slack, $label" $value
    }
  }
  return $figures
}

# Measure with the sign-off derates, then without
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set figures [measure $design derated]
set_timing_derate -early -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -late -net_delay 1.0
lappend figures {*}[measure $design "not derated"]

if {$design eq "flat"} {
  set file [open $flat_file w]
  foreach {name value} $figures {
    puts $file "$name\t$value"
  }
  close $file
  puts "check_views: $corner, flat figures in $flat_file"
} else {
  # Compare with the routed netlist
  set file [open $flat_file]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] name value
    set flat($name) $value
  }
  close $file

  # Only derated figures are held to the tolerance, because the view keeps the
  # derates of its inner paths in its setup, hold and period checks
  set failed 0
  set rows [list [format "%-50s %8s %8s %10s" "$corner, ns" flat view difference]]
  foreach {name value} $figures {
    if {![info exists flat($name)]} {
      set flat($name) NA
    }
    if {![string is double -strict $flat($name)] || ![string is double -strict $value]} {
      lappend rows [format "%-50s %8s %8s %10s" $name $flat($name) $value missing]
      incr failed
      continue
    }
    set difference [expr {$value - $flat($name)}]
    set verdict ""
    if {[string match "*, derated" $name] && abs($difference) > $tolerance} {
      set verdict over
      incr failed
    }
    lappend rows [format "%-50s %8.3f %8.3f %+10.3f %s" $name $flat($name) $value $difference $verdict]
  }
  set report [open $report_file w]
  puts $report [join $rows "\n"]
  close $report
  puts [join $rows "\n"]

  if {$failed} {
    puts "check_views: $corner FAIL, $failed figures missing or over $tolerance ns"
    exit 1
  }
  puts "check_views: $corner pass"
}
