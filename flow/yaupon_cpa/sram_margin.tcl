# yaupon_cpa SRAM input margin on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] north_margin.tcl]
read_views
read_db $::env(YAUPON_BUILD)/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_flow.sdc
set_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkbuf_2 */sky130_fd_sc_hd__buf_1 \
    */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly*}]
set block [ord::get_db_block]
set reports $::env(YAUPON_BUILD)/reports

# extraction
# Extraction reorders the wires of the database that it reads, and detailed routing then stops on
# them, so a copy is extracted in a session of its own.
proc extract_corners {tag} {
    global reports
    set database $reports/8_sram_$tag.odb
    write_db $database
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    set script "read_db $database\n"
    foreach {corner rc} {slow max fast min} {
        append script "extract_parasitics -ext_model_file $rules.$rc.calibre\n"
        append script "write_spef $reports/8_sram_${tag}_$corner.spef\n"
    }
    exec openroad -no_init -no_splash -threads $::env(THREADS) << "${script}exit\n" >@ stdout 2>@ stderr
    file delete $database
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $reports/8_sram_${tag}_$corner.spef
    }
}

# SRAM input pins by group, for the reports
set sram_pins [dict create \
    address [get_pins u_mem_*/u_macro/addr0*] \
    write_data [get_pins u_mem_*/u_macro/din0*] \
    control [get_pins {u_mem_*/u_macro/csb0 u_mem_*/u_macro/web0 u_mem_*/u_macro/wmask0*}]]

proc report_sram {label} {
    puts "\n$label"
    dict for {group pins} $::sram_pins {
        set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
        puts [format "SRAM %-11s worst setup %.3f ns from %s" $group [get_property $path slack] \
            [get_full_name [get_property $path startpoint]]]
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

extract_corners routed
report_sram "Routed repair, extracted"

# margin
# The specification asks for 1.0 ns of setup slack on every functional SRAM address and write-data
# path, and the repair before this stage works to the flow SDC's zero. In run T47 the write data of
# u_mem_0 kept 0.653 ns, from the loader's row flag 2.8 mm away through six wire buffers in
# u_lane_0. The SRAM clock pins take more setup uncertainty here, so repair sees exactly those
# paths short, and every other endpoint keeps its target. The margin is 1.2 ns, since routing the
# changes took back 0.12 ns of what repair gained on a trial of T47 with 1.0 ns.
# BIST is held off, as in the functional mode that the figure is for, since the flow SDC leaves
# bist_en free and the BIST controller's paths are timed in their own mode at sign-off.
set sram_margin 1.2
set_clock_uncertainty -setup [expr {0.375 + $sram_margin}] [get_pins u_mem_*/u_macro/clk0]
set_case_analysis 0 [get_ports bist_en]
report_sram "With $sram_margin ns of SRAM margin"

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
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
set routed [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set routed [$net getName] [net_pins $net]
    }
}

# Every change from here on is seen by the incremental router. Buffers stay, since the router
# cannot join two routed nets when one goes.
close_north_margin
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
report_sram "Repaired, before routing"

# changed cells legalized with the others locked
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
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

# A wire stays only where its net has the same pins as before, on the same cells at the same places.
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $routed $name] || [dict get $routed $name] ne [net_pins $net]} {
        odb::dbWire_destroy $wire
    }
}
set reroute 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getTermCount] > 1} {
        incr reroute
    }
}
puts "SRAM margin: [llength $changed] cells changed, $reroute nets to route again"

global_route -end_incremental -congestion_report_file $reports/8_sram_congestion.rpt
set round 0
while {1} {
    detailed_route -output_drc $reports/8_sram_drc.rpt -droute_end_iter 40 -verbose 1
    if {![check_antennas] || $round == 3} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    incr round
}
check_antennas -report_file $reports/8_sram_antennas.rpt
puts "Antenna repair rounds: $round"

extract_corners repaired
report_sram "Routed and extracted, with the margin"
set_clock_uncertainty -setup 0.375 [get_pins u_mem_*/u_macro/clk0]
unset_case_analysis [get_ports bist_en]
report_sram "Routed and extracted, flow SDC"
report_check_types -max_slew -max_capacitance -violators

write_db $::env(YAUPON_BUILD)/8_sram.odb
