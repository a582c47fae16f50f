# Timing libraries, slow and fast corners

define_corners slow fast

read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_1p}_slow_1p08V_125C.lib

read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_2p}_fast_1p32V_m55C.lib
read_liberty -corner fast $sram_dir/lib/${sram_1p}_fast_1p32V_m55C.lib
