# pe_cluster clock skew at ss on the routed database, with extracted parasitics, against SKEW_LIMIT

source [file join [file dirname [info script]] common.tcl]
source $root/scripts/clock_skew.tcl
open_stage $build/final.odb slow
set ::clock_tree_built 1
read_sdc $root/constraints/pe_cluster_flow.sdc
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $build/reports/skew_slow.spef
read_spef $build/reports/skew_slow.spef
clock_skew clk slow $::env(SKEW_LIMIT)
