# pe_cluster power grid: met1 rails and met4 straps, which are the supply pins

source [file join [file dirname [info script]] common.tcl]
open_stage $build/2_floorplan.odb

# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# grid
# The straps reach the die edge and are the block's pins; the top crosses them
# with its met5 straps, so nothing here goes above met4.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
pdngen

# The rails end on the die edge, where pdngen makes them part of the supply
# pins too. Only the straps are supply pins, so the rails' pin shapes go.
foreach net {VPWR VGND} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "met4"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

write_db $build/3_pdn.odb
