# Slack of every top port in one mode and corner, timed as sign-off times it
# Environment: PORT_ODB, PORT_MODE, PORT_CORNER (ss or ff), PORT_SPEF (with %PVT%), PORT_OUT, KIT_DIR,
# PE_CLUSTER_VIEWS, YAUPON_ROOT

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "PORT SLACK FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

set root [input YAUPON_ROOT]
set mode [input PORT_MODE]
set corner [input PORT_CORNER]
set pvts {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set views {ss slow tt typ ff fast}
if {![dict exists $pvts $corner]} {
    puts "PORT SLACK FAIL: corner $corner is not ss, tt or ff"
    exit 1
}
set pvt [dict get $pvts $corner]
set spef [string map [list %PVT% $pvt] [input PORT_SPEF]]
set sdc $root/constraints/yaupon_cpa_$mode.sdc
foreach file [list [input PORT_ODB] $spef $sdc] {
    if {![file exists $file]} {
        puts "PORT SLACK FAIL: no file $file"
        exit 1
    }
}

# design
# As in sign-off: the SPEF is read again after the SDC, since the SDC's arrivals fix each net's
# reduced model before the loads are set.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$pvt.lib
read_liberty [input KIT_DIR]/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty [input PE_CLUSTER_VIEWS]/pe_cluster_[dict get $views $corner].lib
read_db [input PORT_ODB]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

set out [open [input PORT_OUT].new w]
puts $out "# port slack, mode $mode, corner $pvt, from [input PORT_ODB] and $spef"

# clock reference
# The register that the SDC took as reference, and its early and late arrival of the rising edge.
set mean [mean_clock_arrival clk]
puts $out [format "insertion %s %s %.4f" $mode $pvt $mean]
foreach key [array names ::clock_arrival::chosen] {
    set pin $::clock_arrival::chosen($key)
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach extreme {min max} {
        set found [::clock_arrival::edges $vertex rise $extreme]
        set time [lindex [dict values $found] 0]
        lappend times [sta::time_sta_ui $time]
    }
    puts $out [format "reference %s %s %s %.4f %.4f" $mode $pvt [lindex [split $key ,] 1] {*}$times]
}

# ports
# A port held by case analysis or without a timed path is listed as such.
set count 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output} || $port eq "clk"} continue
    set held [sta::pin_sim_logic_value [sta::get_port_pin $object]]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
        if {$held in {0 1}} {
            puts $out [format "port %s %s %s held %s" $port $direction $check $held]
            continue
        }
        set paths [find_timing_paths $option $object -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            puts $out [format "port %s %s %s untimed -" $port $direction $check]
            continue
        }
        set path [lindex $paths 0]
        set far [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
        puts $out [format "port %s %s %s %.4f %s" $port $direction $check [get_property $path slack] $far]
        incr count
    }
}
puts $out "end $count"
close $out
file rename -force [input PORT_OUT].new [input PORT_OUT]
puts "PORT SLACK PASS: $count timed checks of ports in $mode at $pvt"
