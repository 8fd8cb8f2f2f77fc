# pe_cluster, functional constraints as the flow's own stages read them

source [file join [file dirname [file normalize [info script]]] pe_cluster_func.sdc]

# Scan enable and test mode stay free in the flow, so that placement and repair
# also see the shift paths (each scan output to the next scan input, hold-critical)
# and the clock gates' test enables. Sign-off fixes both in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# The two hold one value through each mode, so the flow does not time their own
# arrival at the functional period, only the paths that they open. At the 0.5 ns
# slew limit the scan enable's buffer tree to every flop takes about 6.6 ns at
# ss, which the functional period cannot carry and no mode needs.
set_false_path -from [get_ports {scan_en test_mode}]
