# Shared procedures of the yaupon_cpa stages

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set partition_master pe_cluster

proc read_views {} {
    set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    set sram $::env(KIT_DIR)/${::sram_master}_TT_1p8V_25C.lib
    define_corners slow fast
    foreach lib [list $cells/sky130_fd_sc_hd__ss_100C_1v60.lib $sram $::env(PE_CLUSTER_VIEWS)/pe_cluster_slow.lib] {
        read_liberty -corner slow $lib
    }
    foreach lib [list $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram $::env(PE_CLUSTER_VIEWS)/pe_cluster_fast.lib] {
        read_liberty -corner fast $lib
    }
}

# Instances of a master, sorted by the number in their name
proc numbered_instances {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp $pattern [$inst getName] -> number]} {
            error "[$inst getName]: a $master that does not match $pattern"
        }
        lappend found [list $number $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc set_layers {} {
    set_routing_layers -signal met1-met5 -clock met3-met5
    set_global_routing_layer_adjustment met1-met5 0.2
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    # Placement estimates take a signal wire RC fitted to sign-off's extraction of the top's long
    # nets at ss (run T17). The kit's met1 figures gave 0.80 ohm and 0.147 fF per routed um on those
    # nets against the extraction's 1.16 ohm and 0.190 fF, so repair before routing buffered for
    # less than the routes have. The estimate follows the Steiner tree, which is shorter than the
    # route, and the fit takes that in as well.
    set_wire_rc -signal -resistance 1.294e-3 -capacitance 2.233e-4
}

# a222oi_1 comes in no larger size. Its function is rebuilt as three nand2_1 and an and3_2, whose
# output is stronger, in place, and placed where the cell was if it was placed.
proc split_a222oi {inst} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set placed [expr {[$inst getPlacementStatus] ne "NONE"}]
    lassign [$inst getLocation] x y
    foreach pin {A1 A2 B1 B2 C1 C2 Y} {
        set net($pin) [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set cells [list [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and3_2] ${name}_and]]
    set and [lindex $cells 0]
    [$and findITerm X] connect $net(Y)
    foreach pair {A B C} {
        set nand [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_1] ${name}_nand_$pair]
        lappend cells $nand
        [$nand findITerm A] connect $net(${pair}1)
        [$nand findITerm B] connect $net(${pair}2)
        set product [odb::dbNet_create $block ${name}_$pair]
        $product setSigType SIGNAL
        [$nand findITerm Y] connect $product
        [$and findITerm $pair] connect $product
    }
    if {$placed} {
        foreach cell $cells {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
    }
}
