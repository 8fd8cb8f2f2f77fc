# yaupon_cpa fill and final database

source [file join [file dirname [info script]] common.tcl]
source $::env(YAUPON_ROOT)/scripts/clock_skew.tcl
source [file join [file dirname [info script]] latency.tcl]
read_views
read_db $::env(YAUPON_BUILD)/8_sram.odb
set_layers
set block [ord::get_db_block]

# fill
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} { incr fillers }
}
puts "Filler cells: $fillers"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(YAUPON_BUILD)/final.odb
write_def $::env(YAUPON_BUILD)/final.def
write_verilog $::env(YAUPON_BUILD)/final.v

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $::env(YAUPON_BUILD)/final.spef
read_spef $::env(YAUPON_BUILD)/final.spef
set ::clock_tree_built 1
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_flow.sdc
puts "\nRouted, extracted"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
clock_skew clk slow
clock_skew clk fast

# clock arrival over all sinks
# Each sink's arrival is midway between early and late. A partition's clock pin counts with its
# view's latency, which puts the partition's registers on the scale of the top's.
foreach corner {slow fast} {
    set latency [partition_latency $corner]
    set arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times clk $corner]} { lappend arrivals [list [sta::time_sta_ui [dict get $times clk $corner]] register] }
    }
    foreach inst [get_cells -hierarchical -filter "is_macro==1"] {
        set master [get_property $inst ref_name]
        set pin [get_pins -of_objects $inst -filter "name==[expr {$master eq $partition_master ? "clk" : "clk0"}]"]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times clk $corner]} continue
        set time [sta::time_sta_ui [dict get $times clk $corner]]
        lappend arrivals [expr {$master eq $partition_master ? [list [expr {$time + $latency}] partition] : [list $time sram]}]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set sum 0.0
    foreach item $arrivals { set sum [expr {$sum + [lindex $item 0]}] }
    puts [format "All sinks at %s (partitions with %.3f ns of latency): %d, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $corner $latency [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] \
        [expr {$sum / [llength $arrivals]}] [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
}
