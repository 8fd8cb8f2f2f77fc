# yaupon_cpa repair on the routed database: slew, load and timing from extracted parasitics

source [file join [file dirname [info script]] common.tcl]
source $::env(YAUPON_ROOT)/scripts/clock_skew.tcl
read_views
read_db $::env(YAUPON_BUILD)/8_route.odb
set ::clock_tree_built 1
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_flow.sdc
set_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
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
}

proc report_state {label} {
    puts "\n$label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -violators
}

extract_corners routed
report_state "Routed, extracted"

# repair
# The antenna diodes and the routes' real lengths leave long nets, such as the op broadcast to the
# outer partitions, over the SDC's 0.5 ns transition. Repair needs estimates on every net before it
# starts, so the extracted values are read again over them.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $reports/8_eco_routed_$corner.spef
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Timing repair is left out here: on the path into a partition's scan input, its first move stops
# the incremental router (GRT-0703, a pin off its route), and the setup misses that remain are the
# scan ports' few.

# Changed cells are legalized with the others LOCKED, and every net on them is routed again.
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
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
            lappend nets $net
        }
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [llength $changed] cells changed, [llength $nets] nets to route again"

# routing of the changes
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
set round 0
while {1} {
    detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 40 -verbose 1
    if {![check_antennas] || $round == 3} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    incr round
}
check_antennas -report_file $reports/8_eco_antennas.rpt
puts "Antenna repair rounds after the ECO: $round"

extract_corners repaired
report_state "After the ECO, extracted"
clock_skew clk slow

write_db $::env(YAUPON_BUILD)/8_eco.odb
