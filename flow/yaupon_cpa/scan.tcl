# yaupon_cpa scan insertion

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(YAUPON_BUILD)/3_pdn.odb
set block [ord::get_db_block]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low, through a buffer after synthesis. The tie and its buffer go,
# so that a chain can drive the port.
proc free_port {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__buf_* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            free_port $input
            if {[llength [$input getITerms]] == 0} { odb::dbNet_destroy $input }
        } elseif {$master eq "sky130_fd_sc_hd__conb_1"} {
            if {[llength [$net getITerms]] > 1} { error "[$net getName] has loads beside its port" }
            $iterm disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $inst }
        } else {
            error "[$net getName] is driven by [$inst getName], not by a tie cell"
        }
    }
}

proc swap_to_scan {inst short enable} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$short]
    if {$master eq "NULL"} { error "[$inst getName]: no scan flop for $short" }
    set name [$inst getName]
    $inst rename ${name}_plain
    set scan [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { [$scan findITerm [[$iterm getMTerm] getName]] connect $net }
    }
    [$scan findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    return $scan
}

# scan flops
set enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> short]} {
        lappend flops [swap_to_scan $inst $short $enable]
    }
}
global_connect
puts "Scan flops: [llength $flops]"

# partition chains
# Partition p carries chains 2p and 2p+1 between the top's own scan ports. Where the RTL already
# joins them, nothing changes.
foreach inst [numbered_instances $partition_master {^u_cluster_(\d+)$}] {
    regexp {u_cluster_(\d+)} [$inst getName] -> p
    foreach bit {0 1} {
        set chain [expr {2 * $p + $bit}]
        set input [$inst findITerm scan_in\[$bit\]]
        set net [port_net scan_in\[$chain\]]
        if {[$input getNet] ne $net} {
            $input disconnect
            $input connect $net
            puts "[$inst getName]/scan_in\[$bit\] joined to scan_in\[$chain\]"
        }
        set output [$inst findITerm scan_out\[$bit\]]
        set net [port_net scan_out\[$chain\]]
        if {[$output getNet] ne $net} {
            free_port $net
            $output disconnect
            $output connect $net
            puts "[$inst getName]/scan_out\[$bit\] joined to scan_out\[$chain\]"
        }
    }
}

# chain order
# A quick placement gives each flop a place. Chain 8 takes the northern half of the flops and chain 9
# the southern half, and each runs east along the upper half of its band and back west along the
# lower half, so both start and end near the scan pins on the west edge.
set_routing_layers -signal met1-met5
global_placement -density 0.6
set located {}
foreach flop $flops {
    set box [$flop getBBox]
    lappend located [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set located [lsort -integer -decreasing -index 2 $located]
set half [expr {[llength $located] / 2}]
set groups [list 8 [lrange $located 0 [expr {$half - 1}]] 9 [lrange $located $half end]]

set report [open $::env(YAUPON_BUILD)/scan_chains.txt w]
foreach {chain group} $groups {
    set group [lsort -integer -decreasing -index 2 $group]
    set middle [expr {[llength $group] / 2}]
    set order [concat [lsort -integer -index 1 [lrange $group 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $group $middle end]]]

    set previous [port_net scan_in\[$chain\]]
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SCD] connect $previous
        set previous [output_net [$flop findITerm Q]]
        puts $report "$chain [$flop getName]"
    }
    set port [port_net scan_out\[$chain\]]
    free_port $port
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_${chain}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port
    puts "Chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $report
global_connect

write_db $::env(YAUPON_BUILD)/4_scan.odb
