# Timing libraries, slow corner

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_1p}_slow_1p08V_125C.lib
