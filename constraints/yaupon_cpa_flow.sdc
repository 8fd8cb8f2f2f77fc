# yaupon_cpa, functional constraints as the flow's own stages read them

source [file join [file dirname [file normalize [info script]]] yaupon_cpa_func.sdc]

# Scan enable, test mode and the BIST enable stay free in the flow, so that placement and repair also see
# the shift paths, the scan enable's fanout, the lanes' test capture and the BIST multiplexers at the
# functional period. Sign-off fixes all three in each mode.
unset_case_analysis [get_ports {scan_en test_mode bist_en}]
