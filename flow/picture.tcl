# Layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/$sram_2p.lef
read_lef $sram_dir/lef/$sram_1p.lef
read_def $::env(PICTURE_DEF)

# Drop the supply wires in this session, so that cells and macros show
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Draw at 2 um a pixel, because a coarser drawing leaves the standard cells
# out, then scale the drawing down to a small file. The time chunks are left
# out, so the same layout gives the same file.
set full [file rootname $::env(PICTURE_DEF)]_full.png
save_image -resolution 2.0 $full
exec magick $full -resize 800x800 -colors 64 -strip -define png:exclude-chunks=date,time $::env(PICTURE)
puts "picture: $::env(PICTURE)"
