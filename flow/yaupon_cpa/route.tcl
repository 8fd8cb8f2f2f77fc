# yaupon_cpa detailed route

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(YAUPON_BUILD)/7_grt.odb
set_layers
set reports $::env(YAUPON_BUILD)/reports
if {![grt::have_routes]} { error "7_grt.odb has no global routes" }

# ROUTE_PASSES bounds the router's passes for a quick layout; the markers left are then reported,
# and a single round of antenna repair follows.
set passes [expr {[info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 64}]
set antenna_rounds [expr {[info exists ::env(ROUTE_PASSES)] ? 1 : 3}]
detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $passes -drc_report_iter_step 10 -verbose 1

# antennas
# A net that the router lengthened past the rule gets a diode and is routed again.
set rounds 0
while {[check_antennas -report_file $reports/8_antennas.rpt] && $rounds < $antenna_rounds} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $passes -verbose 1
    incr rounds
}
check_antennas -report_file $reports/8_antennas.rpt
puts "Antenna repair rounds after routing: $rounds"

write_db $::env(YAUPON_BUILD)/8_route.odb
