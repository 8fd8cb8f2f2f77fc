# pe_cluster floorplan: die, rows, tracks, pins and taps

source [file join [file dirname [info script]] common.tcl]
open_stage $build/1_synth.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cell area with scan
# Every flop is counted at the area of its scan twin (s + its name), which the scan stage puts in its place.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> base]} {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
        if {$master eq "NULL"} {
            error "no scan flop for [[$inst getMaster] getName]"
        }
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# die
# The width is fixed by the top (3,167 sites); the rows give 50% utilization of
# the cell area with scan, before taps, in an even number of rows. A free row
# height above and below keeps the edge rows' rails and wells inside the die
# (the core's corner snaps to whole rows).
set site_width 0.46
set row_height 2.72
set width [expr {3167 * $site_width}]
set rows [expr {int(ceil($cell_area / 0.50 / ($width * $row_height)))}]
set rows [expr {$rows + $rows % 2}]
set height [expr {($rows + 2) * $row_height}]
puts [format "cells %d, flops %d, cell area with scan %.1f um2, die %.2f x %.2f um, %d rows" \
    [llength [$block getInsts]] $flops $cell_area $width $height $rows]
initialize_floorplan -site unithd -die_area [list 0 0 $width $height] \
    -core_area [list 0 $row_height $width [expr {$height - $row_height}]]

# tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
set_routing_layers -signal met1-met4 -clock met3-met4

# SRAM port-0 pins
# x of each pin's centre in the SRAM's own frame, from its LEF (the SRAM stands in orientation N)
set sram_x [dict create]
set pin ""
set file [open $sram_lef]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> x1 x2]} {
        dict set sram_x $pin [expr {($x1 + $x2) / 2.0}]
        set pin ""
    }
}
close $file

# Pins of one edge in order of their wanted positions, at least `gap` apart and
# within [low, high]: pushed east past each other, then back west from high.
proc spread {wanted gap low high} {
    set order [lsort -real -index 1 $wanted]
    set placed {}
    set last [expr {$low - $gap}]
    foreach item $order {
        lassign $item name target
        set last [expr {max($target, $last + $gap, $low)}]
        lappend placed [list $name $last]
    }
    set next [expr {$high + $gap}]
    set result {}
    foreach item [lreverse $placed] {
        lassign $item name position
        set next [expr {min($position, $next - $gap)}]
        if {$next < $low} {
            error "pins do not fit between $low and $high um"
        }
        set result [linsert $result 0 [list $name $next]]
    }
    return $result
}

proc place_edge {pins edge layer size} {
    global width height
    foreach item $pins {
        lassign $item name position
        switch $edge {
            north {set location [list $position $height]}
            south {set location [list $position 0]}
            west {set location [list 0 $position]}
            east {set location [list $width $position]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# north edge
# SRAM 2p starts 45.31 um east of the partition's west edge, SRAM 2p+1 743.36 um further.
# Requests and load data stand under the data pins they feed, so wires run straight.
# Chip select, write enable and the address bits that the SRAM takes on its west
# side line up west of its first address pin. Each PE's receive head and pops
# spread over the read-data pins of its byte lane.
set north {}
foreach m {0 1} {
    set origin [expr {45.31 + 743.36 * $m}]
    set wanted {}
    for {set i 0} {$i < 32} {incr i} {
        lappend wanted [list "mem${m}_wdata\[$i\]" [expr {$origin + [dict get $sram_x "din0\[$i\]"]}]]
        lappend wanted [list "mem${m}_rdata\[$i\]" [expr {$origin + [dict get $sram_x "dout0\[$i\]"]}]]
    }
    for {set b 0} {$b < 4} {incr b} {
        lappend wanted [list "mem${m}_wmask\[$b\]" [expr {$origin + [dict get $sram_x "wmask0\[$b\]"]}]]
    }
    foreach i {0 1} {
        lappend wanted [list "mem${m}_addr\[$i\]" [expr {$origin + [dict get $sram_x "addr0\[$i\]"]}]]
    }
    set side [list "mem${m}_cs" "mem${m}_we"]
    for {set i 8} {$i >= 2} {incr i -1} {
        lappend side "mem${m}_addr\[$i\]"
    }
    set first [expr {$origin + [dict get $sram_x "addr0\[0\]"]}]
    foreach name $side {
        lappend wanted [list $name [expr {$first - 2.0 * ([llength $side] - [lsearch -exact $side $name])}]]
    }
    for {set b 0} {$b < 4} {incr b} {
        set head {}
        lappend head "rx${m}_valid\[$b\]"
        for {set i 0} {$i < 5} {incr i} {
            lappend head "rx${m}_slot\[[expr {5 * $b + $i}]\]"
        }
        for {set i 0} {$i < 16} {incr i} {
            lappend head "rx${m}_data\[[expr {16 * $b + $i}]\]"
        }
        lappend head "rx${m}_pop\[$b\]"
        set start [expr {$origin + [dict get $sram_x "dout0\[[expr {8 * $b}]\]"]}]
        set end [expr {$origin + [dict get $sram_x "dout0\[[expr {8 * $b + 7}]\]"]}]
        set step [expr {($end - $start) / ([llength $head] - 1)}]
        for {set i 0} {$i < [llength $head]} {incr i} {
            lappend wanted [list [lindex $head $i] [expr {$start + $step * $i}]]
        }
    }
    set half [expr {$width / 2}]
    lappend north {*}[spread $wanted 0.92 [expr {$half * $m + 2.0}] [expr {$half * ($m + 1) - 2.0}]]
}
place_edge $north north met2 {0.14 1.0}

# south edge, at the centre
# clk stands exactly at the centre with two free tracks either side; the op link
# lies to its west and control, reset and test to its east.
set centre [expr {0.23 + 0.46 * round(($width / 2 - 0.23) / 0.46)}]
set south [list [list clk $centre]]
set west_of_clock [list op_valid]
for {set i 0} {$i < 40} {incr i} {
    lappend west_of_clock "op_data\[$i\]"
}
set east_of_clock {rst_n ctl_stall ctl_gor ctl_stall_req ctl_pending ctl_send_busy ctl_msg_error
    part_id[0] part_id[1] test_mode scan_en scan_in[0] scan_out[0] scan_in[1] scan_out[1]}
set position $centre
foreach name $west_of_clock {
    set position [expr {$position - ($name eq "op_valid" ? 2.76 : 1.84)}]
    lappend south [list $name $position]
}
set position $centre
foreach name $east_of_clock {
    set position [expr {$position + ($name eq "rst_n" ? 2.76 : 1.84)}]
    lappend south [list $name $position]
}
place_edge $south south met2 {0.14 1.0}

# west and east edges
# Each eastbound output faces the next partition's eastbound input across the
# channel, and each westbound one likewise, so both edges use the same heights.
set lanes {}
foreach {west east} {eb_in eb_out wb_out wb_in} {
    lappend lanes [list ${west}_valid ${east}_valid]
    for {set i 0} {$i < 26} {incr i} {
        lappend lanes [list "${west}_msg\[$i\]" "${east}_msg\[$i\]"]
    }
}
set pitch 1.36
set bottom [expr {0.34 + 0.68 * round(($height / 2 - $pitch * [llength $lanes] / 2 - 0.34) / 0.68)}]
set west {}
set east {}
foreach pair $lanes {
    set y [expr {$bottom + $pitch * [llength $west]}]
    lappend west [list [lindex $pair 0] $y]
    lappend east [list [lindex $pair 1] $y]
}
place_edge $west west met3 {1.0 0.3}
place_edge $east east met3 {1.0 0.3}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

write_db $build/2_floorplan.odb
