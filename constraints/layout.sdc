# Ruidoso layout flow

source [file join [file dirname [info script]] func.sdc]

# Shift paths
# Free scan_en, so that the flow times the scan chains against core_clk and repairs their hold on
# the group trees, which also carry the scan clocks. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# Scan enable
# The tester changes scan_en only while the clocks are stopped. Time it against one core period from
# its pad anyway, so that the flow builds its buffer tree and no scan flop's enable is left unconstrained.
set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]
