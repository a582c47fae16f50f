# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set views_dir $out_dir/views
file mkdir $views_dir
set view $::env(VIEW)

if {$view eq "abstract"} {
  # Write the die's abstract
  read_db $out_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  puts "views: abstract $views_dir/$top.lef"
} else {
  # Read the libraries of this corner alone. With several corners loaded, the
  # fast model takes slow delays and hides hold misses at the chip level. The
  # kit's fast SRAM view is at -55 C, as in the flow.
  set corner $view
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
      error "views: no locked corner $corner"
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

  # Read the routed netlist and parasitics
  read_verilog $out_dir/final.v
  link_design $top
  read_spef $::env(VIEWS_SPEF)

  # Read the functional constraints without the board's driving cell. A model
  # can count that driver at each clock port into every arc, and the chip level
  # adds its own.
  set ::clock_tree_built 1
  set source_file [open $::env(VIEWS_SDC)]
  set lines [split [read $source_file] "\n"]
  close $source_file
  set view_sdc $views_dir/model_$corner.sdc
  set sdc_file [open $view_sdc w]
  foreach line $lines {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
      puts $sdc_file $line
    }
  }
  close $sdc_file
  read_sdc $view_sdc
  puts [format "views: %s, worst setup %.3f ns, worst hold %.3f ns" \
    $corner [sta::worst_slack -max] [sta::worst_slack -min]]

  # Write the timing model
  write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
  puts "views: timing model $views_dir/${top}_$corner.lib"
}
