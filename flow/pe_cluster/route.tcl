# pe_cluster detailed route, antenna rounds and filler cells: the final database

source [file join [file dirname [info script]] common.tcl]
open_stage $build/7_grt.odb
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Markers left in this file count the router's violations after its last iteration.
proc route {report} {
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 40 -verbose 1
    if {![file exists $report]} {
        error "detailed route wrote no violation report"
    }
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $markers
}

# detailed route
# A route that keeps violations after 40 iterations does not converge; it
# stops here rather than at sign-off.
set report $build/reports/8_route_drc.rpt
set markers [route $report]

# antenna rounds
# Each round repairs what the wires as routed break and routes again.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    set markers [route $report]
    incr round
}
check_antennas -report_file $build/reports/8_route_antennas.rpt
set antennas [check_antennas]
puts "detailed route: $markers violations, $antennas antenna violations, $round antenna rounds"
if {$markers || $antennas} {
    error "detailed route did not converge: $markers violations, $antennas antenna violations"
}

# filler cells
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def

# image, without the supply straps
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/pe_cluster_route.png
