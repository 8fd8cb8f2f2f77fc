# yaupon_cpa global route, repair against its parasitics, antenna repair

source [file join [file dirname [info script]] common.tcl]
source $::env(YAUPON_ROOT)/scripts/clock_skew.tcl
source [file join [file dirname [info script]] upsize.tcl]
source [file join [file dirname [info script]] north_margin.tcl]
source [file join [file dirname [info script]] rebuffer_chains.tcl]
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

# partition antenna values
# The database took the partition's abstract before the run-time copy existed, so its pins get
# the copy's gate areas, diffusion areas and partition wire here.
set file [open $::env(KIT_DIR)/pe_cluster.lef]
set text [read $file]
close $file
set master [[ord::get_db] findMaster $partition_master]
set tech [[ord::get_db] getTech]
set added 0
foreach {match pin direction values} [regexp -all -inline {PIN (\S+)\n\s*DIRECTION (INPUT|OUTPUT) ;\n((?:\s*ANTENNA[^\n]*\n)+)} $text] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "pe_cluster.lef: pin $pin is not in the database" }
    if {[$mterm hasDefaultAntennaModel]} continue
    if {$direction eq "INPUT"} {
        if {![regexp {ANTENNAGATEAREA ([0-9.]+) ;} $values -> area]} { error "pe_cluster.lef: input $pin has no gate area" }
        [$mterm createDefaultAntennaModel] addGateAreaEntry $area
    } else {
        if {![regexp {ANTENNADIFFAREA ([0-9.]+) ;} $values -> area]} { error "pe_cluster.lef: output $pin has no diffusion area" }
        $mterm addDiffAreaEntry $area
    }
    foreach {entry metal layer} [regexp -all -inline {ANTENNAPARTIALMETALAREA ([0-9.]+) LAYER (\S+) ;} $values] {
        $mterm addPartialMetalAreaEntry $metal [$tech findLayer $layer]
    }
    incr added
}
if {!$added} { error "pe_cluster.lef: no antenna values" }
puts "Partition pins given antenna values: $added"

proc report_stage {label} {
    puts "\n$label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}

# global route
# met1 over the rows is mostly taken by pins and rails, so the guides keep long wires off it. With
# every layer counted in full (run T3), the band's middle was planned on met1 and detailed routing
# stopped at 8,700 shorts and spacing violations there.
# The vertical layers keep nearly all their tracks, because the channels between partitions hold no
# cells and carry every crossing. With 0.3 on met2 the centre channel took only the result word, and
# rst_n and the reader's line count went round through the outer channels (run T4).
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4-met5 0.0
close_north_margin

# The three channels are the only way across the partition row, and the centre one fills first. The
# nets of the least slack are routed first, so that they take it, and the rest go round through the
# outer channels. Left to the router's order, the loader's row request to op_issue went round and
# missed setup by 4 ns (run T5).
set critical {-critical_nets_percentage 10}

global_route -congestion_report_file $reports/7_congestion.rpt -congestion_iterations 100 {*}$critical -verbose
estimate_parasitics -global_routing
report_stage "Global route, before repair"

# repair
# Some long band nets run up an SRAM channel and along the SRAMs' north edge, where no row is. Their
# repeaters are legalized into the channels, which needs more room than the placer's default move.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement -max_displacement {700 200}
global_route -end_incremental -congestion_report_file $reports/7_congestion_design.rpt
estimate_parasitics -global_routing
# The repair's last phase legalizes after every move and ran for over an hour without converging
# (run T4). Without it, setup repair takes seconds here and leaves a few scan input paths.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -max_passes 20
if {[remove_rebuffer_chains]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -max_passes 20 -skip_buffering
}
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement -max_displacement {700 200}
global_route -end_incremental -congestion_report_file $reports/7_congestion_timing.rpt

# antennas
# Diodes go in with a 10% margin on the ratio, the margin of the repair on the routes. With 30% the
# repair on run T17's tree placed 1,614 diodes here and with 10% 811, and the detailed routes'
# own repair then takes the nets that the guides misjudged.
# Their load breaks the slew limit on some nets, which are repaired. The design is then routed
# afresh, since the incremental router leaves congestion behind, and the antennas of the new routes
# get diodes of their own.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 10
estimate_parasitics -global_routing
# No margin here: timing repair does not follow, and with a 20% margin this repair put clkbuf_1
# buffers on the op link's decode paths, which took the worst slack from -0.49 to -2.51 ns (run T8).
repair_design
upsize_slow_drivers 0.45
# Setup repair follows, because the electrical repair's buffers on the op link's decode and the CRC
# update took the worst slack from -0.277 to -0.344 ns with nothing after them to win it back (run T8).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -max_passes 20
if {[remove_rebuffer_chains]} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -max_passes 20 -skip_buffering
}
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {700 200}
global_route -congestion_report_file $reports/7_congestion_final.rpt -congestion_iterations 100 {*}$critical -verbose
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/7_antennas.rpt

estimate_parasitics -global_routing
report_stage "Global route, after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
clock_skew clk slow
clock_skew clk fast

write_db $::env(YAUPON_BUILD)/7_grt.odb
