# pe_cluster: paths and session set-up shared by the stages

set flow_dir [file dirname [file normalize [info script]]]
set root [file normalize $flow_dir/../..]
set build [file normalize $::env(PE_CLUSTER_BUILD)]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
    slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    typ $lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
    fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

set_thread_count $::env(THREADS)

proc open_stage {database {corners {slow fast}}} {
    global corner_libs platform
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [dict get $corner_libs $corner]
    }
    read_db $database
    source $platform/setRC.tcl

    # The probe cells carry shapes on every layer and the lpflow cells serve
    # power domains, so repair must not use them, as in the kit's own flow.
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal met1-met4 -clock met3-met4
    }
}
