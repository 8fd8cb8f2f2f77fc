# Clock tree balancing by buffer swaps, after the tree builder

# The tree's buffers: for each its parent buffer, its depth from the clock's
# source, the sinks below it and the pins that it drives itself. A clock gate
# hands its subtree to the buffer above it.
proc clock_tree_nodes {clock} {
    set sinks [dict create]
    foreach pin [clock_sinks] {
        dict set sinks $pin 1
    }
    set nodes {}
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set net [expr {[$source is_top_level_port] ? [[$source term] net] : [$source net]}]
    set queue [list [list $net "" 0 1]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent depth direct
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set inst [get_cells -of_objects $pin]
            set output [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
            if {$parent ne "" && $direct} {
                dict update nodes $parent node {
                    dict lappend node drives $pin
                    if {[dict exists $sinks $pin]} {
                        dict set node leaf 1
                    }
                }
            }
            if {[dict exists $sinks $pin]} {
                for {set node $parent} {$node ne ""} {set node [dict get $nodes $node parent]} {
                    dict update nodes $node entry {
                        dict lappend entry below $pin
                    }
                }
            } elseif {$output in {"" NULL}} {
                continue
            } elseif {[get_property $inst is_buffer]} {
                set name [get_full_name $inst]
                dict set nodes $name [dict create parent $parent depth [expr {$depth + 1}] drives {} below {} leaf 0]
                lappend queue [list $output $name [expr {$depth + 1}] 1]
            } elseif {[get_property $inst is_clock_gate]} {
                lappend queue [list $output $parent $depth 0]
            }
        }
    }
    dict for {name node} $nodes {
        if {![llength [dict get $node below]]} {
            dict unset nodes $name
        }
    }
    return $nodes
}

proc latest_arrival {clock corner sinks} {
    return [tcl::mathfunc::max {*}[lmap item [clock_arrivals $clock $corner $sinks] {lindex $item 1}]]
}

proc swap_buffer {inst master} {
    replace_cell $inst $master
    foreach net [get_nets -of_objects $inst] {
        est::estimate_parasitic_net $net
    }
}

# First the latest sinks are brought forward: up the chain of buffers above
# the latest sink, the first whose swap for the fast master makes it earlier,
# until no swap helps. Then, from the root down, each buffer whose
# sinks all get the clock early is swapped for the slower masters in turn,
# as long as its sinks still get it no later than the latest sink and the
# slew that it drives stays within leaf_slew at sinks and branch_slew
# elsewhere. Register outputs are cut off meanwhile, so that a swap is
# retimed up to the sinks only.
proc balance_clock_tree {clock corner fast masters leaf_slew branch_slew} {
    set tree [clock_tree_nodes $clock]
    set sinks [clock_sinks]
    set registers {}
    foreach inst [all_registers] {
        if {![get_property $inst is_clock_gate]} {
            lappend registers $inst
        }
    }
    set_disable_timing $registers

    # latest sinks
    set owner {}
    dict for {name node} $tree {
        foreach pin [dict get $node drives] {
            dict set owner $pin $name
        }
    }
    set tried {}
    set faster 0
    while {1} {
        set arrivals [lsort -real -index 1 [clock_arrivals $clock $corner $sinks]]
        lassign [lindex $arrivals end] pin latest
        if {![dict exists $owner $pin]} break
        set helped 0
        for {set name [dict get $owner $pin]} {$name ne ""} {set name [dict get $tree $name parent]} {
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set inst [get_cells $name]
            set master [get_property $inst ref_name]
            if {$master eq $fast} continue
            swap_buffer $inst $fast
            if {[latest_arrival $clock $corner $sinks] < $latest - 0.002} {
                set helped 1
                incr faster
                break
            }
            swap_buffer $inst $master
        }
        if {!$helped} break
    }

    # early branches
    set slower 0
    foreach depth [lsort -unique -integer [lmap {name node} $tree {dict get $node depth}]] {
        set latest [latest_arrival $clock $corner $sinks]
        dict for {name node} $tree {
            if {[dict get $node depth] != $depth} continue
            set inst [get_cells $name]
            set good [get_property $inst ref_name]
            set index [lsearch $masters $good]
            if {$index < 0} continue
            set below [dict get $node below]
            set drives [dict get $node drives]
            set limit [expr {[dict get $node leaf] ? $leaf_slew : $branch_slew}]
            foreach master [lrange $masters [expr {$index + 1}] end] {
                swap_buffer $inst $master
                if {[latest_arrival $clock $corner $below] > $latest} break
                if {[tcl::mathfunc::max {*}[lmap pin $drives {get_property $pin slew_max}]] <= $limit} {
                    set good $master
                }
            }
            if {[get_property $inst ref_name] ne $good} {
                swap_buffer $inst $good
            }
            if {[lsearch $masters $good] != $index} {
                incr slower
            }
        }
    }

    unset_disable_timing $registers
    puts "clock balancing: $faster buffers swapped for faster ones, $slower for slower ones"
}
