# yaupon_cpa repair on the routed database: slew, load and timing from extracted parasitics

source [file join [file dirname [info script]] common.tcl]
source $::env(YAUPON_ROOT)/scripts/clock_skew.tcl
source [file join [file dirname [info script]] latency.tcl]
source [file join [file dirname [info script]] upsize.tcl]
source [file join [file dirname [info script]] north_margin.tcl]
source [file join [file dirname [info script]] clock_match.tcl]
read_views
# Loads set on the nets that the clock match changes stay over later extractions in a session, so
# the repair runs in three. The first matches the clock on the routes and writes the matched
# database. The second, in a session of its own, matches it again against flat timing, and its
# changes are routed and extracted. The third reads flat timing on those routes, matches once more
# by cell swaps alone, and repairs.
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : 1}]
set phase_input [dict get {1 route 2 eco_matched 3 eco_round_2} $phase]
read_db $::env(YAUPON_BUILD)/8_$phase_input.odb
set ::clock_tree_built 1
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_flow.sdc
set_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
# The electrical repair took clkbuf_1 and clkbuf_2 as wire buffers on the op link's decode, and
# the path to head_decode[13] went from +0.018 to -0.089 ns with two of them on it (runs T10b and
# T13a). With those kept out it took a dlymetal6s2s_1 instead (run T13c). Repair here gets buffers
# of drive 2 and up, and no delay cells, since no hold repair runs after routing.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__buf_1 \
    */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]
set block [ord::get_db_block]
set reports $::env(YAUPON_BUILD)/reports

# extraction
# Each corner gets the kit's rules for its RC. Extraction reorders the wires of the database that it
# reads, and detailed routing then stops on them (DRT-1010), so a copy is extracted in a session of
# its own.
proc extract_corners {tag} {
    global reports
    set database $reports/8_eco_$tag.odb
    write_db $database
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    set script "read_db $database\n"
    foreach {corner rc} {slow max fast min} {
        append script "extract_parasitics -ext_model_file $rules.$rc.calibre\n"
        append script "write_spef $reports/8_eco_${tag}_$corner.spef\n"
    }
    exec openroad -no_init -no_splash -threads $::env(THREADS) << "${script}exit\n" >@ stdout 2>@ stderr
    file delete $database
    foreach corner {slow fast} {
        read_spef -corner $corner $reports/8_eco_${tag}_$corner.spef
    }
    set ::latest_extraction $tag
}

# The latest extraction, read again over whatever the session holds
proc read_extraction {} {
    global reports
    foreach corner {slow fast} {
        read_spef -corner $corner $reports/8_eco_${::latest_extraction}_$corner.spef
    }
}

proc report_state {label} {
    puts "\n$label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators
}

proc average {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / max([llength $values], 1)}]
}
proc iterm_pin {iterm} {
    return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

if {$phase == 1} {
    extract_corners routed
    report_state "Routed, extracted"
} else {
    set ::latest_extraction [dict get {2 matched 3 round_2} $phase]
    read_extraction
    report_state "Round [expr {$phase - 1}] routed, extracted"
}

# Cells changed from here on are legalized, and every net whose pins change is routed again.
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc routed_pins {} {
    set routed [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set routed [$net getName] [net_pins $net]
        }
    }
    return $routed
}

# Changed cells are legalized with the others LOCKED. A wire stays only where its net has the same
# pins as before, on the same cells at the same places.
proc route_changes {before routed tag} {
    global reports
    set block [ord::get_db_block]
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $routed $name] || [dict get $routed $name] ne [net_pins $net]} {
            odb::dbWire_destroy $wire
        }
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1} {
            incr count
        }
    }
    puts "ECO $tag: [llength $changed] cells changed, $count nets to route again"

    # A plain global route of the nets without a wire, tried instead on run T7's database, put long
    # nets on met1 (bist_fail[7] 1,665 um of met1, against 1,071 um of met5 here) and raised their slew.
    global_route -end_incremental -congestion_report_file $reports/8_eco_${tag}_congestion.rpt
    set round 0
    while {1} {
        detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 40 -verbose 1
        if {![check_antennas] || $round == 3} break
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        incr round
    }
    check_antennas -report_file $reports/8_eco_antennas.rpt
    puts "Antenna repair rounds after ECO $tag: $round"
    extract_corners $tag
    report_state "After ECO $tag, extracted"
}

set eco_masters [cell_masters]
set eco_routes [routed_pins]

# Every change from here on is seen by the incremental router.
close_north_margin
global_route -start_incremental

# detours
# Where the band is full, the global router sent a few nets up an SRAM channel and along the SRAMs'
# north edge on met1 and met2. One net of run T10 ran 2,049 um for 563 um between its pins and
# reached 1.49 ns of slew, and repair cannot see why, since it buffers along the pins' Steiner tree.
# Each net over the slew limit whose route is more than half as long again as its pins' box plus
# 100 um moves to a new net of its own, because the incremental router routes again only new nets
# and nets whose pins change gcell.
proc routed_length {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set length 0
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$previous ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        } elseif {$opcode ni [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set previous ""
        }
    }
    return $length
}
proc pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] < 2} { return 0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc is_detour {net} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[routed_length $net] > 1.5 * [pin_box $net] + 100 * $unit}]
}
proc reroute_net {net} {
    set block [ord::get_db_block]
    set name [$net getName]
    set iterms [$net getITerms]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block ${name}_reroute]
    $net setSigType SIGNAL
    foreach iterm $iterms {
        $iterm connect $net
    }
    return $net
}
proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $loads
}
set slew_limit 0.5
set unit [$block getDbUnitsPerMicron]
if {$phase == 1} {
    set detours 0
    set long_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
        set loads [load_pins $net]
        set box [pin_box $net]
        if {!$box || ![llength $loads]} continue
        set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        if {$worst <= $slew_limit} continue
        set length [routed_length $net]
        if {![is_detour $net]} {
            lappend long_nets [$net getName]
            continue
        }
        set name [$net getName]
        reroute_net $net
        incr detours
        puts [format "detour %s: %.0f um routed for %.0f um between pins, slew %.3f ns" $name \
            [expr {double($length) / $unit}] [expr {double($box) / $unit}] $worst]
    }
    puts "Detoured nets routed again: $detours"
}

# clock leaf drivers
# A few leaf nets of the builder gather sparse registers over 300 um or more, and sign-off found
# 204 ps at tt on one of them against 150 ps (run T8). Each leaf driver whose registers see more than
# 0.19 ns at ss, which the partition's tree showed to stay under 150 ps at tt, takes the smallest
# buffer of its family that brings them under it, or the largest one. The clock stage's matching
# leaves some leaves on buf_* cells, and one of them stood at 157.5 ps at tt (run T10).
set leaf_limit 0.19
set leaf_families {clkbuf {clkbuf_4 clkbuf_8 clkbuf_16} buf {buf_4 buf_6 buf_8 buf_12 buf_16}}
if {$phase == 1} {
    set resized_leaves 0
    set split_leaves {}
    set split_count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set clock_pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {![$inst isBlock] && [[$inst getMaster] isSequential]} {
                lappend clock_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$driver eq "" || ![llength $clock_pins] || [$driver getPlacementStatus] eq "FIRM"} continue
        set master [[$driver getMaster] getName]
        if {![regexp {__(clkbuf|buf)_(\d+)$} $master -> family size]} continue
        set leaf_sizes [dict get $leaf_families $family]
        set worst [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin slew_max}]]
        if {$worst <= $leaf_limit} continue
        set after $worst
        foreach cell [lrange $leaf_sizes [expr {[lsearch $leaf_sizes ${family}_$size] + 1}] end] {
            $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
            set after [tcl::mathfunc::max {*}[lmap pin $clock_pins {get_property $pin slew_max}]]
            if {$after <= $leaf_limit} break
        }
        if {[[$driver getMaster] getName] ne $master} { incr resized_leaves }
        puts [format "clock leaf %s: %s to %s, register clock slew at ss %.3f to %.3f ns" [$net getName] $master \
            [[$driver getMaster] getName] $worst $after]
        if {$after > $leaf_limit} { lappend split_leaves $net }
    }
    puts "Clock leaf drivers resized: $resized_leaves"
}

# A leaf still well over the limit at its largest size has a register far from the rest, such as
# u_lane_7/read_last of slot 6, 465 um from its clkbuf_16 next to SRAM 7 at 0.239 ns at ss
# (150.8 ps at tt, run T21). The sinks beyond the widest gap in their distance from the driver move
# to a copy of the driver, fed from the driver's own input, so they keep one buffer below it. The
# copy goes halfway between that input's driver and the far sinks, since placed at their centre it
# left 400 um of wire on one side (161.5 ps at tt, run T22), and placed next to them it took the
# input net to 0.31 ns on estimates.
set split_limit 0.22
proc net_box_load {net} {
    set_load [expr {1.5 * [pin_box $net] / double([[ord::get_db_block] getDbUnitsPerMicron]) * 0.000215}] \
        [get_nets [$net getName]]
}
if {$phase == 1} {
    foreach net $split_leaves {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                lassign [$iterm getAvgXY] found driver_x driver_y
            } else {
                lappend sinks $iterm
            }
        }
        set pins [lmap iterm $sinks {iterm_pin $iterm}]
        set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$worst <= $split_limit || [llength $sinks] < 2} continue
        set by_distance {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            lappend by_distance [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
        }
        set by_distance [lsort -real -index 0 $by_distance]
        set cut 1
        set widest 0
        for {set index 1} {$index < [llength $by_distance]} {incr index} {
            set gap [expr {[lindex $by_distance $index 0] - [lindex $by_distance [expr {$index - 1}] 0]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
        set far [lrange $by_distance $cut end]
        set input [[$driver findITerm A] getNet]
        foreach iterm [$input getITerms] {
            if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] found input_x input_y }
        }
        set x [expr {([average [lmap item $far {lindex $item 2}]] + $input_x) / 2.0}]
        set y [expr {([average [lmap item $far {lindex $item 3}]] + $input_y) / 2.0}]
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_far]
        $copy setLocation [microns [expr {0.46 * round($x / $unit / 0.46)}]] [microns [expr {2.72 * round($y / $unit / 2.72)}]]
        $copy setPlacementStatus PLACED
        set far_net [odb::dbNet_create $block [$net getName]_far]
        $far_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $far_net
        foreach item $far {
            set iterm [lindex $item 1]
            $iterm disconnect
            $iterm connect $far_net
        }
        net_box_load $far_net
        incr split_count
        puts [format "clock leaf %s split: %d of %d sinks, %.0f um and more from the driver, to %s" [$net getName] \
            [llength $far] [llength $sinks] [expr {[lindex $far 0 0] / $unit}] [$copy getName]]
    }
    puts "Clock leaves split: $split_count"

    # A split lengthens the input net of the leaf's driver, which the match below cannot see on the
    # routes extracted before it. In T23 it left the other leaves of slot 6 0.07 ns late, and the flat
    # skew went from 0.330 to 0.402 ns. The split is routed and extracted first.
    if {$split_count} {
        route_changes $eco_masters $eco_routes split
        set eco_masters [cell_masters]
        set eco_routes [routed_pins]
        global_route -start_incremental
    }
}

# routed clock matching
# A tap without delay cells of its own can only be made later, so the target is the later of the
# mean arrival of the top's own registers and SRAMs at ss and that of the latest such tap. Each tap
# is matched on the parts below it that have no cells of their own, with a new cell in front of its
# buffer where it has none. Then the leaf drivers of each part are matched on the part's mean, and
# each part on the target, where a part without cells that is early gets a new one.
set match_tolerance 0.03
set match_adds [expr {$phase == 1}]
set match_removes [expr {$phase == 2}]
set clock_parts [clock_parts]
set top_parts [lmap part $clock_parts {if {[string match partition_* [lindex $part 2]]} continue; set part}]
proc part_pins {parts args} {
    set pins {}
    foreach part $parts {
        set match 1
        foreach {field value} $args {
            if {[lindex $part $field] ne $value} { set match 0 }
        }
        if {$match} { lappend pins [lindex $part 1] }
    }
    return $pins
}
proc tap_group {tap} {
    return [expr {[string match sram_* $tap] ? $tap : "${tap}_latest"}]
}
proc tap_pins {parts tap} {
    set pins [part_pins $parts 2 $tap 3 ""]
    if {![llength $pins]} {
        set pins [part_pins $parts 2 $tap]
    }
    return $pins
}
# A group that stays early once its cells are matched gets one cell more and is matched again. The
# cell stays only where it brings the group nearer the target, since the least that it adds is
# 0.1 ns or so at ss.
proc match_part {group cells load pins target {offset 0.0}} {
    global match_tolerance
    set after [match_group $cells $pins $target $offset]
    if {$after < $target - $match_tolerance && $::match_adds} {
        if {[llength $cells]} {
            set load [group_load $cells]
        }
        set masters [lmap inst $cells {$inst getMaster}]
        set added [add_match_cell $group $load]
        set trial [match_group [concat $cells [list $added]] $pins $target $offset]
        if {[match_error $trial $target] < [match_error $after $target]} {
            lappend cells $added
            set after $trial
        } else {
            remove_match_cell $added
            foreach inst $cells master $masters {
                $inst swapMaster $master
            }
        }
    }

    # A group still late at its fastest loses the cell nearest its sinks, in the second round, where
    # no cell is added. On T27's routes eight leaves of slots 0, 2, 4 and 6 stayed 0.18 to 0.23 ns
    # above the target so, each behind one delay cell of the clock stage. The removal stays only
    # where it leaves the group at most twice the tolerance early, since an early group widens the
    # flat skew as much as a late one: on a trial of T29's matched routes one leaf of slot 1 went
    # from 6.236 to 5.986 ns against 6.101 ns.
    if {$after > $target + $match_tolerance && $::match_removes && [llength $cells]} {
        set block [ord::get_db_block]
        set last [last_cell $cells]
        set rest [lmap inst $cells {if {$inst eq $last} continue; set inst}]
        set masters [lmap inst $rest {$inst getMaster}]
        set name [$last getName]
        set master [$last getMaster]
        lassign [$last getLocation] x y
        set orient [$last getOrient]
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm X] getNet]
        set loads [lmap iterm [$output getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
        set wires [expr {[extracted_wire_load $input] + [extracted_wire_load $output]}]
        remove_match_cell $last
        # The input net now reaches the removed cell's sinks, over about the wire that their own
        # net had. Its box estimate was far above that on a shared leaf net, and the trial on T29's
        # matched routes then made the leaf's neighbours 0.12 ns early to match it.
        set_load [expr {$wires * 1e12}] [get_nets [$input getName]]
        set trial [expr {[llength $rest] ? [match_group $rest $pins $target $offset] : [mean_late $pins] + $offset}]
        if {[match_error $trial $target] < [match_error $after $target] && $trial >= $::removal_floor \
            && $trial >= $target - 2 * $match_tolerance} {
            set cells $rest
            set after $trial
        } else {
            foreach inst $rest master $masters {
                $inst swapMaster $master
            }
            # The cell keeps its name and master, so the legalization leaves it alone, and it must
            # come back in its row's orientation, set ahead of its place: in R0 on a flipped row its
            # supply pins missed the rails (16 cells on a trial of T29's matched routes).
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block [regsub {_buffer$} $name ""]]
            $net setSigType CLOCK
            [$inst findITerm A] connect $input
            [$inst findITerm X] connect $net
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            set_load [expr {[extracted_wire_load $input] * 1e12}] [get_nets [$input getName]]
            set_load [expr {($wires - [extracted_wire_load $input]) * 1e12}] [get_nets [$net getName]]
            set cells [concat $rest [list $inst]]
        }
    }
    return [list [llength $cells] $after]
}

# The earliest that a removal may leave a group, which the part match sets from its registers' setup
set removal_floor -1e9

# The cell of a group that drives a pin outside the group
proc last_cell {cells} {
    foreach inst $cells {
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getInst] ni $cells} { return $inst }
        }
    }
    error "no load below [lmap inst $cells {$inst getName}]"
}
if {$phase == 1} {
    set taps [lsort -unique [lmap part $top_parts {lindex $part 2}]]
    set clock_target [mean_late [lmap part $top_parts {lindex $part 1}]]
    foreach tap $taps {
        if {![llength [group_cells [tap_group $tap]]]} {
            set clock_target [expr {max($clock_target, [mean_late [tap_pins $top_parts $tap]])}]
        }
    }
    puts [format "Clock target at ss: %.3f ns for %d register and SRAM pins" $clock_target [llength $top_parts]]
    set match_ceiling [expr {$clock_target + $match_tolerance}]
    foreach tap $taps {
        set pins [tap_pins $top_parts $tap]
        set before [mean_late $pins]
        lassign [match_part [tap_group $tap] [group_cells [tap_group $tap]] \
            [[$block findInst clk_${tap}_buffer] findITerm A] $pins $clock_target] cells after
        puts [format "tap %-8s %3d pins %.3f ns, %d cells, matched to %.3f ns" $tap [llength $pins] $before $cells $after]
    }
    set match_ceiling ""
}
set part_keys [lsort -unique [lmap part $top_parts {lrange $part 2 4}]]
if {$phase == 1} {
    set resized 0
    foreach key $part_keys {
        lassign $key tap group entry
        set pins [part_pins $top_parts 2 $tap 3 $group 4 $entry]
        incr resized [match_leaves $pins [mean_late $pins] $leaf_limit]
    }
    puts "Leaf drivers resized to match their parts: $resized"
}
# A part is not made earlier than its registers' setup slack allows, less a guard, nor later than
# the slack of the paths that they launch allows. On run T21 the match took the CRC registers'
# leaf from 6.159 to 6.048 ns against a target of 6.102, with their setup already at -0.342 ns.
set setup_guard 0.1
proc register_slacks {pins} {
    set capture 1e9
    set launch 1e9
    foreach pin $pins {
        foreach data [get_pins -of_objects [$pin instance]] {
            if {[get_full_name $data] eq [get_full_name $pin]} continue
            set slack [get_property $data slack_max]
            if {![string is double -strict $slack]} continue
            if {[get_property $data direction] eq "output"} {
                set launch [expr {min($launch, $slack)}]
            } else {
                set capture [expr {min($capture, $slack)}]
            }
        }
    }
    return [list $capture $launch]
}
# Each part is matched on its mean plus its offset, the amount by which flat timing read it later
# than this session in the round before.
set part_serial 0
proc match_parts {top_parts part_keys offsets} {
    global clock_target match_tolerance setup_guard part_serial
    foreach key $part_keys {
        lassign $key tap group entry
        if {[string match sram_* $tap]} continue
        if {$group ne ""} {
            set pins [part_pins $top_parts 3 $group]
            set cells [group_cells $group]
        } else {
            set pins [part_pins $top_parts 2 $tap 3 "" 4 $entry]
            set cells {}
            set group part_[incr part_serial]
        }
        set offset [expr {[dict exists $offsets $key] ? [dict get $offsets $key] : 0.0}]
        set before [expr {[mean_late $pins] + $offset}]
        if {abs($before - $clock_target) < $match_tolerance} continue
        lassign [register_slacks $pins] capture launch
        set masters [lmap inst $cells {$inst getMaster}]
        set ::removal_floor [expr {$before - $capture + $setup_guard}]
        lassign [match_part $group $cells $entry $pins $clock_target $offset] count after
        set ::removal_floor -1e9
        set earlier [expr {$before - $after}]
        if {($earlier > 0 && $capture - $earlier < $setup_guard) || ($earlier < 0 && $launch + $earlier < $setup_guard)} {
            foreach inst [group_cells $group] {
                if {$inst ni $cells} { remove_match_cell $inst }
            }
            foreach inst $cells master $masters {
                $inst swapMaster $master
            }
            puts [format "part %-14s of %-8s %3d pins %.3f ns, left as it was (setup %.3f, launch %.3f ns)" $group $tap \
                [llength $pins] $before $capture $launch]
            continue
        }
        puts [format "part %-14s of %-8s %3d pins %.3f ns, %d cells, matched to %.3f ns" $group $tap [llength $pins] \
            $before $count $after]
        set now [group_cells $group]
        if {[llength $now] != [llength $cells] || [lmap inst $now {$inst getMaster}] ne $masters} {
            dict set ::predictions $group [list $after [lmap pin $pins {get_full_name $pin}]]
        }
    }
}

# The arrival that the session predicted for each group that a round changed, against flat timing
# on the routes of that change
set predictions [dict create]
proc report_predictions {predictions flat} {
    dict for {label item} $predictions {
        lassign $item predicted names
        if {[llength $names]} {
            set times [lmap name $names {if {![dict exists $flat $name]} continue; dict get $flat $name}]
        } else {
            set times [lmap {name time} $flat {if {![string match $label/* $name]} continue; set time}]
        }
        if {![llength $times]} { error "flat arrivals: none for $label" }
        set extracted [average $times]
        puts [format "change %-16s %4d pins, predicted %.3f ns, extracted %.3f ns, %+.3f ns" $label [llength $times] \
            $predicted $extracted [expr {$extracted - $predicted}]]
    }
}

proc report_taps {top_parts} {
    foreach tap [lsort -unique [lmap part $top_parts {lindex $part 2}]] {
        set pins [part_pins $top_parts 2 $tap]
        set times [lmap item [clock_arrivals clk slow $pins] {lindex $item 1}]
        puts [format "tap %-8s %3d pins %.3f to %.3f ns, mean %.3f ns" $tap [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean_late $pins]]
    }
}
if {$phase == 1} {
    match_parts $top_parts $part_keys {}
    report_taps $top_parts
}

# partition taps
# Each partition's registers span the view's insertion delay after its pin, late by the SDC's 5%, so
# each tap's delay cells and then its buffer are chosen, on the extracted routes, to centre the
# partition's registers on the target. The clock stage matched them on placement estimates, and the
# four partition pins came out up to 0.14 ns apart (run T8). The view's latency holds for a clock pin
# driven at a slew of 0, so flat timing read the four copies' registers 0.02 to 0.09 ns later than
# this match in run T27, and each partition carries that offset in the second round.
set late_derate 1.05
set view_latency [expr {$late_derate * [partition_latency slow]}]
set view_earliest [expr {$late_derate * [partition_latency slow min]}]
# {pin number tap partition offset} of each partition, the offset with the view's latency
proc partition_taps {clock_parts offsets} {
    global view_latency
    set taps {}
    foreach part $clock_parts {
        lassign $part iterm pin tap
        if {![regexp {^partition_(\d+)$} $tap -> p]} continue
        set partition [get_full_name [get_cells -of_objects $pin]]
        set offset [expr {$view_latency + ([dict exists $offsets $partition] ? [dict get $offsets $partition] : 0.0)}]
        lappend taps $pin $p $tap $partition $offset
    }
    return $taps
}
# The first round sizes the tap buffer over every size, after its delay cells.
set tap_sizes {clkbuf_2 clkbuf_4 buf_4 buf_6 clkbuf_8 buf_8 buf_12 clkbuf_16 buf_16}
proc match_partitions {clock_parts offsets} {
    global block clock_target tap_sizes
    foreach {pin p tap partition offset} [partition_taps $clock_parts $offsets] {
        set pin_before [lindex [clock_arrivals clk slow [list $pin]] 0 1]
        set buffer [$block findInst clk_partition_${p}_buffer]
        match_part $tap [group_cells $tap] [$buffer findITerm A] [list $pin] $clock_target $offset
        set best [$buffer getMaster]
        set best_error ""
        foreach cell $tap_sizes {
            $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
            set error [expr {abs([lindex [clock_arrivals clk slow [list $pin]] 0 1] + $offset - $clock_target)}]
            if {$best_error eq "" || $error < $best_error} {
                set best [$buffer getMaster]
                set best_error $error
            }
        }
        $buffer swapMaster $best
        $buffer setPlacementStatus PLACED
        set after [lindex [clock_arrivals clk slow [list $pin]] 0 1]
        puts [format "%s pin %.3f ns, with %s %.3f ns, registers centred at %.3f ns" $partition $pin_before \
            [$best getName] $after [expr {$after + $offset}]]
    }
}
if {$phase == 1} {
    match_partitions $clock_parts {}
}

# Later rounds choose the tap buffer and its delay cells together, since one buf_16 and its cells
# could only put partition 1 0.045 ns early or 0.084 ns late in run T36, and the second round may
# give the tap one delay cell more. The partition's own clock root slows with the slew at its pin,
# which the view leaves out. In T36 the four copies' offsets fitted 0.48 ns for each ns of slew at
# the pin within 1 ps (0.048 ns at 0.119 ns, 0.069 ns at 0.163 ns, 0.076 ns at 0.177 and 0.178 ns),
# so a new size moves the offset by that much. A size is taken only where the pin's slew at ss stays
# within the leaves' 0.19 ns: the second round of a trial on T36's matched routes sized two taps
# down to clkbuf_2, at 0.50 ns of slew.
set slew_latency 0.48
proc tap_value {pin offset slew_start} {
    set slew [get_property $pin slew_max]
    return [expr {[lindex [clock_arrivals clk slow [list $pin]] 0 1] + $offset + $::slew_latency * ($slew - $slew_start)}]
}
proc tap_choice {buffer cells pin offset slew_start} {
    global clock_target tap_sizes leaf_limit slew_latency
    set best ""
    foreach cell $tap_sizes {
        $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        set slew [get_property $pin slew_max]
        if {$slew > $leaf_limit} continue
        set value [match_group $cells [list $pin] $clock_target [expr {$offset + $slew_latency * ($slew - $slew_start)}]]
        set error [expr {abs($value - $clock_target)}]
        if {$best eq "" || $error < [lindex $best 0] - 0.001} {
            set best [list $error [lmap inst [concat [list $buffer] $cells] {$inst getMaster}]]
        }
    }
    return $best
}
proc rematch_partitions {clock_parts offsets adds} {
    global block clock_target match_tolerance
    foreach {pin p tap partition offset} [partition_taps $clock_parts $offsets] {
        set pin_before [lindex [clock_arrivals clk slow [list $pin]] 0 1]
        set slew_start [get_property $pin slew_max]
        set buffer [$block findInst clk_partition_${p}_buffer]
        set cells [group_cells $tap]
        set start [lmap inst [concat [list $buffer] $cells] {$inst getMaster}]
        set best [tap_choice $buffer $cells $pin $offset $slew_start]
        if {$best eq ""} { error "$partition: no tap size keeps the clock pin within the slew limit" }
        if {[lindex $best 0] > $match_tolerance && $adds} {
            set load [expr {[llength $cells] ? [group_load $cells] : [$buffer findITerm A]}]
            set added [add_match_cell $tap $load]
            set trial [tap_choice $buffer [concat $cells [list $added]] $pin $offset $slew_start]
            if {$trial ne "" && [lindex $trial 0] < [lindex $best 0] - 0.001} {
                lappend cells $added
                set best $trial
            } else {
                remove_match_cell $added
            }
        }
        foreach inst [concat [list $buffer] $cells] master [lindex $best 1] {
            $inst swapMaster $master
            $inst setPlacementStatus PLACED
        }
        set after [lindex [clock_arrivals clk slow [list $pin]] 0 1]
        set centred [tap_value $pin $offset $slew_start]
        puts [format "%s pin %.3f ns at a slew of %.3f ns, with %s and %d delay cells %.3f ns at %.3f ns, registers centred at %.3f ns" \
            $partition $pin_before $slew_start [[$buffer getMaster] getName] [llength $cells] $after [get_property $pin slew_max] $centred]
        if {[lindex $best 1] ne $start} {
            dict set ::predictions $partition [list $centred {}]
        }
    }
}

# rounds against flat timing
# The match is routed and extracted, and both levels are timed flat in a session of their own, with
# the partition's netlist and parasitics. Each top part and each partition that flat timing puts
# more than the tolerance off the target is matched again, with its offset. The second round's
# changes are routed and extracted in turn, so the third round matches on their flat arrivals.
# In run T36 a removal and two swaps in slot 7 were routed once the round was over, and the four
# free registers came out 0.133 ns before the session's figure, 0.057 ns of it upstream, where the
# swapped cell's master change had the whole clk_slot_7 net routed again.
if {$phase == 1} {
    route_changes $eco_masters $eco_routes matched
    write_db $::env(YAUPON_BUILD)/8_eco_matched.odb
    set state [open $reports/8_eco_matched.state w]
    foreach name {clock_target long_nets part_serial} {
        puts $state [list set $name [set $name]]
    }
    close $state
    exit
}
source $reports/8_eco_$::latest_extraction.state
foreach inst [$block getInsts] {
    if {[regexp {^clk_.+_delay_(\d+)_buffer$} [$inst getName] -> serial]} {
        set match_serial [expr {max($match_serial, $serial)}]
    }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![llength [lmap mterm [$master getMTerms] {if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm}]]} {
            lappend physical [$master getName]
        }
    }
}
# Arrivals at ss of every clock pin of both levels, timed flat on an extraction of this stage
proc flat_arrivals {tag} {
    global reports physical
    write_verilog -remove_cells $physical $reports/8_eco_$tag.v
    file delete $reports/8_eco_${tag}_arrivals.txt
    exec env ARRIVALS_NETLIST=$reports/8_eco_$tag.v ARRIVALS_SPEF=$reports/8_eco_${tag}_slow.spef \
        ARRIVALS_OUT=$reports/8_eco_${tag}_arrivals.txt \
        sta -no_init -no_splash -threads 1 -exit [file join $::env(YAUPON_ROOT) flow yaupon_cpa flat_arrivals.tcl] \
        >@ stdout 2>@ stderr
    set flat [dict create]
    set count ""
    set in [open $reports/8_eco_${tag}_arrivals.txt]
    foreach line [split [string trim [read $in]] "\n"] {
        if {[regexp {^end (\d+)$} $line -> count]} {
            if {$count != [dict size $flat]} { error "flat arrivals: $count pins against [dict size $flat] read" }
            break
        }
        if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name time]} { error "flat arrivals: cannot read '$line'" }
        dict set flat $name $time
    }
    close $in
    if {$count eq ""} { error "flat arrivals: no end line" }
    set times [lsort -real [dict values $flat]]
    puts [format "Flat clock arrivals at ss on the %s routes: %d pins, %.3f to %.3f ns, skew %.3f ns" $tag \
        [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    return $flat
}
# The mean over the pins that the clock reaches flat, and "" where it reaches none
proc flat_mean {flat pins} {
    set times {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $flat $name]} { lappend times [dict get $flat $name] }
    }
    return [expr {[llength $times] ? [average $times] : ""}]
}

set flat [flat_arrivals $::latest_extraction]
if {$phase == 3} {
    puts "Second round's changes against flat timing on their routes:"
    report_predictions $predictions $flat
}
set predictions [dict create]
set clock_parts [clock_parts]
set top_parts [lmap part $clock_parts {if {[string match partition_* [lindex $part 2]]} continue; set part}]
set part_keys [lsort -unique [lmap part $top_parts {lrange $part 2 4}]]
set offsets [dict create]
foreach key $part_keys {
    lassign $key tap group entry
    set pins [expr {$group ne "" ? [part_pins $top_parts 3 $group] : [part_pins $top_parts 2 $tap 3 "" 4 $entry]}]
    set flat_time [flat_mean $flat $pins]
    if {$flat_time ne ""} {
        dict set offsets $key [expr {$flat_time - [mean_late $pins]}]
    }
}
set shifts [lsort -real [dict values $offsets]]
puts [format "Flat timing against this session on %d parts: %.3f to %.3f ns" [llength $shifts] [lindex $shifts 0] \
    [lindex $shifts end]]
match_parts $top_parts $part_keys $offsets

# A removed cell's sinks load its input net, which moves the parts beside it that were matched
# before, so every part is matched once more on the changed tree.
set clock_parts [clock_parts]
set top_parts [lmap part $clock_parts {if {[string match partition_* [lindex $part 2]]} continue; set part}]
set part_keys [lsort -unique [lmap part $top_parts {lrange $part 2 4}]]
match_parts $top_parts $part_keys $offsets
set partition_offsets [dict create]
foreach part $clock_parts {
    lassign $part iterm pin tap
    if {![string match partition_* $tap]} continue
    set partition [get_full_name [get_cells -of_objects $pin]]
    set registers [lmap {name time} $flat {if {![string match $partition/* $name]} continue; set time}]
    set predicted [expr {[lindex [clock_arrivals clk slow [list $pin]] 0 1] + $view_latency}]
    dict set partition_offsets $partition [expr {[average $registers] - $predicted}]
    puts [format "%s registers at %.3f ns flat against %.3f ns from the view" $partition [average $registers] $predicted]
}
rematch_partitions $clock_parts $partition_offsets [expr {$phase == 2}]
report_taps $top_parts

if {$phase == 2} {
    route_changes $eco_masters $eco_routes round_2
    write_db $::env(YAUPON_BUILD)/8_eco_round_2.odb
    set state [open $reports/8_eco_round_2.state w]
    foreach name {clock_target long_nets part_serial predictions} {
        puts $state [list set $name [set $name]]
    }
    close $state
    exit
}

# one buffer beside the driver for all of a net's loads
proc buffer_loads {net} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    set name [$net getName]_buffered
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] ${name}_buffer]
    lassign [$driver getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block $name]
    $buffered setSigType SIGNAL
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $buffered
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
}

# weak drivers
# A logic driver over the limit that has no size twice its own, on a short net, gets one buffer beside
# it for all its loads. Design repair gave a nor4_4 of the CRC update, at 0.78 ns into a nand2_8
# 90 um away, three buffers in series, 0.75 ns on the worst path (run T21).
set weak_drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [[$driver getInst] isBlock]} continue
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?buf_\d+$} $master] || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> family size]} continue
    set larger 0
    foreach candidate {2 4 6 8 12 16} {
        if {$candidate >= 2 * max($size, 1) && [[ord::get_db] findMaster ${family}_$candidate] ne "NULL"} { set larger 1 }
    }
    if {$larger || [get_property [iterm_pin $driver] slew_max] <= 0.9 * $slew_limit} continue
    if {[routed_length $net] > 200 * $unit} continue
    puts [format "weak driver %s %s at %.3f ns on %s, buffered" [[$driver getInst] getName] $master \
        [get_property [iterm_pin $driver] slew_max] [$net getName]]
    buffer_loads $net
    incr weak_drivers
}
puts "Weak drivers buffered: $weak_drivers"

# reset tree
# rst_n enters at the south centre, where its port buffer drove both the south band's buffer and the
# 560 um net up the centre channel to the SRAM band's one. The south band's loads, the op link's
# head register enable among them, sat behind that net and the south buffer, 0.69 ns of the 4.2 ns
# path into u_op_issue/head_word[19] in run T27. They move to the port buffer's own net, and a
# buf_16 beside the port buffer drives the channel net alone.
set reset_buffer ""
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set reset_buffer [$iterm getInst] }
}
set south_buffer [$block findInst rst_n_south_buffer]
set sram_buffer [$block findInst rst_n_sram_buffer]
if {$reset_buffer eq "" || $south_buffer eq "NULL" || $sram_buffer eq "NULL"} {
    error "rst_n: no port buffer, or no band buffer of the placement stage"
}
set reset_root [[$reset_buffer findITerm X] getNet]
set south_net [[$south_buffer findITerm X] getNet]
set moved 0
foreach iterm [$south_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $reset_root
    incr moved
}
odb::dbInst_destroy $south_buffer
odb::dbNet_destroy $south_net
set channel_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] rst_n_channel_buffer]
lassign [$reset_buffer getLocation] x y
$channel_buffer setLocation $x [expr {$y + 3 * $unit}]
$channel_buffer setPlacementStatus PLACED
set channel_net [odb::dbNet_create $block rst_n_channel]
$channel_net setSigType SIGNAL
[$channel_buffer findITerm A] connect $reset_root
[$channel_buffer findITerm X] connect $channel_net
[$sram_buffer findITerm A] disconnect
[$sram_buffer findITerm A] connect $channel_net
puts "rst_n: $moved south loads on the port buffer [$reset_buffer getName], the channel net on rst_n_channel_buffer"

# repair
# The antenna diodes and the routes' real lengths leave long nets, such as the op broadcast to the
# outer partitions, over the SDC's 0.5 ns transition. Repair needs estimates on every net before it
# starts, so the extracted values are read again over them.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $reports/8_eco_${::latest_extraction}_$corner.spef
}
repair_design -slew_margin 10 -cap_margin 10
upsize_slow_drivers 0.45

# long nets
# Some band nets of about 1 mm between two buf_16 wire buffers, such as the one into wire20299,
# stay over the slew limit on their routes (0.60 ns in run T13d), and repair leaves them, because
# their Steiner estimate meets it. Each net still over the limit that is not a detour gets a
# repeater for every 500 um of its tree.
set split_nets 0
foreach name $long_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [load_pins $net]
    if {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]] <= $slew_limit} continue
    rsz::repair_net_cmd [get_nets -of_objects [lindex $loads 0]] [sta::distance_ui_sta 500] 0 0
    incr split_nets
}
puts "Long nets given repeaters: $split_nets of [llength $long_nets]"

# useful skew
# The CRC update and the op link's decode in the south band missed setup by up to 0.16 ns from the
# SRAM band's registers (run T10b). The south tap and the band's slots share only the root, so 5%
# OCV on the 6 ns tree costs about 0.55 ns between them. Those registers launch little but their
# own feedback, so each register still under 0.15 ns of setup slack here gets its clock later, when
# the paths that it launches and its hold at ff have room: the ones chosen on a leaf net move to a
# buffer of their own. The target is above zero because the routed repair lost about 0.1 ns against
# its own estimates (runs T10b and T13a), and the step follows the electrical repair, whose wire
# buffers took a register that had been above the target to -0.106 ns (run T13d).
set skew_margin 0.05
set skew_target 0.15
# A register on a port path must stay within sign-off's 0.5 ns of the mean arrival at its ports.
set port_window 0.4
# Setup gains the early change of the capture clock, and the arrivals measured are late ones.
set early_per_late [expr {0.95 / 1.05}]
# A single register is a small load, so delay cells serve where a clkbuf_1 adds too little.
set skew_cells {clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1}
proc mean_clock {pins corner} {
    return [average [lmap item [clock_arrivals clk $corner $pins] {lindex $item 1}]]
}
proc latest_clock {pins corner} {
    return [tcl::mathfunc::max {*}[lmap item [clock_arrivals clk $corner $pins] {lindex $item 1}]]
}

# registers at the ports
set port_cells [dict create]
set port_pins {}
foreach end [sta::find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_pins [$end pin]
}
foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
    lappend port_pins [get_property $end startpoint]
}
foreach pin $port_pins {
    if {![$pin is_top_level_port]} {
        dict set port_cells [get_full_name [$pin instance]] 1
    }
}
set port_clock_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst isBlock]} continue
        set pin [iterm_pin $iterm]
        if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
            lappend port_clock_pins $pin
        }
    }
}
set port_mean [mean_clock $port_clock_pins slow]
puts [format "Registers at the ports: %d, mean clock %.3f ns at ss" [llength $port_clock_pins] $port_mean]

# A register made later must also keep the flat skew over both levels within its budget of 0.25 ns,
# less 30 ps for the routes of the change, so it may end at most 0.22 ns after the earliest register
# of the top or of a partition.
set flat_window 0.22
set flat_earliest [tcl::mathfunc::min {*}[lmap item [clock_arrivals clk slow [lmap part $top_parts {lindex $part 1}]] {lindex $item 1}]]
foreach part $clock_parts {
    if {[string match partition_* [lindex $part 2]]} {
        set earliest [expr {[lindex [clock_arrivals clk slow [list [lindex $part 1]]] 0 1] + $view_earliest}]
        set flat_earliest [expr {min($flat_earliest, $earliest)}]
    }
}
puts [format "Earliest register of either level at ss: %.3f ns, latest allowed %.3f ns" $flat_earliest \
    [expr {$flat_earliest + $flat_window}]]

# candidates, by leaf net
set late_groups [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [$inst isBlock] || ![[$inst getMaster] isSequential]} continue
        if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
        set setup ""
        set launch ""
        set hold ""
        foreach data [$inst getITerms] {
            set type [[$data getMTerm] getSigType]
            if {$type in {POWER GROUND CLOCK} || $data eq $iterm} continue
            set pin [iterm_pin $data]
            if {[$data isOutputSignal]} {
                set launch [expr {$launch eq "" ? [get_property $pin slack_max] : min($launch, [get_property $pin slack_max])}]
            } else {
                set setup [expr {$setup eq "" ? [get_property $pin slack_max] : min($setup, [get_property $pin slack_max])}]
                set hold [expr {$hold eq "" ? [get_property $pin slack_min] : min($hold, [get_property $pin slack_min])}]
            }
        }
        if {$setup eq "" || $launch eq "" || $setup >= $skew_target} continue
        set at_port [dict exists $port_cells [get_full_name [[iterm_pin $iterm] instance]]]
        dict lappend late_groups [$net getName] [list $iterm $setup $launch $hold $at_port]
    }
}

# A group's delay leaves the paths between its own registers as they were, so its room is the slack
# of the paths that it launches to other endpoints. The CRC registers feed their own update, and
# that loop held their room to 0.205 ns on run T21.
proc launch_room {members} {
    set cells [lmap member $members {get_full_name [[iterm_pin [lindex $member 0]] instance]}]
    set worst 1e9
    foreach member $members {
        set clock_pin [iterm_pin [lindex $member 0]]
        foreach end [sta::find_timing_paths -from $clock_pin -path_delay max -group_path_count 100 -endpoint_path_count 1] {
            set pin [$end pin]
            if {![$pin is_top_level_port] && [get_full_name [$pin instance]] in $cells} continue
            set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
            break
        }
    }
    return $worst
}

# A new net has no parasitics in this session, so each gets the wire capacitance of 1.5 times its
# pins' box on met3, the clock layer of the kit's RC settings.
set clock_wire_per_um 0.000215
set skew_groups {}
dict for {leaf members} $late_groups {
    set iterms [lmap member $members {lindex $member 0}]
    set pins [lmap iterm $iterms {iterm_pin $iterm}]
    set group [dict create leaf $leaf members $members pins $pins launch [launch_room $members] \
        slow [mean_clock $pins slow] fast [mean_clock $pins fast] latest [latest_clock $pins slow]]
    set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
    set name clk_skew_[llength $skew_groups]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $skew_cells 0]] ${name}_buffer]
    $inst setLocation [microns [expr {0.46 * round([average $xs] / $unit / 0.46)}]] \
        [microns [expr {2.72 * round([average $ys] / $unit / 2.72)}]]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$block findNet $leaf]
    [$inst findITerm X] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    set xs [concat $xs [lindex [[$inst findITerm X] getAvgXY] 1]]
    set ys [concat $ys [lindex [[$inst findITerm X] getAvgXY] 2]]
    set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($unit)}]
    set_load [expr {1.5 * $box * $clock_wire_per_um}] [get_nets $name]
    dict set group inst $inst
    dict set group net $net
    lappend skew_groups $group
}

# Each group takes the smallest delay that reaches its need, or else the largest that fits.
set skew_buffers 0
foreach group $skew_groups {
    set members [dict get $group members]
    set pins [dict get $group pins]
    set inst [dict get $group inst]
    set need [expr {$skew_target - [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]}]
    set room [expr {[dict get $group launch] - $skew_margin}]
    set hold_room [expr {[tcl::mathfunc::min {*}[lmap member $members {lindex $member 3}]] - $skew_margin}]
    if {[lsearch -exact -index 4 $members 1] >= 0} {
        set room [expr {min($room, $port_mean + $port_window - [dict get $group latest])}]
    }
    set room [expr {min($room, $flat_earliest + $flat_window - [dict get $group latest])}]
    set fitting {}
    foreach cell $skew_cells {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        set delay [expr {[mean_clock $pins slow] - [dict get $group slow]}]
        set fast_delay [expr {[mean_clock $pins fast] - [dict get $group fast]}]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$delay <= $room && $fast_delay <= $hold_room && $slew <= $leaf_limit} {
            lappend fitting [list $cell $delay $fast_delay]
        }
    }
    set chosen ""
    foreach candidate [lsort -real -index 1 $fitting] {
        set chosen $candidate
        if {$early_per_late * [lindex $candidate 1] >= $need} break
    }
    if {$chosen eq ""} {
        foreach iterm [lmap member $members {lindex $member 0}] {
            $iterm disconnect
            $iterm connect [$block findNet [dict get $group leaf]]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy [dict get $group net]
        puts [format "useful skew %s: %d registers need %.3f ns, launches leave %.3f, hold %.3f; no buffer fits" \
            [dict get $group leaf] [llength $members] $need $room $hold_room]
        continue
    }
    lassign $chosen cell delay fast_delay
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    incr skew_buffers
    puts [format "useful skew %s: %d registers from %.3f ns, %s adds %.3f ns at ss and %.3f at ff (room %.3f, hold %.3f)" \
        [dict get $group leaf] [llength $members] [expr {$skew_target - $need}] $cell $delay $fast_delay $room $hold_room]
}
puts "Useful skew buffers: $skew_buffers"

# Timing repair must not remove buffers here. On a routed database the incremental router holds
# the nets as wires with no global routes, so it cannot join two nets when a buffer goes: it stopped
# with GRT-0703 at the buffer's pins (run T7), and with GRT-0013 once the guides were loaded as
# routes. The drawn test-port repeaters also look removable on placement estimates and are not.
# The flat check counts the ports from a register that it picks before it reads the parasitics,
# which run T27 put 0.15 ns after sign-off's reference register near the top's mean, so repair
# gives the op link and rst_n, which share the tightest input budget, that much more. This session
# picked its own reference before the parasitics as well, so the margin counts from the top's mean.
set link_margin 0.15
set link_ports [get_ports {op_valid op_data[*] rst_n}]
set reference [lindex [array get ::clock_arrival::chosen clk,*] end]
set reference_late [lindex [clock_arrivals clk slow [list $reference]] 0 1]
set top_mean [mean_late [lmap part $top_parts {lindex $part 1}]]
set link_delay [expr {6.25 + $link_margin + $top_mean - $reference_late}]
puts [format "Op link and rst_n repaired at %.3f ns of input delay, reference %s at %.3f ns, top mean %.3f ns" \
    $link_delay [get_full_name $reference] $reference_late $top_mean]
set_input_delay -clock clk -reference_pin $reference -max $link_delay $link_ports
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
set_input_delay -clock clk -reference_pin $reference -max 6.25 $link_ports

# hold after the routed clock match
# The clock match moves leaves after the last hold repair, and in run T40 it left the leaf of
# u_op_issue/next_word 0.13 ns after the port reference at ff, so op_data[12] met hold by only
# 0.045 ns flat. Hold is repaired here on the extraction. Sign-off at ff counts the inputs from the
# register nearest that corner's mean, and this session's reference is the one nearest the mean at
# both corners, so the inputs are shifted by the difference. They count 0.03 ns beyond their
# sign-off budget rather than the flow's 0.1, so only port paths under about 0.08 ns take buffers.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set fast_mean [sta::time_sta_ui [dict get $clock_means fast]]
set reference_fast [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$reference vertices] 0] rise 1] clk fast]]
set hold_shift [expr {$fast_mean - $reference_fast}]
puts [format "Inputs held at ff from the mean %.3f ns, reference %.3f ns" $fast_mean $reference_fast]
set input_ports [get_ports {pix_valid pix_data[*] op_valid op_data[*] rst_n res_ready}]
set_input_delay -clock clk -reference_pin $reference -min [expr {$hold_shift - 0.03}] $input_ports
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -skip_buffer_removal -verbose
set_input_delay -clock clk -reference_pin $reference -min -0.1 $input_ports


route_changes $eco_masters $eco_routes repaired

# last slew misses
# A few pins stay over the limit once the changes are routed: band nets of about 1 mm that repair's
# own wire buffers left on met1, and the outputs of two a222oi_1 cells of the op link's decode, which
# have no larger size and reach 0.58 ns into 6 fF (run T14b). Each net with a pin over the limit is
# mended once more on its extracted route. A net routed far longer than its pins' box is routed
# again, once. An a222oi_1 becomes three nand2_1 and an and3_2, the same function with a stronger
# output. Another logic cell over the limit gets a buffer beside it for all its loads, a smaller
# buffer over the limit becomes a buf_16, and any other net gets a repeater every 400 um.
# An output port counts as a load: scan_out[9] took 0.73 ns at ss from one buf_16 1.4 mm away (run T22).
proc slew_misses {} {
    global slew_limit
    set misses {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set pins [lmap iterm [$net getITerms] {iterm_pin $iterm}]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend pins [sta::find_pin [$bterm getName]] }
        }
        foreach pin $pins {
            if {$pin ne "NULL" && [get_property $pin slew_max] > $slew_limit} {
                lappend misses [$net getName]
                break
            }
        }
    }
    return $misses
}
# partition row crossings
# The partition row is crossed only in the channels between the partitions, so a band net with pins
# on both sides runs through one. Repeaters spaced along its pins' tree land beside the row and leave
# the crossing in one piece: the net into wire22958 ran 1,300 um, 548 of them on met1 along the
# row's south edge, and stood at 0.78 ns after three rounds (run T23). Such a net gets a buf_16 at
# the far exit of the channel on its shortest path, for its loads on the far side.
set row_low ""
set row_high ""
set partition_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend partition_edges [list [$box xMin] [$box xMax]]
    set row_low [expr {$row_low eq "" ? [$box yMin] : min($row_low, [$box yMin])}]
    set row_high [expr {$row_high eq "" ? [$box yMax] : max($row_high, [$box yMax])}]
}
# The row's two ends are open as well: scan_out[9] goes round its west end to its pin.
set partition_edges [lsort -integer -index 0 $partition_edges]
set channels [list [expr {[lindex $partition_edges 0 0] / 2}]]
for {set index 1} {$index < [llength $partition_edges]} {incr index} {
    lappend channels [expr {([lindex $partition_edges [expr {$index - 1}] 1] + [lindex $partition_edges $index 0]) / 2}]
}
lappend channels [expr {([lindex $partition_edges end 1] + [[$block getDieArea] xMax]) / 2}]
proc buffer_crossing {net} {
    global row_low row_high channels
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {$driver_y > $row_high} {
        set far_side south
    } elseif {$driver_y < $row_low} {
        set far_side north
    } else {
        return ""
    }
    set far {}
    set xs {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        if {($far_side eq "south" && $y < $row_low) || ($far_side eq "north" && $y > $row_high)} {
            lappend far $iterm
            lappend xs $x
        }
    }
    if {![llength $far] || [string match *_crossing_buffer [[[lindex $far 0] getInst] getName]]} { return "" }
    set far_x [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}]
    set best ""
    foreach channel $channels {
        set path [expr {abs($driver_x - $channel) + abs($far_x - $channel)}]
        if {$best eq "" || $path < $best} {
            set best $path
            set x $channel
        }
    }
    set y [expr {$far_side eq "south" ? $row_low - 8 * $unit : $row_high + 8 * $unit}]
    set name [$net getName]_crossing
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] ${name}_buffer]
    $inst setLocation [expr {$x - 3 * $unit}] $y
    $inst setPlacementStatus PLACED
    set crossing [odb::dbNet_create $block $name]
    $crossing setSigType SIGNAL
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $crossing
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $crossing
    }
    return [expr {$x / $unit}]
}

# A mended net can leave its driver's other loads or a rerouted neighbour over the limit, so the
# mending repeats on what is left, three rounds at most.
for {set round 1} {1} {incr round} {
    set misses [slew_misses]
    puts "Nets over the slew limit before mending round $round: [llength $misses]"
    if {![llength $misses] || $round > 3} break
    set eco_masters [cell_masters]
    set eco_routes [routed_pins]
    global_route -start_incremental
    foreach name $misses {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set inst_name [$inst getName]
        set master [[$inst getMaster] getName]
        set driver_slew [get_property [iterm_pin $driver] slew_max]
        if {[set channel [buffer_crossing $net]] ne ""} {
            set action "buffered at the channel at x $channel um"
        } elseif {![string match *_reroute $name] && [$net getWire] ne "NULL" && [is_detour $net]} {
            # The net of run T21 that ran 1,490 um for 416 um between its pins crossed the partition
            # row, so the channel buffer above takes it now. This serves a net that does not cross.
            reroute_net $net
            set action "routed again"
        } elseif {$master eq "sky130_fd_sc_hd__a222oi_1"} {
            split_a222oi $inst
            set action "split"
        } elseif {$driver_slew > $slew_limit && ![regexp {__(clk)?buf_\d+$} $master]} {
            buffer_loads $net
            set action "buffered at the driver"
        } elseif {[regexp {__(clk)?buf_(\d+)$} $master -> clock size] && $size < 16} {
            # A buf_4 beside a buffer that is over the limit on its route only made it worse, from
            # 0.68 to 1.11 ns over two rounds (run T19).
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
            set action "sized up to buf_16"
        } else {
            rsz::repair_net_cmd [sta::find_net $name] [sta::distance_ui_sta 400] 0 0
            set action "given repeaters"
        }
        puts [format "slew miss %s: driver %s %s at %.3f ns, %s" $name $inst_name $master $driver_slew $action]
    }
    route_changes $eco_masters $eco_routes mended_$round
}
clock_skew clk slow

# The third round's changes, routed with the repair, against flat timing on the last extraction
puts "Third round's changes against flat timing on the last routes:"
report_predictions $predictions [flat_arrivals $::latest_extraction]

write_db $::env(YAUPON_BUILD)/8_eco.odb
