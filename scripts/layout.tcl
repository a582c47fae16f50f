# Layout and libraries for the project checks

source flow/settings.tcl

# List each corner's Liberty for the cells, pads and SRAMs
set corner_libraries [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib \
             $sram_dir/lib/${sram_1p}_slow_1p08V_125C.lib] \
  typical [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $sram_dir/lib/${sram_2p}_typ_1p20V_25C.lib \
                $sram_dir/lib/${sram_1p}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $sram_dir/lib/${sram_2p}_fast_1p32V_m55C.lib \
             $sram_dir/lib/${sram_1p}_fast_1p32V_m55C.lib]]
set corner_supply [dict create slow 1.08 typical 1.20 fast 1.32]

# Stop with a message that names the check
proc give_up {check message} {
  puts "$check: ERROR $message"
  exit 2
}

# Read a DEF with the kit's LEFs, or a database
proc read_layout {check path} {
  global platform_dir sram_dir sram_2p sram_1p
  if {![file readable $path]} {
    give_up $check "no layout at $path"
  }
  puts "$check: reading $path"
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $platform_dir/lef/sg13g2_io.lef
    read_lef $platform_dir/lef/bondpad_70x70.lef
    read_lef $sram_dir/lef/$sram_2p.lef
    read_lef $sram_dir/lef/$sram_1p.lef
    read_def $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    give_up $check "$path holds no placed design"
  }
  return $block
}

# Read one corner's Liberty
proc read_corner {check corner} {
  global corner_libraries
  if {![dict exists $corner_libraries $corner]} {
    give_up $check "unknown corner $corner"
  }
  foreach library [dict get $corner_libraries $corner] {
    if {![file readable $library]} {
      give_up $check "no Liberty at $library"
    }
    read_liberty $library
  }
}

# Look for routed signal wires
proc has_routing {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Load parasitics from a given SPEF, else extract the routed wires, else estimate them.
# An extraction is kept beside the other checks' results and used again while it is newer
# than the layout, since every corner reads the same one.
proc load_parasitics {check block spef layout} {
  global platform_dir
  if {$spef ne ""} {
    if {![file readable $spef]} {
      give_up $check "no parasitics at $spef"
    }
    puts "$check: parasitics from $spef"
    read_spef $spef
    return "SPEF"
  }
  if {[has_routing $block]} {
    set extracted $::env(CHECK_DIR)/parasitics/[file rootname [file tail $layout]].spef
    if {![file exists $extracted] || [file mtime $extracted] < [file mtime $layout]} {
      puts "$check: extracting the routed wires into $extracted"
      file mkdir [file dirname $extracted]
      extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
      write_spef $extracted.partial
      file rename -force $extracted.partial $extracted
    }
    puts "$check: parasitics extracted from the routed wires, $extracted"
    read_spef $extracted
    return "extracted"
  }
  puts "$check: no routed wires, so parasitics are estimated from the placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  return "placement estimate"
}

# Count the most register clock pins on one net, which a built tree keeps small
proc largest_clock_fanout {} {
  set largest 0
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {![info exists sinks($name)]} {
      set sinks($name) 0
    }
    incr sinks($name)
    set largest [expr {max($largest, $sinks($name))}]
  }
  return $largest
}

# Treat a clock net with more register pins than this as one without a tree
set clock_tree_fanout 64
