# Clock tree of the top matched again on its extracted routes

# The clock stage matched each tap, and each part below a tap, with delay cells on placement
# estimates. On the routes the taps' mean arrivals came out 0.4 ns apart at ss, the inner slots late
# and the outer slots and the south tap early (run T14b). The delay cells keep their stage's names,
# clk_GROUP_delay_N_buffer, so each group's cells are found by name and given, one cell at a time,
# the delay cell or buffer that brings the group's mean arrival nearest the target.

# clkdlybuf4s50_1 is left out, as in the clock stage, since it is slow at ff against the tree.
set match_cells {clkdlybuf4s25_1 clkdlybuf4s18_1 clkdlybuf4s15_1 clkbuf_1 clkbuf_2 clkbuf_4 buf_1 buf_2}
# A delay cell's slow edge on a clock pin broke the clock slew limit at tt (run T8), so a cell that
# drives a register, gate, SRAM or partition pin stays a buffer.
set match_buffers {clkbuf_1 clkbuf_2 clkbuf_4 buf_1 buf_2}

proc is_clock_buffer {inst} {
    return [regexp {__(clk)?(buf|dlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# The cells from a sink up to the clock port, nearest the sink first.
proc clock_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength $cells] < 64} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} break
        lappend cells $driver
        set input [clock_input $driver]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

# Sinks of the top's tree, each as {iterm pin tap group entry}. The tap is the planned buffer that
# the sink hangs from (south, slot_K, partition_P or sram_K), the group is the nearest delay group
# on the way up from the sink, or "" where there is none below the tap, and the entry is the clock
# input just below the tap.
proc clock_parts {} {
    set block [ord::get_db_block]
    set parts {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [is_clock_buffer $inst]} continue
            if {![$inst isBlock] && ![[$inst getMaster] isSequential]} continue
            if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
            set tap ""
            set group ""
            set entry $iterm
            foreach cell [clock_path_cells $iterm] {
                set name [$cell getName]
                if {[regexp {^clk_(south|slot_\d+|partition_\d+|sram_\d+)_buffer$} $name -> found]} {
                    set tap $found
                    break
                }
                if {$group eq "" && [regexp {^clk_(.+)_delay_\d+_buffer$} $name -> found]} {
                    set group $found
                }
                set entry [clock_input $cell]
            }
            if {$tap eq ""} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            lappend parts [list $iterm $pin $tap $group $entry]
        }
    }
    return $parts
}

# A new cell in front of a clock input, for a group that has none or too few. A net whose pins change
# loses its extracted parasitics in this session, so the net that the cell joins keeps its extracted
# wire capacitance as a load, and the new net gets the capacitance of met3 over 1.5 times its pins'
# box, the clock layer of the kit's RC settings. In run T27 the box estimate on the spine net of
# slots 2 and 3, set by a cell that was tried and taken out again, made the match read both slots
# 0.08 ns later than sign-off did on the same routes. The loads stay for the rest of the session, so
# the match is checked again in a session of its own once it is routed.
set match_serial 90000
set extracted_wire [dict create]
proc extracted_wire_load {net} {
    global extracted_wire
    set name [$net getName]
    if {![dict exists $extracted_wire $name]} {
        dict set extracted_wire $name [sta::Net_wire_capacitance [sta::find_net $name] [lindex [sta::scenes] 0] max]
    }
    return [dict get $extracted_wire $name]
}

proc box_load {net} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
    return [expr {1.5 * $box * 0.000215}]
}

proc set_box_load {net} {
    set_load [box_load $net] [get_nets [$net getName]]
}

proc add_match_cell {group load} {
    global match_serial
    set block [ord::get_db_block]
    set label clk_${group}_delay_[incr match_serial]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] ${label}_buffer]
    lassign [$load getAvgXY] found x y
    $inst setLocation $x [expr {max($y - 3 * [$block getDbUnitsPerMicron], 0)}]
    $inst setPlacementStatus PLACED
    set previous [$load getNet]
    set wire [extracted_wire_load $previous]
    set net [odb::dbNet_create $block $label]
    $net setSigType CLOCK
    [$inst findITerm A] connect $previous
    $load disconnect
    $load connect $net
    [$inst findITerm X] connect $net
    if {$wire > 0} {
        set_load [expr {$wire * 1e12}] [get_nets [$previous getName]]
    } else {
        set_box_load $previous
    }
    set_box_load $net
    return $inst
}

proc remove_match_cell {inst} {
    set block [ord::get_db_block]
    set input [[$inst findITerm A] getNet]
    set net [[$inst findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $net
    set wire [extracted_wire_load $input]
    if {$wire > 0} {
        set_load [expr {$wire * 1e12}] [get_nets [$input getName]]
    } else {
        set_box_load $input
    }
}

proc group_cells {group} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_(.+)_delay_\d+_buffer$} [$inst getName] -> found] && $found eq $group} {
            lappend cells $inst
        }
    }
    return $cells
}

# The clock input that the group's last cell drives, where a new cell of the group goes.
proc group_load {cells} {
    foreach inst $cells {
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [$iterm getInst] ni $cells} { return $iterm }
        }
    }
    error "no load below [lmap inst $cells {$inst getName}]"
}

proc drives_clock_sink {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal] && ![is_clock_buffer [$iterm getInst]]} { return 1 }
    }
    return 0
}

proc mean_late {pins} {
    set sum 0.0
    set items [clock_arrivals clk slow $pins]
    foreach item $items {
        set sum [expr {$sum + [lindex $item 1]}]
    }
    return [expr {$sum / max([llength $items], 1)}]
}

# A group of one or two cells tries every choice of options; a longer group takes them one cell at a
# time, twice over, for the mean of its pins plus the offset nearest the target. A group within 10 ps
# of the target is left as it is. Returns the mean, offset included.
proc cell_options {inst} {
    global match_cells match_buffers
    return [expr {[drives_clock_sink $inst] ? $match_buffers : $match_cells}]
}

# A tap's parts can only be made later, so a tap may not end above a ceiling: a choice past it
# counts as no nearer. In run T27 slot 4's tap cell went from 6.007 to 6.169 ns against a target of
# 6.101 ns, and its 416 pins came out at 6.196 ns on the mean.
set match_ceiling ""
proc match_error {value target} {
    if {$::match_ceiling ne "" && $value > $::match_ceiling} {
        return 1e9
    }
    return [expr {abs($value - $target)}]
}

proc match_group {cells pins target {offset 0.0}} {
    set error [match_error [expr {[mean_late $pins] + $offset}] $target]
    if {$error < 0.01 || ![llength $cells]} {
        return [expr {[mean_late $pins] + $offset}]
    }
    set best [lmap inst $cells {$inst getMaster}]
    if {[llength $cells] <= 2} {
        set choices [lmap cell [cell_options [lindex $cells 0]] {list $cell}]
        if {[llength $cells] == 2} {
            set pairs {}
            foreach first $choices {
                foreach second [cell_options [lindex $cells 1]] {
                    lappend pairs [concat $first $second]
                }
            }
            set choices $pairs
        }
        foreach choice $choices {
            foreach inst $cells cell $choice {
                $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
            }
            set trial [match_error [expr {[mean_late $pins] + $offset}] $target]
            if {$trial < $error - 0.001} {
                set best [lmap inst $cells {$inst getMaster}]
                set error $trial
            }
        }
        foreach inst $cells master $best {
            $inst swapMaster $master
        }
    } else {
        for {set pass 0} {$pass < 2 && $error >= 0.01} {incr pass} {
            foreach inst $cells {
                set kept [$inst getMaster]
                foreach cell [cell_options $inst] {
                    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
                    set trial [match_error [expr {[mean_late $pins] + $offset}] $target]
                    if {$trial < $error - 0.001} {
                        set kept [$inst getMaster]
                        set error $trial
                    }
                }
                $inst swapMaster $kept
            }
        }
    }
    foreach inst $cells {
        $inst setPlacementStatus PLACED
    }
    return [expr {[mean_late $pins] + $offset}]
}

# Leaf drivers of a part take the size of their family that puts their registers' mean nearest the
# target, as long as the registers' clock slew at ss stays within the limit.
proc match_leaves {pins target slew_limit} {
    set families {clkbuf {clkbuf_4 clkbuf_8 clkbuf_16} buf {buf_4 buf_6 buf_8 buf_12 buf_16}}
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach pin $pins {
        set net [get_nets -of_objects $pin]
        dict lappend leaves [get_full_name $net] $pin
    }
    set resized 0
    dict for {name leaf_pins} $leaves {
        set driver [get_pins -of_objects [get_nets $name] -filter "direction==output"]
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} continue
        if {![regexp {__(clkbuf|buf)_(\d+)$} [[$inst getMaster] getName] -> family size]} continue
        set best [$inst getMaster]
        set best_error [expr {abs([mean_late $leaf_pins] - $target)}]
        foreach cell [dict get $families $family] {
            $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
            set slew [tcl::mathfunc::max {*}[lmap pin $leaf_pins {get_property $pin slew_max}]]
            set error [expr {abs([mean_late $leaf_pins] - $target)}]
            if {$slew <= $slew_limit && $error < $best_error - 0.001} {
                set best [$inst getMaster]
                set best_error $error
            }
        }
        $inst swapMaster $best
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__${family}_$size"} {
            $inst setPlacementStatus PLACED
            incr resized
        }
    }
    return $resized
}
