# Timing libraries and scenes

set slow_libraries [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_1p}_slow_1p08V_125C.lib]
set fast_libraries [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/${sram_2p}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${sram_1p}_fast_1p32V_m55C.lib]
foreach library [concat $slow_libraries $fast_libraries] {
  read_liberty $library
}

# Functional mode at the slow and fast corners; the stage reads its constraints
set_mode func
define_scene slow -mode func -liberty $slow_libraries
define_scene fast -mode func -liberty $fast_libraries
set_scene slow

# Add the test modes as scenes of their own. Only once the tree is built: the tree
# builder must see core_clk alone behind the group clock muxes.
proc read_test_mode {} {
  global slow_libraries fast_libraries
  read_sdc -mode test [file join [file dirname $::env(SDC)] layout_test.sdc]
  define_scene test_slow -mode test -liberty $slow_libraries
  define_scene test_fast -mode test -liberty $fast_libraries
  set_scene slow
}
