# Flat timing over both levels in one mode and corner, against each level's own figures

# An environment variable, or the default when one is given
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

# The pin or port that a name in the annotation report stands for
proc driver_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        return [sta::get_port_pins_error port $port]
    }
    error "cannot read the annotation report: no pin or port $name"
}

# The pins a driver's net loads, from its wire arcs
proc driver_loads {pin} {
    set loads {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                lappend loads [$edge to_pin]
            }
        }
        $edges finish
    }
    return $loads
}

# The leaf pins on a net of the instance that holds it
proc net_leaves {net} {
    set leaves {}
    if {$net eq "NULL"} {
        return $leaves
    }
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_leaf]} {
            lappend leaves $pin
        }
    }
    $pins finish
    return $leaves
}

# Drivers from report_parasitic_annotation as {name pin kind}, kind being
# unannotated or partially unannotated. Each count must match the names that
# follow it, and a line of any other form fails, so that the report cannot
# pass unread.
proc annotation_report {args} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated {*}$args
    set lines [split [string trim [sta::redirect_string_end]] "\n"]
    set drivers {}
    set counts {}
    set kind ""
    foreach line $lines {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
        } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
            lappend drivers [list $name [driver_pin $name] $kind]
        } elseif {$kind ne "partially unannotated" || ![regexp {^  \S+$} $line]} {
            error "cannot read the annotation report: '$line'"
        }
    }
    foreach kind {unannotated "partially unannotated"} {
        set listed [llength [lsearch -all -index 2 -exact $drivers $kind]]
        if {![dict exists $counts $kind] || [dict get $counts $kind] != $listed} {
            error "cannot read the annotation report: $listed $kind drivers listed against its count"
        }
    }
    return $drivers
}

set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set partition_mode [input FLAT_PARTITION_MODE $mode]
set top yaupon_cpa
set partition pe_cluster
set instances {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3}

# Setup is judged at the slow corner and hold at the fast one.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch $corner {
    slow {
        set check setup
        set side max
        set limit [input FLAT_SETUP_LIMIT 0.0]
        set cell_lib $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
    }
    fast {
        set check hold
        set side min
        set limit [input FLAT_HOLD_LIMIT 0.0]
        set cell_lib $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
    }
    default {
        error "FLAT_CORNER is slow or fast, not $corner"
    }
}
set tolerance [input FLAT_TOLERANCE 0.05]
set propagated [input FLAT_PROPAGATED 0]

# views
read_liberty [existing $cell_lib]
read_liberty [existing [input FLAT_SRAM_LIB]]

# netlists
# The partition comes in as its netlist, never as its Liberty view, so every
# copy is linked to the module and timed through its own cells.
read_verilog [existing [input FLAT_PARTITION_NETLIST]]
read_verilog [existing [input FLAT_TOP_NETLIST]]
link_design -no_black_boxes $top
foreach name $instances {
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne $partition} {
        error "$name is not an instance of $partition"
    }
}

# port reference without parasitics
# The parasitics step below runs this script again with FLAT_REFERENCE_ONLY set, and
# that session stops here with the register that the SDC picks on a tree without wires.
if {[input FLAT_REFERENCE_ONLY 0]} {
    if {$propagated} {
        set ::clock_tree_built 1
    }
    read_sdc [existing [input FLAT_SDC]]
    set keys [lsort [array names ::clock_arrival::chosen]]
    foreach key $keys {
        puts "reference $key"
    }
    puts "end [llength $keys]"
    exit
}

# boundary groups
# Keys of the partition's interfaces, grouped as in its own SDC:
#   op_in      op link and reset in
#   ctl_in     array control in
#   ctl_out    array control out
#   part_id    partition number, tied at the top
#   mem_cs     line memory selects out, paired with rx_pop through the top
#   mem_out    line memory requests out
#   mem_rdata  line memory load data in
#   rx_out     receive buffer heads out
#   rx_pop     receive buffer pops in
#   lane_in    message lanes in, east and west
#   lane_out   message lanes out, east and west
#   scan_in    scan and test controls in
#   scan_out   scan chains out
set boundary_groups {
    op_in     {op_valid op_data[*] rst_n}
    ctl_in    {ctl_stall ctl_gor}
    ctl_out   {ctl_stall_req ctl_pending ctl_send_busy ctl_msg_error}
    part_id   {part_id[*]}
    mem_cs    {mem?_cs}
    mem_out   {mem?_we mem?_addr[*] mem?_wmask[*] mem?_wdata[*]}
    mem_rdata {mem?_rdata[*]}
    rx_out    {rx?_valid[*] rx?_slot[*] rx?_data[*]}
    rx_pop    {rx?_pop[*]}
    lane_in   {eb_in_* wb_in_*}
    lane_out  {eb_out_* wb_out_*}
    scan_in   {scan_en scan_in[*] test_mode}
    scan_out  {scan_out[*]}
}

# Every pattern must match on every copy, so that a renamed port fails here
# rather than leaving its group short. Paths hold leaf pins only, so each
# instance pin is known by the leaf pins of its net inside the partition.
set boundary [input FLAT_BOUNDARY {}]
if {$boundary ne ""} {
    file delete -force $boundary $boundary.new
    set group_pins {}
    set inside {}
    foreach {key patterns} $boundary_groups {
        dict set group_pins $key {}
        foreach name $instances {
            foreach pattern $patterns {
                set pins [get_pins -quiet $name/$pattern]
                if {![llength $pins]} {
                    error "boundary group $key: $name/$pattern matches no pin"
                }
                foreach pin $pins {
                    dict lappend group_pins $key $pin
                    foreach leaf [net_leaves [[$pin term] net]] {
                        dict set inside $key [get_full_name $leaf] [list $name [get_full_name $pin] [$leaf is_driver]]
                    }
                }
            }
        }
    }
}

# parasitics
# Each level's SPEF of this corner (%CORNER% in the name, or %PVT% for the
# sign-off run's corner names), the partition's
# once for every copy. Without them wires are ideal, which serves only before
# placement and is printed as such.
set top_spef [input FLAT_TOP_SPEF none]
set partition_spef [input FLAT_PARTITION_SPEF none]
set reference_before {}
if {$top_spef eq "none" && $partition_spef eq "none"} {
    set parasitics "none, wires ideal"
} elseif {$top_spef eq "none" || $partition_spef eq "none"} {
    error "FLAT_TOP_SPEF and FLAT_PARTITION_SPEF go together"
} else {
    set parasitics "SPEF"
    set names [list %CORNER% $corner %PVT% [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]]
    set files [list [string map $names $top_spef] {}]
    foreach name $instances {
        lappend files [string map $names $partition_spef] $name
    }

    # The SDC is read after the SPEF, so that it picks its port reference on the
    # extracted tree. For the run record, a short session of this script reads the
    # SDC without the SPEF and gives the register picked there.
    if {$propagated} {
        set output [exec env FLAT_REFERENCE_ONLY=1 [info nameofexecutable] -no_init -no_splash -threads 1 -exit \
            [info script] 2>@1]
        set count ""
        foreach line [split $output "\n"] {
            if {[regexp {^reference ([^,\s]+),(\S+)$} $line -> clock pin]} {
                lappend reference_before $clock $pin
            } else {
                regexp {^end (\d+)$} $line -> count
            }
        }
        if {$count eq "" || $count != [llength $reference_before] / 2} {
            error "no port reference from the session without parasitics:\n$output"
        }
    }

    # A name in the SPEF that the netlist lacks is only a warning to the reader, so any warning stops the run.
    foreach {file path} $files {
        sta::redirect_string_begin
        if {$path eq ""} {
            read_spef [existing $file]
        } else {
            read_spef -path $path [existing $file]
        }
        set warnings [string trim [sta::redirect_string_end]]
        if {$warnings ne ""} {
            error "$file does not match the netlist:\n[join [lrange [split $warnings "\n"] 0 9] "\n"]"
        }
    }
}

# constraints
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc [existing [input FLAT_SDC]]

# annotation
if {$parasitics eq "SPEF"} {
    # A net that a SPEF lacks draws no warning at all, so every driver with a
    # load must be annotated, and the clock nets too once the tree is built.
    # Before, the estimate leaves clock nets out, as ideal.
    set missing {}
    foreach driver [annotation_report] {
        lassign $driver name pin kind
        set loads [driver_loads $pin]
        if {![llength $loads]} continue
        if {!$propagated} {
            if {[llength [get_property $pin clocks]]} continue

            # A clock that this mode stops at a gate leaves a net of register clock pins alone.
            set data 0
            foreach load $loads {
                if {![get_property $load is_register_clock]} {
                    incr data
                }
            }
            if {!$data} continue
        }
        puts "no parasitics: $name ($kind, [llength $loads] loads)"
        lappend missing $name
    }
    if {[llength $missing]} {
        error "[llength $missing] drivers with a load have no parasitics, such as [join [lrange $missing 0 4] {, }]"
    }
}

# own figures
# Lines of "design mode check corner worst_slack tns"; the partition is read in
# its mode that matches this one.
set own {}
foreach file [input FLAT_FIGURES] {
    set in [open [existing $file]]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\S+) (\S+) (setup|hold) (slow|fast) (-?[0-9.]+) (-?[0-9.]+)$} $line -> design level_mode level_check level_corner worst total]} {
            error "$file: cannot read '$line'"
        }
        dict set own $design $level_mode $level_check $worst
    }
    close $in
}
set levels {}
foreach {design level_mode} [list $partition $partition_mode $top $mode] {
    if {![dict exists $own $design $level_mode $check]} {
        error "no own $check figure of $design in mode $level_mode"
    }
    lappend levels [dict get $own $design $level_mode $check]
}

# flat figures
set paths [find_timing_paths -path_delay $side -group_path_count 1]
if {![llength $paths]} {
    error "no $check path"
}
set path [lindex $paths 0]
set worst [get_property $path slack]
set from [get_full_name [get_property $path startpoint]]
set to [get_full_name [get_property $path endpoint]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set gap [expr {$worst - min([lindex $levels 0], [lindex $levels 1])}]

# Each verdict is {item value bound failed relation}, in ns unless a unit follows.
set verdicts [list [list $check $worst $limit [expr {$worst < $limit}] under]]
lappend verdicts [list gap $gap -$tolerance [expr {$gap < -$tolerance}] under]

puts [format "\nFlat %s, mode %s, corner %s, partition in mode %s, parasitics %s" $check $mode $corner $partition_mode $parasitics]
puts [format "%-10s %10s %10s %12s %12s %10s" mode/check "flat wns" "flat tns" $partition $top "flat-own"]
puts [format "%-10s %10.3f %10.3f %12.3f %12.3f %10.3f" $mode/$check $worst $total \
    [lindex $levels 0] [lindex $levels 1] $gap]
puts "worst path $from to $to"

# paths
set report [input FLAT_REPORT {}]
if {$report ne ""} {
    file mkdir [file dirname $report]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $report
    report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
    puts "worst paths in $report"
}

# flat skew
# With the tree built, the spread of clock arrival over every register and
# macro clock pin of both levels is held to the specification's flat limit.
set skew_limit [input FLAT_SKEW_LIMIT none]
if {$skew_limit ne "none" && $corner eq "slow" && $propagated} {
    source [file join [file dirname [info script]] clock_skew.tcl]
    set skew [lindex [clock_skew clk [lindex [sta::scenes] 0]] 3]
    lappend verdicts [list skew $skew $skew_limit [expr {$skew > $skew_limit}] over]
}

# clock arrivals
# Each sink's late arrival at ss, with the clock cells from the sink up to the port, nearest first,
# for scripts/clock_groups.py. A net is known by its leaf pins, so the walk crosses partition pins.
proc clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set found ""
    foreach leaf [get_pins -quiet -of_objects $net] {
        if {[$leaf is_leaf] && [get_property $leaf direction] eq "output"} {
            set found $leaf
        }
    }
    return $found
}

# The SDC picked its reference register when it was read, after the parasitics.
if {$propagated} {
    source [file join [file dirname [info script]] clock_skew.tcl]
    set scene [lindex [sta::scenes] 0]
    set sinks [clock_sinks]
    set arrivals [clock_arrivals clk $scene $sinks]
    set all [lmap item $arrivals {lindex $item 1}]
    foreach key [array names ::clock_arrival::chosen] {
        set pin $::clock_arrival::chosen($key)
        set late [lindex [clock_arrivals clk $scene [list $pin]] 0 1]
        puts [format "port reference %s: late arrival %.3f ns, mean of all sinks %.3f ns" [lindex [split $key ,] 1] \
            $late [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    }
    foreach {clock name} $reference_before {
        set late [lindex [clock_arrivals $clock $scene [list [sta::get_pin_error pin $name]]] 0 1]
        if {$late eq ""} {
            error "$clock does not reach $name, the port reference without parasitics"
        }
        puts [format "port reference before parasitics %s: late arrival %.3f ns on the extracted tree" $name $late]
    }
}

set arrivals_file [input FLAT_ARRIVALS {}]
if {$arrivals_file ne "" && $corner eq "slow" && $propagated} {
    source [file join [file dirname [info script]] clock_skew.tcl]
    set out [open $arrivals_file.new w]
    set chains {}
    foreach item [clock_arrivals clk [lindex [sta::scenes] 0] [clock_sinks]] {
        lassign $item pin arrival
        set cells {}
        set at $pin
        while {[llength $cells] < 64} {
            set driver [clock_driver $at]
            if {$driver eq ""} break
            set cell [get_cells -of_objects $driver]
            lappend cells [get_full_name $cell]
            set input ""
            foreach name {A CLK} {
                set input [get_pins -quiet [get_full_name $cell]/$name]
                if {$input ne ""} break
            }
            if {$input eq ""} break
            set at $input
        }
        puts $out [format "%s %.4f %s" [get_full_name $pin] $arrival [join $cells ","]]
    }
    puts $out "end"
    close $out
    file rename -force $arrivals_file.new $arrivals_file
    puts "clock arrivals in $arrivals_file"
}

# unreached clock pins
# The cell at which a constant of this mode stops the clock ahead of a pin, found as the
# first cell up its nets with an input that the clock reaches. The walk passes cells of one input only.
proc clock_stop {pin} {
    set at $pin
    for {set step 0} {$step < 64} {incr step} {
        set driver [clock_driver $at]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        foreach input $inputs {
            if {[llength [get_property $input clocks]]} {
                return [get_full_name $cell]
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set at [lindex $inputs 0]
    }
    return ""
}

# The top ties the clocks of the SRAMs' unused port 1. The SRAMs are found by
# their master, as sta has no LEF to tell macros, and each tied pin must be a
# sink that the clock misses. A clock that this mode stops at a gate, as BIST
# does, leaves its registers out too. Any other sink that the clock misses fails.
if {$propagated} {
    set tied {}
    foreach cell [get_cells -hierarchical -filter "ref_name==sky130_sram_2kbyte_1rw1r_32x512_8"] {
        lappend tied {*}[get_pins -of_objects $cell -filter "lib_pin_name==clk1"]
    }
    if {![llength $tied]} {
        error "no clk1 pin of a sky130_sram_2kbyte_1rw1r_32x512_8 instance"
    }
    set reached {}
    foreach item $arrivals {
        dict set reached [lindex $item 0] 1
    }
    set stray 0
    foreach pin $tied {
        if {$pin ni $sinks} {
            puts "not a clock sink: [get_full_name $pin] (expected as a tied SRAM port 1 clock)"
            incr stray
        } elseif {[dict exists $reached $pin]} {
            puts "reached: [get_full_name $pin] (expected as a tied SRAM port 1 clock)"
            incr stray
        }
    }
    foreach pin $sinks {
        if {[dict exists $reached $pin]} continue
        set name [get_full_name $pin]
        set held [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
        if {$held && $pin in $tied} {
            puts "not reached: $name (expected, tied SRAM port 1 clock)"
        } elseif {$held && [set gate [clock_stop $pin]] ne ""} {
            puts "not reached: $name (stopped at $gate in mode $mode)"
        } else {
            puts "not reached: $name"
            incr stray
        }
    }
    lappend verdicts [list unreached $stray 0 [expr {$stray > 0}] over pins]
}

# boundary table
# For each group, the worst path of this check through any of its pins on
# any copy, with the pin it crosses. A group that no path crosses is held
# where case analysis or ties leave every pin at a constant, else untimed.
if {$boundary ne ""} {
    file mkdir [file dirname $boundary]
    set out [open $boundary.new w]
    set written 0
    dict for {key pins} $group_pins {
        set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            set held 1
            foreach pin $pins {
                set values {}
                foreach net [list [[$pin term] net] [$pin net]] {
                    foreach leaf [net_leaves $net] {
                        lappend values [sta::pin_sim_logic_value $leaf]
                    }
                }
                if {[lsort -unique $values] ni {0 1}} {
                    set held 0
                    break
                }
            }
            puts $out "boundary $mode $corner $check $key [expr {$held ? "held" : "untimed"}]"
            incr written
            continue
        }

        # The crossing is the step between a leaf inside a copy and one outside it.
        set path [lindex $paths 0]
        set names {}
        foreach point [get_property $path points] {
            lappend names [get_full_name [get_property $point pin]]
        }
        set crossed ""
        for {set index 0} {$index < [llength $names] && $crossed eq ""} {incr index} {
            set name [lindex $names $index]
            if {![dict exists $inside $key $name]} continue
            lassign [dict get $inside $key $name] instance pin driver
            set step [expr {$driver ? $index + 1 : $index - 1}]
            if {![string match $instance/* [lindex $names $step]]} {
                set crossed $pin
            }
        }
        if {$crossed eq ""} {
            error "boundary group $key: the worst path from [get_full_name [get_property $path startpoint]] crosses none of its pins"
        }
        puts $out [format "boundary %s %s %s %s %.3f %s" $mode $corner $check $key [get_property $path slack] $crossed]
        incr written
    }
    puts $out "end $written"
    close $out
    file rename -force $boundary.new $boundary
    puts "boundary groups in $boundary"
}

# verdicts
set failed {}
foreach verdict $verdicts {
    lassign $verdict item value bound fails relation unit
    if {$unit eq ""} {
        set unit ns
        set value [format %.3f $value]
    }
    puts [format "verdict %s %s %s, limit %s %s: %s" $item $value $unit $bound $unit [expr {$fails ? "FAIL" : "pass"}]]
    if {$fails} {
        lappend failed "$item $value $unit $relation $bound $unit"
    }
}
if {[llength $failed]} {
    puts "FLAT FAIL: $mode [join $failed {, }]"
    exit 1
}
puts "FLAT PASS: $mode $check"
