# pe_cluster views for the top: LEF, netlist, and Liberty and SPEF for one corner a session

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
open_stage $build/[dict get {final final.odb place 5_place.odb} $stage] $corner

# constraints for the view
# write_timing_model would count the clock port's driving cell into every arc,
# and the top adds its own drivers, derates and uncertainty, so the view is
# written without any of them. Scan enable and test mode stay free, so that
# the view keeps their arcs for the top's scan mode.
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $root/constraints/pe_cluster_flow.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]

# parasitics
# The routed view is extracted with the kit's rules for the corner's RC.
if {$stage eq "final"} {
    set rc [dict get {slow max typ nom fast min} $corner]
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $build/pe_cluster_$corner.spef
    read_spef $build/pe_cluster_$corner.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name pe_cluster_$corner -cell_name pe_cluster $build/pe_cluster_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/pe_cluster.lef
    write_verilog $build/pe_cluster.v
}
