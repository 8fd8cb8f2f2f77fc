# yaupon_cpa fill and final database

source [file join [file dirname [info script]] common.tcl]
source $::env(YAUPON_ROOT)/scripts/clock_skew.tcl
read_views
read_db $::env(YAUPON_BUILD)/8_route.odb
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
