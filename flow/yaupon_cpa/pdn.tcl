# yaupon_cpa power grid

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(YAUPON_BUILD)/2_floorplan.odb
set block [ord::get_db_block]

# supply nets
# The SRAMs' supply pins are vccd1 and vssd1, the partitions' VDD and VSS.
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# Strap ends reach the die edges, where supply enters: met5 on the west and east edges, met4 on the south
# edge and, in the SRAM channels, on the north edge.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros
# The met5 straps pass over the SRAMs and partitions and drop onto their met4 rings and straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}

pdngen
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# supply entry points
# Each strap end on a die edge is a sign-off source, written out for the sign-off configuration.
set sources [open $::env(YAUPON_BUILD)/power_sources.toml w]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
foreach name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met4 met5}} continue
            set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
            if {$layer eq "met5" && $x1 == [$die xMin]} { lappend points [list met5 [expr {$x1 + 800}] [expr {($y1 + $y2) / 2}]] }
            if {$layer eq "met5" && $x2 == [$die xMax]} { lappend points [list met5 [expr {$x2 - 800}] [expr {($y1 + $y2) / 2}]] }
            if {$layer eq "met4" && $y1 == [$die yMin]} { lappend points [list met4 [expr {($x1 + $x2) / 2}] [expr {$y1 + 800}]] }
            if {$layer eq "met4" && $y2 == [$die yMax]} { lappend points [list met4 [expr {($x1 + $x2) / 2}] [expr {$y2 - 800}]] }
        }
    }
    set points [lsort -integer -index 2 [lsort -integer -index 1 [lsort -unique $points]]]
    set entries [lmap point [lsort -index 0 $points] {
        format {["%s", %.2f, %.2f]} [lindex $point 0] [expr {[lindex $point 1] / double($dbu)}] [expr {[lindex $point 2] / double($dbu)}]
    }]
    puts $sources "sources.$name = \[[join $entries {, }]\]"
    puts "$name: [llength $entries] sources on the die edges"
}
close $sources

write_db $::env(YAUPON_BUILD)/3_pdn.odb
