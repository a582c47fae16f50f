# Scan chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_trace.tcl]

# Order a list of flops in a serpentine over bands of rows
proc serpentine {flops band dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set test_mode_net [pad_net $block test_mode p2c]
set scan_mux_master [$db findMaster sg13g2_mux2_2]

foreach {group chains} $scan_chain_groups {
  set flops [dict get $flops_of $group]

  # Cut the group into chains by x, then order each in a serpentine
  set by_x [lsort -integer -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set size [expr {int(ceil([llength $by_x] / double([llength $chains])))}]
  set index 0
  foreach chain $chains {
    set members [serpentine [lrange $by_x [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] $chain_band $dbu]
    incr index

    # Keep a synchronizer's first stage off the chain's end
    for {set k [expr {[llength $members] - 1}]} {$k >= 0} {incr k -1} {
      if {![dict exists $first_stages [[lindex $members $k] getName]]} {
        break
      }
    }
    if {$k < 0} {
      error "scan: chain $chain holds only synchronizer first stages"
    }
    set last [lindex $members $k]
    set members [lreplace $members $k $k]
    lappend members $last

    # Stitch from the scan-in pad
    set previous [pad_net $block "e1_rx_data\[$chain\]" p2c]
    foreach inst $members {
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      }
      set previous [$q getNet]
    }

    # Scan-out through the test mux in front of the transmit pad: the RTL's
    # own mux where synthesis kept it with its tied-low input, else a new one
    set pad_input [pad_net $block "e1_tx_data\[$chain\]" c2p]
    set driver [[output_iterm_of_net $pad_input] getInst]
    if {[string match sg13g2_mux2* [[$driver getMaster] getName]]
        && [source_port [[$driver findITerm S] getNet]] eq "test_mode"
        && [tied_low [[$driver findITerm A1] getNet]]} {
      set tie_net [[$driver findITerm A1] getNet]
      [$driver findITerm A1] disconnect
      [$driver findITerm A1] connect $previous

      # Remove the tie and any buffers left without a load
      while {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set dead [[output_iterm_of_net $tie_net] getInst]
        set input NULL
        foreach iterm [$dead getITerms] {
          if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
          }
        }
        odb::dbInst_destroy $dead
        odb::dbNet_destroy $tie_net
        if {$input eq "NULL"} {
          break
        }
        set tie_net $input
      }
    } else {
      set function_data [odb::dbNet_create $block "scan_function_data\[$chain\]"]
      set driver_output [output_iterm_of_net $pad_input]
      $driver_output disconnect
      $driver_output connect $function_data
      set scan_mux [odb::dbInst_create $block $scan_mux_master "scan_out_mux\[$chain\]"]
      [$scan_mux findITerm A0] connect $function_data
      [$scan_mux findITerm A1] connect $previous
      [$scan_mux findITerm S] connect $test_mode_net
      [$scan_mux findITerm X] connect $pad_input
      $scan_mux setLocation {*}[$driver getLocation]
      $scan_mux setPlacementStatus PLACED
    }
    puts [format "scan: chain %d, group %d, %d flops, from e1_rx_data\[%d\] to e1_tx_data\[%d\]" \
      $chain $group [llength $members] $chain $chain]
  }
}
