# pe_cluster placement: timing-driven global placement, electrical repair and legalization

source [file join [file dirname [info script]] common.tcl]
open_stage $build/4_scan.odb
read_sdc $root/constraints/pe_cluster_flow.sdc

# global placement
# Timing-driven placement keeps the buffers and sizes of its own repair; the
# slews and loads that it leaves over the kit's limits are mended afterwards.
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
repair_design

# legalization
# A tie cell abutting some cells breaks the kit's npc.2 rule, so it keeps a site free either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# Repair buffers come without supply connections until the rules are applied again.
global_connect

write_db $build/5_place.odb

# image, without the supply straps
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/pe_cluster_place.png
