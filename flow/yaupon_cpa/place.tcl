# yaupon_cpa placement

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(YAUPON_BUILD)/4_scan.odb
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_flow.sdc
set_layers
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]

# port buffers
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# global placement
global_placement -timing_driven -density 0.6

# repair
estimate_parasitics -placement
repair_design

# legal placement
# conb_1 beside some cells breaks the npc.2 rule, so it gets a site of room on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# Repair buffers come without supply connections until the rules are applied again.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db $::env(YAUPON_BUILD)/5_place.odb
