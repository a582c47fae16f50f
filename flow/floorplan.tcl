# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)

# Libraries and netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$sram_2p.lef
read_lef $sram_dir/lef/$sram_1p.lef
source $flow_dir/libraries.tcl
read_verilog $out_dir/synth.v
link_design $top
read_sdc $::env(SDC)
puts "floorplan: [llength [get_cells *]] instances in $top"

# Die and core
set core_far [expr {$die_size - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_margin $core_margin $core_far $core_far]

# Tracks on the cells' grid, which the kit's own tracks miss
make_tracks Metal1 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Keep-out at the core's south-east corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout_side [expr {sqrt($keepout_share * [$core dx] * [$core dy]) / $dbu}]
set keepout_side [expr {ceil($keepout_side / $row_height) * $row_height}]
set keepout [list [expr {[$core xMax] / double($dbu) - $keepout_side}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMin] / double($dbu) + $keepout_side}]]
create_blockage -region $keepout

# Stop the routing blockage 1 um short of the top edge: the rail on that edge
# feeds the row above and needs its vias there.
set blocked [lmap value $keepout {expr {round($value * $dbu)}}]
lset blocked 3 [expr {[lindex $blocked 3] - $dbu}]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$blocked
}
puts [format "floorplan: keep-out %.1f um square at %s" $keepout_side $keepout]

# Pads
source $flow_dir/pads.tcl

# SRAMs
source $flow_dir/macros.tcl

# Scan flops, before the grid exists
source $flow_dir/scan_replace.tcl

# Rows clear of the SRAM halos and the keep-out
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepout_x [expr {round([lindex $keepout 0] * $dbu)}]
set keepout_y [expr {round([lindex $keepout 3] * $dbu)}]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($keepout_x - [lindex $origin 0]) / [$row_site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orientation HORIZONTAL $sites [$row_site getWidth]
  }
  incr trimmed
}
puts "floorplan: $trimmed rows trimmed at the keep-out"

# Power grid
source $flow_dir/grid.tcl

# Checkpoint
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
puts "floorplan: written"
