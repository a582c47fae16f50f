# Ruidoso layout flow, test modes

source [file join [file dirname [info script]] capture.sdc]

# Shift paths
# Free scan_en, so that one mode times capture and shift together, and the flow repairs the
# scan chains and the tester's ports on the scan clock trees. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
