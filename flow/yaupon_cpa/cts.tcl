# yaupon_cpa clock tree, then timing repair against it

source [file join [file dirname [info script]] common.tcl]
source $::env(YAUPON_ROOT)/scripts/clock_skew.tcl
source [file join [file dirname [info script]] latency.tcl]
read_views
read_db $::env(YAUPON_BUILD)/5_bands.odb
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_flow.sdc
set_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition_latency [partition_latency]
puts [format "Partition clock latency at the slow corner: %.3f ns" $partition_latency]

# geometry
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set die [$block getDieArea]
set centre [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set srams [numbered_instances $sram_master {^u_mem_(\d+)/u_macro$}]
set partitions [numbered_instances $partition_master {^u_cluster_(\d+)$}]
set partition_bottom [um [[[lindex $partitions 0] getBBox] yMin]]
set partition_top [um [[[lindex $partitions 0] getBBox] yMax]]
set channel(west) [um [expr {([[[lindex $partitions 0] getBBox] xMax] + [[[lindex $partitions 1] getBBox] xMin]) / 2}]]
set channel(east) [um [expr {([[[lindex $partitions 2] getBBox] xMax] + [[[lindex $partitions 3] getBBox] xMin]) / 2}]]
set trunk_y [expr {$partition_bottom - 12}]
set band_y [expr {$partition_top + 6}]

# clock buffers
# Each one is created at its spot, on the site grid, and legalized later. Its output net is returned.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] ${name}_buffer]
    set x [expr {$::core_llx + 0.46 * round(($x - $::core_llx) / 0.46)}]
    set y [expr {$::core_lly + 2.72 * round(($y - $::core_lly) / 2.72)}]
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

proc move_to {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# macro clock pins
# The SRAMs and partitions leave the clock net before the tree is built. The SRAMs hang on the
# register tree afterwards, and each partition gets a tap of its own on the trunk.
set clock [[$block findBTerm clk] getNet]
foreach inst [concat $srams $partitions] {
    set pin [expr {[[$inst getMaster] getName] eq $sram_master ? "clk0" : "clk"}]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock} { error "[$inst getName]/$pin is not on clk" }
    $iterm disconnect
}

# trunk
# The root stands above the clk pin and drives the south tap and one trunk buffer for each side.
# The trunk runs west and east along the south band, symmetric about the centre, with a repeater
# under the clock pins of partitions 1 and 2 and one at the mouth of each outer partition channel,
# from which a branch runs up the channel into the SRAM band.
set root [clock_buffer clk_root buf_16 $centre $trunk_y $clock]
set south [clock_buffer clk_south buf_8 $centre [expr {$trunk_y - 16}] $root]
foreach side {west east} sign {-1 1} inner {1 2} {
    set start [clock_buffer clk_trunk_${side}_0 buf_16 [expr {$centre + $sign * 12}] $trunk_y $root]
    set x [lindex [pin_point [[lindex $partitions $inner] findITerm clk]] 0]
    set trunk($side,1) [clock_buffer clk_trunk_${side}_1 buf_16 $x $trunk_y $start]
    set trunk($side,2) [clock_buffer clk_trunk_${side}_2 buf_16 $channel($side) $trunk_y $trunk($side,1)]
    set band($side) [clock_buffer clk_band_$side buf_8 $channel($side) $band_y $trunk($side,2)]
}

# partition taps
# Partitions 1 and 2 tap the inner repeaters, 0 and 3 the ones at the channel mouths.
foreach inst $partitions {
    regexp {u_cluster_(\d+)} [$inst getName] -> p
    lassign [pin_point [$inst findITerm clk]] x y
    set side [expr {$x < $centre ? "west" : "east"}]
    set level [expr {$p == 1 || $p == 2 ? 1 : 2}]
    [$inst findITerm clk] connect [clock_buffer clk_partition_$p clkbuf_8 $x [expr {$y - 6}] $trunk($side,$level)]
}

# register taps
# Registers and clock gates south of the partition row take the south tap, the rest the band
# branch of their half.
set moved {south 0 west 0 east 0}
foreach iterm [$clock getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_*_buffer [$inst getName]]} continue
    lassign [pin_point $iterm] x y
    if {$y < ($partition_bottom + $partition_top) / 2} {
        set group south
        set net $south
    } else {
        set group [expr {$x < $centre ? "west" : "east"}]
        set net $band($group)
    }
    move_to $iterm $net
    dict incr moved $group
}
puts "Register taps: $moved"
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_*_buffer [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# leaf trees
# The tree builder fills in below each register tap and below each clock gate, which needs its own
# entry to get a tree.
set leaf_nets [list clk_south clk_band_west clk_band_east]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
# The trees get no non-default rule: with one, repair at global route stops on a clock net (GRT-0183).
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf sky130_fd_sc_hd__buf_16 \
    -buf_list sky130_fd_sc_hd__buf_16 -sink_clustering_enable -balance_levels -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# Sinks are found below a net through buffers and clock gates. Their arrival is the slow-corner
# rising edge, midway between early and late, as the port budgets count it.
proc sinks_below {net} {
    set found {}
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|dlybuf4s\d+)_\d+$} $master]} {
            lappend found {*}[sinks_below [[$inst findITerm X] getNet]]
        } elseif {[string match *dlclkp* $master]} {
            lappend found {*}[sinks_below [[$inst findITerm GCLK] getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc mean_arrival {iterms} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach iterm $iterms {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set sum [expr {$sum + [sta::time_sta_ui [dict get $times clk slow]]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc group {name sinks load {offset 0.0}} {
    global group_sinks group_load group_offset
    set group_sinks($name) $sinks
    set group_load($name) $load
    set group_offset($name) $offset
}

proc arrival {name} {
    global group_sinks group_offset
    return [expr {[mean_arrival $group_sinks($name)] + $group_offset($name)}]
}

proc estimate_nets {args} {
    foreach net $args {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# Puts delay cells in front of a group's load pin until the group's arrival is within the
# tolerance below the target. A cell that overshoots is taken out again and a shorter one tried.
set delay_cells {clkdlybuf4s50_1 clkdlybuf4s25_1 clkbuf_2 clkbuf_1}
set tolerance 0.02
proc delay_group {name target} {
    global block tolerance delay_cells group_load
    set load $group_load($name)
    set now [arrival $name]
    lassign [pin_point $load] x y
    set step 0
    while {$target - $now > $tolerance && $step < 12} {
        set kept 0
        foreach cell $delay_cells {
            set previous [$load getNet]
            set label clk_${name}_delay_$step
            set net [clock_buffer $label $cell $x [expr {$y - 3}] $previous]
            move_to $load $net
            estimate_nets $previous $net
            set later [arrival $name]
            if {$later - $target <= $tolerance} {
                set now $later
                set kept 1
                break
            }
            move_to $load $previous
            odb::dbInst_destroy [$block findInst ${label}_buffer]
            odb::dbNet_destroy $net
            estimate_nets $previous
        }
        if {!$kept} break
        incr step
    }
    return $now
}

# SRAM clock pins
# Each SRAM gets a buffer beside its clock pin in its channel, fed from the band branch of its half.
# The leaves of the register tree lie too far from the outer SRAMs to feed them.
foreach inst $srams {
    regexp {u_mem_(\d+)} [$inst getName] -> k
    set pin [$inst findITerm clk0]
    lassign [pin_point $pin] x y
    set side [expr {$x < $centre ? "west" : "east"}]
    $pin connect [clock_buffer clk_sram_$k clkbuf_4 [expr {$x - 8}] $y $band($side)]
    group sram_$k [list $pin] [[$block findInst clk_sram_${k}_buffer] findITerm A]
}

# The branches to the SRAMs and some leaves run over several hundred microns, so clock wires longer
# than 400 um get repeaters before the taps are matched to the common arrival.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400
estimate_parasitics -placement

# leaf trees against their clock gates
# The builder puts the clock gates and the registers of a tap on separate trees. The register
# tree is delayed to the mean of the gated branches.
foreach tap {south band_west band_east} {
    set top [$block findNet clk_$tap]
    set regs [$block findNet clk_${tap}_regs]
    set all [sinks_below $top]
    if {$regs eq "NULL"} continue
    foreach iterm [$regs getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set free [sinks_below $regs]
    set gated [lmap iterm $all {expr {$iterm in $free ? [continue] : $iterm}}]
    group ${tap}_free $free [$driver findITerm A]
    group ${tap}_gated $gated NULL
    set target [arrival ${tap}_gated]
    set before [arrival ${tap}_free]
    puts [format "%-10s gated branches %.3f ns, register tree %.3f ns, delayed to %.3f ns" $tap $target $before \
        [delay_group ${tap}_free $target]]
}

# taps against one arrival
# Each partition's registers get the clock the view's latency after its pin.
set names {}
foreach tap {south band_west band_east} {
    group $tap [sinks_below [$block findNet clk_$tap]] [[$block findInst clk_${tap}_buffer] findITerm A]
    lappend names $tap
}
foreach inst $partitions {
    regexp {u_cluster_(\d+)} [$inst getName] -> p
    group partition_$p [list [$inst findITerm clk]] [[$block findInst clk_partition_${p}_buffer] findITerm A] \
        $partition_latency
    lappend names partition_$p
}
# A partition view from before its own tree (a placed one) gives its clock pin the load of every
# register and almost no latency, so its tap cannot be matched. A partition that would end more than
# 1 ns after the registers is left at its earliest arrival instead of delaying the whole top.
set common 0.0
foreach name $names {
    if {![string match partition_* $name]} { set common [expr {max($common, [arrival $name])}] }
}
foreach name $names {
    if {[string match partition_* $name]} {
        set earliest [arrival $name]
        if {$earliest - $common > 1.0} {
            puts [format "Warning: %s reaches its registers at %.3f ns at the earliest, %.3f ns after the top's" \
                $name $earliest [expr {$earliest - $common}]]
        } else {
            set common [expr {max($common, $earliest)}]
        }
    }
}
puts [format "Common arrival at the slow corner: %.3f ns" $common]
foreach name $names {
    set before [arrival $name]
    puts [format "%-12s %.3f ns, delayed to %.3f ns" $name $before [delay_group $name $common]]
}

# SRAM clock pins against the common arrival
foreach inst $srams {
    regexp {u_mem_(\d+)} [$inst getName] -> k
    set before [arrival sram_$k]
    puts [format "sram_%d at %.3f ns, delayed to %.3f ns" $k $before [delay_group sram_$k $common]]
}


# legal places
global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clk_*_buffer [$inst getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement
foreach name [lsort [array names group_sinks]] {
    puts [format "Arrival of %-16s %.3f ns at %d sinks" $name [arrival $name] [llength $group_sinks($name)]]
}
clock_skew clk slow

# constraints against the tree
# Port delays count from the registers' mean clock arrival, which exists only now, so the SDC is
# read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_flow.sdc
estimate_parasitics -placement
puts "After the tree, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# repair at both corners
repair_design
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "After repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach name [lsort [array names group_sinks]] {
    puts [format "Arrival of %-16s %.3f ns at %d sinks" $name [arrival $name] [llength $group_sinks($name)]]
}
clock_skew clk slow
clock_skew clk fast

write_db $::env(YAUPON_BUILD)/6_cts.odb
