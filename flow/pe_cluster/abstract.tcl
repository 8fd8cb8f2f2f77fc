# pe_cluster views for the top: LEF, and Liberty for one corner a session

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
open_stage $build/5_place.odb $corner

# constraints for the view
# write_timing_model would count the clock port's driving cell into every arc,
# and the top adds its own drivers, derates and uncertainty, so the view is
# written without any of them. Scan enable and test mode stay free, so that
# the view keeps their arcs for the top's scan mode.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $root/constraints/pe_cluster_flow.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]
estimate_parasitics -placement

write_timing_model -library_name pe_cluster_$corner -cell_name pe_cluster $build/pe_cluster_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/pe_cluster.lef
}
