# pe_cluster, functional constraints as the flow's own stages read them

source [file join [file dirname [file normalize [info script]]] pe_cluster_func.sdc]

# Scan enable and test mode stay free in the flow, so that placement and repair
# also see the shift paths (each scan output to the next scan input, hold-critical)
# and the clock gates' test enables. Sign-off fixes both in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
