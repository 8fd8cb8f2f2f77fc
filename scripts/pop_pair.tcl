# The top's part of the path from each partition's mem<m>_cs through the drain grant to its rx<m>_pop, at the slow corner

proc input {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {![llength $args]} {
        error "$name is not set"
    }
    return [lindex $args 0]
}

proc existing {path} {
    if {![file exists $path]} {
        error "missing file $path"
    }
    return $path
}

# The share of the period in the -max delay set on one group of the partition SDC
proc share {sdc ports command} {
    set text [read [open [existing $sdc]]]
    set pattern [string cat {set ports \[get_ports \{} [string map {? \\? * \\* [ \\[ ] \\]} $ports] \
        {\}\]\n} $command { \{\*\}\$outside -max \[expr \{([0-9.]+) \* \$period\}\] \$ports}]
    if {![regexp $pattern $text -> value]} {
        error "$sdc: no $command -max share for {$ports}"
    }
    return $value
}

# The partition budgets the pair as three shares of one period: its select
# output, the top's part and its pop input. The top's part may use what the
# two partition budgets leave, with the setup uncertainty taken once, since
# each partition check takes it.
set partition_sdc [input PAIR_PARTITION_SDC]
set period [input PAIR_PERIOD 12.5]
set uncertainty [input PAIR_UNCERTAINTY 0.375]
set output_share [share $partition_sdc {mem?_cs} set_output_delay]
set input_share [share $partition_sdc {rx?_pop[*]} set_input_delay]
set limit [expr {($input_share - (1.0 - $output_share)) * $period + $uncertainty + [input PAIR_MARGIN 0.0]}]

# views
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty [existing $cells/sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty [existing [input PAIR_SRAM_LIB]]
read_liberty [existing [input PAIR_PARTITION_LIB]]
read_db [existing [input PAIR_ODB]]
if {[input PAIR_PROPAGATED 0]} {
    set ::clock_tree_built 1
}
read_sdc [existing [input PAIR_SDC]]

# parasitics
# Any warning of the SPEF reader stops the run, so that a mismatch cannot pass unread.
set spef [input PAIR_SPEF {}]
if {$spef ne ""} {
    sta::redirect_string_begin
    read_spef [existing $spef]
    set warnings [string trim [sta::redirect_string_end]]
    if {$warnings ne ""} {
        error "$spef does not match the database:\n[join [lrange [split $warnings "\n"] 0 9] "\n"]"
    }
    set parasitics "extracted"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement"
}

# Arrival at a pin along a path
proc point_arrival {path pin} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            return [get_property $point arrival]
        }
    }
    error "[get_full_name [get_property $path endpoint]]: the path does not pass $pin"
}

puts [format "\nTop's part of the select-to-pop path, mode func, slow corner, %s parasitics, limit %.3f ns" $parasitics $limit]
puts [format "%-12s %-8s %10s %10s %10s  %s" partition select "at select" "at pop" "top part" "worst pop pin"]

set failed 0
set worst_part -1e9
for {set copy 0} {$copy < 4} {incr copy} {
    foreach lane {0 1} {
        set select u_cluster_$copy/mem${lane}_cs
        if {[get_pins -quiet $select] eq ""} {
            error "no pin $select"
        }
        set pops [get_pins -quiet u_cluster_$copy/rx${lane}_pop*]
        if {[llength $pops] != 4} {
            error "u_cluster_$copy: [llength $pops] pins rx${lane}_pop, 4 wanted"
        }
        set paths [find_timing_paths -through [get_pins $select] -to $pops -path_delay max -endpoint_path_count 1 \
            -group_path_count 4]
        if {[llength $paths] != 4} {
            error "$select: [llength $paths] paths to the pops, 4 wanted"
        }
        set part -1e9
        foreach path $paths {
            set end [get_full_name [get_property $path endpoint]]
            set at_select [point_arrival $path $select]
            set at_pop [point_arrival $path $end]
            if {$at_pop - $at_select > $part} {
                set part [expr {$at_pop - $at_select}]
                set row [list $at_select $at_pop $end]
            }
        }
        lassign $row at_select at_pop end
        set verdict [expr {$part <= $limit ? "" : "  over the limit"}]
        if {$part > $limit} {
            set failed 1
        }
        set worst_part [expr {max($worst_part, $part)}]
        puts [format "%-12s %-8s %10.3f %10.3f %10.3f  %s%s" u_cluster_$copy mem${lane}_cs $at_select $at_pop $part $end $verdict]
    }
}

puts [format "worst top part %.3f ns against %.3f ns" $worst_part $limit]
if {$failed} {
    puts "POP PAIR FAIL"
    exit 1
}
puts "POP PAIR PASS"
