# Gated engine for its equivalence with the free-running one

set_thread_count $::env(THREADS)
read_liberty $::env(ENGINE_LIB)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -arrays bits -top $::env(ENGINE_TOP) {*}$::env(ENGINE_FILES)
link_design $::env(ENGINE_TOP)
synthesize
write_netlist $::env(ENGINE_NETLIST)
