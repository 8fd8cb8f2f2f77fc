# yaupon_cpa floorplan

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# own cells
set own 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr own }
}
puts "Own cells after synthesis: $own"

# a222oi_1
# Its output reaches 0.5 ns of slew at ss into 4 fF, and on the op link's decode repair put three
# small buffers behind each of the three, 0.8 ns on the path into u_op_issue/head_decode that missed
# setup by 0.34 ns (run T19). Each one is rebuilt from stronger cells before placement. Leaving the
# cell out of synthesis instead changed the mapping of the whole top, and the CRC update then missed
# setup by 0.48 ns (run T20).
set split 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__a222oi_1"} {
        split_a222oi $inst
        incr split
    }
}
puts "a222oi_1 cells rebuilt: $split"

# die and core
# The SRAM row sets the width: eight slots of 743.36 um, each a 60.26 um channel and a 683.10 um SRAM,
# 5,946.88 um in all. Partition p sits at x0 + 1,486.72 p, where x0 is SRAM 0's channel start plus
# 14.95 um, which leaves 29.90 um between partitions and 14.95 um outside the outer two. x0 must be a
# multiple of the met4 pitch (0.92 um), because the abstract's met4 tracks start 0.46 um from its
# origin as the top's do. The core starts 0.23 um west of SRAM 0's channel, which puts it on the
# 0.46 um site grid, and ends 0.23 um east of SRAM 7: 5,947.34 um or 12,929 sites. With x0 = 41.40
# (45 met4 pitches) the core spans 26.22 to 5,973.56 um and the die 0 to 5,999.78 um, so the die
# centre, 2,999.89 um, is also the centre of the channel between partitions 1 and 2.
# The height is a fifth of the width. The SRAMs sit flush with the core's north edge, because rows
# beside a macro that are shorter than 14 um get no tap. SRAM tops about 0.8 um above a line of the
# 6.9 um global-routing grid route, where tops 2.5 or 3.6 um above one overflow. The edge must also be
# a row boundary (a multiple of 2.72 um from the die origin), and near 1.2 mm the one that fits is
# 1,166.88 um (429 rows, 169 x 6.9 + 0.78). The core's south edge is 10 rows up (27.20 um), and the
# die is 1,200.00 um high.
set slot 743.36
set channel 60.26
set partition_pitch 1486.72
set partition_inset 14.95
set x0 41.40
set core_llx [expr {$x0 - $partition_inset - 0.23}]
set core_urx [expr {$core_llx + 8 * $slot + 0.46}]
set die_width [expr {$core_urx + $core_llx}]
set core_lly [expr {10 * 2.72}]
set core_ury [expr {429 * 2.72}]
set die_height 1200.00
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_layers

# SRAMs along the north core edge
set srams [numbered_instances $sram_master {^u_mem_(\d+)/u_macro$}]
if {[llength $srams] != 8} { error "[llength $srams] SRAMs, expected 8" }
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double([$block getDbUnitsPerMicron])}]
set sram_bottom [expr {$core_ury - $sram_height}]
set channel_starts {}
foreach inst $srams {
    regexp {u_mem_(\d+)} [$inst getName] -> k
    set start [expr {$x0 - $partition_inset + $k * $slot}]
    lappend channel_starts $start
    $inst setOrient R0
    $inst setLocation [microns [expr {$start + $channel}]] [microns $sram_bottom]
    $inst setPlacementStatus FIRM
}

# partitions, 160 um below the SRAMs on a row boundary
# The band between them carries every row word between the lanes and the loader and reader at the
# centre. At 100 um its middle could not be routed (run T3), so it takes 60 um of the south band,
# which holds little logic.
set partitions [numbered_instances $partition_master {^u_cluster_(\d+)$}]
if {[llength $partitions] != 4} { error "[llength $partitions] partitions, expected 4" }
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
set partition_height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
set rows [expr {int(floor(($sram_bottom - 160.0 - $partition_height - $core_lly) / 2.72))}]
set partition_y [expr {$core_lly + 2.72 * $rows}]
set met4 [$block findTrackGrid [[ord::get_db_tech] findLayer met4]]
set first_track [lindex [$met4 getGridX] 0]
foreach inst $partitions {
    regexp {u_cluster_(\d+)} [$inst getName] -> p
    set x [expr {$x0 + $p * $partition_pitch}]
    if {([microns $x] + [microns 0.46] - $first_track) % [microns 0.92] != 0} {
        error "[$inst getName] at $x um is off the met4 tracks"
    }
    $inst setOrient R0
    $inst setLocation [microns $x] [microns $partition_y]
    $inst setPlacementStatus FIRM
}
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" $die_width $die_height \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $core_llx $core_lly]
puts [format "SRAM bottoms at %.2f um, partitions %.2f um wide from %.2f to %.2f um, band %.2f um" $sram_bottom \
    $partition_width $partition_y [expr {$partition_y + $partition_height}] \
    [expr {$sram_bottom - $partition_y - $partition_height}]]

# rows and taps
# Rows shorter than 14 um, west of partition 0 and east of partition 3, are removed rather than left without a tap.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# soft blockages
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
    $blockage setSoft
}

# The partition channels carry the crossing nets only, so the placer keeps logic out of them and
# leaves room for repair buffers.
for {set p 0} {$p < 3} {incr p} {
    set west [expr {$x0 + $p * $partition_pitch + $partition_width}]
    soft_blockage $west $partition_y [expr {$x0 + ($p + 1) * $partition_pitch}] [expr {$partition_y + $partition_height}]
}

# Logic in the SRAM channels would crowd the mouths where the address and control nets enter.
foreach start $channel_starts {
    soft_blockage [expr {$start < $core_llx + 1 ? $core_llx : $start}] $sram_bottom [expr {$start + $channel}] $core_ury
}

# pins
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    return $names
}

set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer met2 -location [list $centre 0.5] -pin_size {0.28 1.0}
set_io_pin_constraint -pin_names [ports_matching {pix_*}] \
    -region top:[expr {$centre - 30}]-[expr {$centre + 30}]
set_io_pin_constraint -pin_names [ports_matching {op_* status_* res_* rst_n}] \
    -region bottom:[expr {$centre - 110}]-[expr {$centre + 110}]
set_io_pin_constraint -pin_names [ports_matching {scan_* test_mode bist_*}] \
    -region left:$partition_y-[expr {$sram_bottom}]
place_pins -hor_layers met3 -ver_layers met2

# tie cells
# Synthesis leaves a buffer behind each constant output of a kept module. Those buffers go, so that every
# load gets a tie cell of its own rather than a net across the strip.
set constant_buffers {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            lappend constant_buffers [$inst getName]
        }
    }
}
puts "Buffers on constants: [llength $constant_buffers]"
if {[llength $constant_buffers]} {
    remove_buffers {*}$constant_buffers
}
set tie_lib [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout $tie_lib/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout $tie_lib/sky130_fd_sc_hd__conb_1/HI

write_db $::env(YAUPON_BUILD)/2_floorplan.odb
