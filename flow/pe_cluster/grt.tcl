# pe_cluster global route: repair against routed parasitics, antenna repair, and a go or stop for detailed routing

source [file join [file dirname [info script]] common.tcl]
source $root/scripts/clock_skew.tcl
open_stage $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $root/constraints/pe_cluster_flow.sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# layer adjustments
# A crowded met1 and met2 slows detailed routing most, so global routing
# leaves more of them free than of met3 and met4. With 0.60 and 0.45 on met1
# and met2 it needed 50 extra rounds to remove overflow. The placement is done
# by now, so the placer never sees these figures.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10

# clock wires
# The tree's non-default rules stopped global routing on a clock net during
# repair (GRT-0183, heap underflow), so clock nets take the default rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# route
# global_route stops with an error where it cannot remove all overflow.
set congestion $build/reports/7_grt_congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $congestion -verbose

# repair against routed parasitics
# Detailed routing adds capacitance over the global route's estimate. Without
# margins, 190 pins at ss came out over the kit's 1.5 ns slew limit after
# extraction, and 12 drivers over their capacitance limit.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# antennas
# Ratios are repaired to 30% under the rule, so that detailed routing, which
# moves some wires up or down a layer, seldom leaves a net over it.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# go or stop
# Detailed routing takes most of the run, so it starts only from a route that
# nearly meets timing: setup within 0.1 ns at ss and hold within 0.02 ns at ff.
estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
clock_skew clk slow
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < -0.10 || $hold < -0.02} {
    error [format "global route: setup slack %.3f ns, hold slack %.3f ns; detailed routing would not close" $setup $hold]
}

write_db $build/7_grt.odb
