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

# The flow repairs hold on the inputs 0.1 ns beyond their sign-off budget. The routed clock match
# moves the taps after the last hold repair, and sign-off takes its reference register one corner
# at a time, so the op link's inputs into u_op_issue/next_word that the flow held at +0.056 ns at
# global route missed hold at ff by 8 ps at sign-off (run T19).
# The margin is added only once the tree is built, because an input delay read earlier without the
# reference register would stay beside the later one.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}$outside -min -0.1 -add_delay [get_ports {pix_valid pix_data[*] op_valid op_data[*] rst_n res_ready}]
}
