# yaupon_cpa, functional constraints as the flow's own stages read them

source [file join [file dirname [file normalize [info script]]] yaupon_cpa_func.sdc]

# Scan enable, test mode and the BIST enable stay free in the flow, so that placement and repair also see
# the shift paths, the scan enable's fanout, the lanes' test capture and the BIST multiplexers at the
# functional period. Sign-off fixes all three in each mode.
unset_case_analysis [get_ports {scan_en test_mode bist_en}]

# The three hold one value through each mode, so the flow does not time their own arrival at the
# functional period, only the paths that they open. Sign-off holds each of them by case analysis where
# it is static and times scan_en at the scan period.
set_false_path -from [get_ports {scan_en test_mode bist_en}]
