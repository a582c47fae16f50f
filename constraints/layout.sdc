# Ruidoso layout flow

source [file join [file dirname [info script]] func.sdc]

# Shift paths
# Free scan_en, so that the flow times the scan chains against core_clk and repairs their hold on
# the group trees, which also carry the scan clocks. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
