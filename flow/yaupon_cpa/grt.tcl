# yaupon_cpa global route, repair against its parasitics, antenna repair

source [file join [file dirname [info script]] common.tcl]
source $::env(YAUPON_ROOT)/scripts/clock_skew.tcl
read_views
read_db $::env(YAUPON_BUILD)/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_flow.sdc
set_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set reports $::env(YAUPON_BUILD)/reports
file mkdir $reports

# partition antenna gate areas
# The database took the partition's abstract before the run-time copy existed, so its input pins
# get the copy's gate areas here.
set file [open $::env(KIT_DIR)/pe_cluster.lef]
set text [read $file]
close $file
set master [[ord::get_db] findMaster $partition_master]
set added 0
foreach {match pin area} [regexp -all -inline {PIN (\S+)\n[^\n]*DIRECTION INPUT ;\n\s*ANTENNAGATEAREA ([0-9.]+) ;} $text] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "pe_cluster.lef: pin $pin is not in the database" }
    if {![$mterm hasDefaultAntennaModel]} {
        [$mterm createDefaultAntennaModel] addGateAreaEntry $area
        incr added
    }
}
puts "Partition input pins given a gate area: $added"

proc report_stage {label} {
    puts "\n$label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# global route
# Usage is low everywhere but in the middle of the SRAM band, where the stock reduction of 0.2 on
# every layer leaves too few tracks. Only met1 keeps some for pin access.
set_global_routing_layer_adjustment met1 0.1
set_global_routing_layer_adjustment met2-met5 0.0

# Routing stays where repeaters can be placed. Only met5 is free over the SRAMs and partitions, and
# the strips between the core and the north and south die edges have no rows, so obstructions
# close both while the router and repair work, except around the ports on those edges. The north
# one reaches a routing cell down into the core, since the row of cells along the SRAMs' top edges
# would otherwise carry wires. They go again before the database is written, and the detailed router
# follows the guides.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set obstructions {}
proc obstruct {layers x1 y1 x2 y2} {
    global block obstructions
    if {$x2 <= $x1} return
    foreach layer $layers {
        lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        obstruct met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach edge {south north} {
    set y1 [expr {$edge eq "south" ? [$die yMin] : [$core yMax] - 7 * $dbu}]
    set y2 [expr {$edge eq "south" ? [$core yMin] : [$die yMax]}]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {($edge eq "south" && [$box yMin] == [$die yMin]) || ($edge eq "north" && [$box yMax] == [$die yMax])} {
            lappend ports [$box xMin] [$box xMax]
        }
    }
    set margin [expr {20 * $dbu}]
    set layers {met1 met2 met3 met4 met5}
    if {[llength $ports]} {
        obstruct $layers [$die xMin] $y1 [expr {[tcl::mathfunc::min {*}$ports] - $margin}] $y2
        obstruct $layers [expr {[tcl::mathfunc::max {*}$ports] + $margin}] $y1 [$die xMax] $y2
    } else {
        obstruct $layers [$die xMin] $y1 [$die xMax] $y2
    }
}

global_route -congestion_report_file $reports/7_congestion.rpt -congestion_iterations 60 -verbose
estimate_parasitics -global_routing
report_stage "Global route, before repair"

# repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_congestion_timing.rpt

# antennas
# Diodes go in with a margin on the ratio, because the routed wires come out longer than the guides.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/7_antennas.rpt

estimate_parasitics -global_routing
report_stage "Global route, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
clock_skew clk slow
clock_skew clk fast

foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
write_db $::env(YAUPON_BUILD)/7_grt.odb
