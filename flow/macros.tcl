# SRAM block

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs by kind and by the unit that owns them
set macro_roles [list \
  pool        $sram_2p *pool*  6 \
  staging     $sram_2p *stag*  1 \
  link_queue  $sram_2p *queue* 2 \
  descriptor  $sram_1p *desc*  1]
foreach {role master pattern count} $macro_roles {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set macros($role) [lsort -dictionary $found]
  if {[llength $found] != $count} {
    error "macros: $count $role SRAMs expected, [llength $found] found ($pattern)"
  }
  puts "macros: $role [join $macros($role) {, }]"
}

# Slots by data flow. The west column lies by the engine band: the two link
# queues at its ends face the transmit engines of their links, and the pool
# banks between them face the receive engines. The east column lies by the
# egress, classifier and fragmenter: pool banks, the central descriptor SRAM
# and the staging SRAM.
set macro_slots {
  west 1 link_queue 1
  west 2 pool 0
  west 3 pool 1
  west 4 pool 2
  west 5 link_queue 0
  east 1 pool 3
  east 2 pool 4
  east 3 descriptor 0
  east 4 staging 0
  east 5 pool 5
}

# Rows from south to north. All pins lie on the bottom edge, so MX turns them
# up: rows 1 and 2 face across one channel, rows 3 and 4 across another, and
# row 5 faces the north band.
set row_orientations {MX R0 MX R0 MX}

# Sizes
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set master_2p [[ord::get_db] findMaster $sram_2p]
set width_2p [expr {[$master_2p getWidth] / double($dbu)}]
set height_2p [expr {[$master_2p getHeight] / double($dbu)}]

# Columns, east column kept free for logic
set east_x [expr {$core_ux - $east_column_width - $width_2p}]
set west_x [expr {$east_x - $column_gap - $width_2p}]
set west_x [expr {$core_lx + floor(($west_x - $core_lx) / $site_width) * $site_width}]
set column_x(west) $west_x
set column_x(east) $east_x

# Row heights and the gaps between them: a pin edge needs a channel.
# Each row starts on the cell row grid.
set y [expr {[lindex $keepout 3] + $keepout_gap}]
for {set row 1} {$row <= 5} {incr row} {
  set y [expr {$core_ly + ceil(($y - $core_ly) / $row_height) * $row_height}]
  set row_y($row) $y
  set y [expr {$y + $height_2p}]
  if {$row < 5} {
    set pins_up [expr {[lindex $row_orientations [expr {$row - 1}]] eq "MX"}]
    set pins_down [expr {[lindex $row_orientations $row] eq "R0"}]
    if {$pins_up || $pins_down} {
      set y [expr {$y + $pin_channel}]
    } else {
      set y [expr {$y + $back_gap}]
    }
  }
}
set north_band [expr {$core_uy - $y}]
puts [format "macros: block from x %.1f to y %.1f um, west band %.1f um, north band %.1f um" \
  $west_x $y [expr {$west_x - $core_lx}] $north_band]
if {$north_band < 2 * $macro_halo} {
  error "macros: the block leaves no north band"
}

# Place on the row and site grid
foreach {column row role index} $macro_slots {
  set name [lindex $macros($role) $index]
  set orientation [lindex $row_orientations [expr {$row - 1}]]
  set x [expr {$core_lx + ceil(($column_x($column) - $core_lx) / $site_width) * $site_width}]
  set y $row_y($row)
  # A shorter macro turned up keeps its pin edge on the channel
  set height [expr {[[[$block findInst $name] getMaster] getHeight] / double($dbu)}]
  if {$orientation eq "MX"} {
    set y [expr {$y + $height_2p - $height}]
  }
  set y [expr {$core_ly + ceil(($y - $core_ly) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts [format "macros: %-10s %d at %7.1f %7.1f %s, %s" $role $index $x $y $orientation $name]
}

# Keep the gap between the columns for the wires that cross the block. The
# pin channels stay open, because read-data flops can reach into the gap. A
# back-to-back gap is closed too: its crossing lies beyond the halos, and a
# repair buffer put there is out of every spare group's reach.
for {set row 1} {$row <= 5} {incr row} {
  set top [expr {$row_y($row) + $height_2p}]
  if {$row < 5 && [lindex $row_orientations [expr {$row - 1}]] eq "R0"} {
    set top $row_y([expr {$row + 1}])
  }
  create_blockage -region [list [expr {$column_x(west) + $width_2p}] $row_y($row) \
    $column_x(east) $top]
}
