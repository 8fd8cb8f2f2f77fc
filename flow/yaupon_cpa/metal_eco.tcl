# yaupon_cpa metal-only ECO: a patch of pin connections on a released routed database

source [file join [file dirname [info script]] common.tcl]
read_views
set start $::env(METAL_ECO_START)
set patch $::env(METAL_ECO_PATCH)
set out $::env(METAL_ECO_BUILD)
set check_only [expr {[info exists ::env(METAL_ECO_CHECK)] && $::env(METAL_ECO_CHECK)}]
set top_layer [expr {[info exists ::env(METAL_ECO_TOP_LAYER)] ? $::env(METAL_ECO_TOP_LAYER) : "met4"}]
set reports $out/reports
file mkdir $reports
foreach path [list $start $patch] {
    if {![file isfile $path]} { error "metal ECO: missing file $path" }
}
read_db $start
set_layers
set block [ord::get_db_block]

# start state
proc cell_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
# A wire as its encoding, which a route that leaves it alone keeps word for word
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set text {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend text [$wire getOpcode $index] [$wire getData $index]
    }
    return $text
}
set start_cells [cell_state]
set start_pins [dict create]
set start_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
    dict set start_wires [$net getName] [wire_text $net]
}
puts "Start database $start: [dict size $start_cells] cells, [dict size $start_pins] signal and clock nets"

# The incremental router sees every connection that the patch changes.
if {!$check_only} {
    set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
    global_route -start_incremental
}

# patch
# Names are the database's. A bus bit may also be written without the backslashes that the
# database keeps before its brackets.
proc find_named {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\[ \\\[ \] \\\]} $name]] {
        set found [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
        if {$found ne "NULL"} { return $found }
    }
    return ""
}
proc is_spare {inst} {
    return [regexp {^spare_\d+_} [$inst getName]]
}
proc spare_tie_net {inst} {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} { return "" }
    return [find_named net ${group}_low]
}
proc is_driver {iterm} {
    return [expr {[$iterm getIoType] in {OUTPUT INOUT}}]
}
proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[is_driver $iterm]} { lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [$bterm getName] }
    }
    return $drivers
}

# A spare cell and its tie net are dont_touch, which odb enforces on every connection, so the
# flag is lifted for each change and set again after it.
proc change_connection {iterm net} {
    set inst [$iterm getInst]
    set held [list $inst [$iterm getNet] $net]
    set flags {}
    foreach object $held {
        if {$object eq "" || $object eq "NULL"} continue
        lappend flags $object [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {$net ne ""} { $iterm connect $net }
    foreach {object flag} $flags {
        $object setDoNotTouch $flag
    }
}

set statements {}
set file [open $patch]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $words]} { lappend statements [list $number $words] }
}
close $file
if {![llength $statements]} { error "patch $patch: no statement" }

set cell_words {
    add create insert cell instance place unplace remove delete destroy move flip orient
    resize size swap_master replace_cell
}
set new_nets {}
set disconnected {}
foreach statement $statements {
    lassign $statement number words
    set where "patch [file tail $patch] line $number"
    set keyword [lindex $words 0]
    if {$keyword in $cell_words} {
        error "$where: '$keyword' would create, remove, move or resize a cell, and a metal-only patch only reconnects pins"
    }
    set arity [dict create net 2 disconnect 3 connect 4]
    if {![dict exists $arity $keyword]} {
        error "$where: unknown statement '$keyword' (net, disconnect and connect are known)"
    }
    if {[llength $words] != [dict get $arity $keyword]} {
        error "$where: '$keyword' takes [expr {[dict get $arity $keyword] - 1}] names, not [expr {[llength $words] - 1}]"
    }
    if {$keyword eq "net"} {
        set name [lindex $words 1]
        if {[find_named net $name] ne ""} { error "$where: net $name exists already" }
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        lappend new_nets $net
        puts "$where: new net $name"
        continue
    }

    lassign $words - inst_name pin_name net_name
    set inst [find_named inst $inst_name]
    if {$inst eq ""} { error "$where: no cell $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "$where: cell $inst_name ([[$inst getMaster] getName]) has no pin $pin_name" }
    if {[$iterm getSigType] in {POWER GROUND}} { error "$where: $inst_name/$pin_name is a supply pin" }
    set pin [$inst getName]/$pin_name
    set current [$iterm getNet]
    set output [is_driver $iterm]

    # A spare's output that the start database connects is in use by an earlier fix.
    if {[is_spare $inst] && $output} {
        dict for {name pins} $start_pins {
            if {[list [$inst getName] $pin_name] in $pins} {
                error "$where: spare output $pin is already used, by net $name"
            }
        }
    }

    if {$keyword eq "disconnect"} {
        if {$current eq "NULL"} { error "$where: $pin is not connected" }
        set tie [expr {[is_spare $inst] && !$output ? [spare_tie_net $inst] : ""}]
        change_connection $iterm $tie
        lappend disconnected $iterm
        puts "$where: $pin off [$current getName][expr {$tie ne "" ? ", back on [$tie getName]" : ""}]"
        continue
    }

    set net [find_named net $net_name]
    if {$net eq ""} { error "$where: no net $net_name (a new one is declared with 'net $net_name' first)" }
    if {[$net getSigType] in {POWER GROUND}} { error "$where: [$net getName] is a supply net" }
    if {$current ne "NULL"} {
        if {$current eq $net} { error "$where: $pin is on [$net getName] already" }
        if {!([is_spare $inst] && !$output && $current eq [spare_tie_net $inst])} {
            error "$where: $pin is on [$current getName]; disconnect it first"
        }
    }
    if {$output && [llength [net_drivers $net]]} {
        error "$where: [$net getName] is driven by [join [net_drivers $net] ", "] already"
    }
    change_connection $iterm $net
    puts "$where: $pin on [$net getName][expr {$current ne "NULL" ? ", off [$current getName]" : ""}]"
}

# patch result
foreach iterm $disconnected {
    if {[$iterm getNet] eq "NULL" && ![is_driver $iterm]} {
        error "patch [file tail $patch]: input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
}
foreach net $new_nets {
    if {[$net getTermCount] < 2} {
        error "patch [file tail $patch]: new net [$net getName] has [$net getTermCount] pins"
    }
}
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    set drivers [net_drivers $net]
    set loads [expr {[$net getTermCount] - [llength $drivers]}]
    if {[llength $drivers] > 1} {
        error "patch [file tail $patch]: net $name has [llength $drivers] drivers, [join $drivers ", "]"
    }
    if {$loads && ![llength $drivers]} {
        error "patch [file tail $patch]: net $name has $loads loads and no driver"
    }
    lappend changed $net
}
if {![llength $changed]} { error "patch [file tail $patch]: no net changes" }
puts "Nets whose pins change: [llength $changed]"
foreach net $changed {
    puts [format "  %-40s %s" [$net getName] [join [lmap pin [net_pins $net] {join $pin /}] " "]]
}
if {$check_only} {
    puts "Patch [file tail $patch] checked, not routed"
    exit
}

# access vias
# A net routed again may reach a pin that it keeps at another access point, and the via's li1 pad
# then moves with it. Where the pad reaches past the pin's own li1, as on the pins of a spare flop,
# the li1 mask changes, so after the route such a via goes back to the start's place, joined by a
# met1 jog along the pin. The start's access vias are taken here, before the wires go.
proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer x0 y0 x1 y1
        foreach b $second {
            lassign $b other u0 v0 u1 v1
            if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} { return 1 }
        }
    }
    return 0
}
# A pin's shapes on the die; the rows give standard cells these four orientations only.
proc pin_boxes {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    set signs [dict get {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} $orient]
    lassign $signs sx sy
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set x0 [expr {$x + $sx * [$box xMin]}]
            set x1 [expr {$x + $sx * [$box xMax]}]
            set y0 [expr {$y + $sy * [$box yMin]}]
            set y1 [expr {$y + $sy * [$box yMax]}]
            lappend boxes [list [$layer getName] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
    }
    return $boxes
}
# A wire as its paths, each with its opcodes and the boxes that it draws
proc wire_paths {net} {
    set wire [$net getWire]
    # The decoder gives no rectangle to Tcl, so each patch's offsets come from the wire's own data:
    # opcode 14 with the first offset, then three operands.
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set ops {}
    while {[set op [$decoder next]] != 12} {
        switch $op {
            0 {
                if {[llength $ops]} { lappend paths $ops }
                set ops [list [list path [$decoder getLayer] [$decoder getWireType]]]
            }
            4 { lappend ops [list point {*}[$decoder getPoint]] }
            5 { lappend ops [list point_ext {*}[$decoder getPoint_ext]] }
            7 { lappend ops [list tech_via [$decoder getTechVia]] }
            8 {
                lappend ops [list rect {*}[lindex $rects 0]]
                set rects [lrange $rects 1 end]
            }
            default { error "metal ECO: net [$net getName] has wire opcode $op, which the via check does not take" }
        }
    }
    if {[llength $ops]} { lappend paths $ops }

    set drawn {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set boxes {}
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                foreach box [[$shape getTechVia] getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$point getX]}] \
                        [expr {[$box yMin] + [$point getY]}] [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        lappend drawn $boxes
    }
    if {[llength $drawn] != [llength $paths]} {
        error "metal ECO: net [$net getName] decodes to [llength $paths] paths and draws [llength $drawn]"
    }
    return [list $paths $drawn]
}
# Paths written again, opcode for opcode, as the net's new wire
proc write_paths {net paths} {
    set flag [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        foreach op $path {
            switch [lindex $op 0] {
                path { $encoder newPath [lindex $op 1] [lindex $op 2] }
                point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
                point_ext { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
                tech_via { $encoder addTechVia [lindex $op 1] }
                rect { $encoder addRect {*}[lrange $op 1 4] }
            }
        }
    }
    $encoder end
    $net setDoNotTouch $flag
}
# The single-via paths from li1 up, each with its place, its via and its li1 pad
proc access_vias {net} {
    lassign [wire_paths $net] paths drawn
    set vias {}
    set index 0
    foreach path $paths boxes $drawn {
        if {[llength $path] == 3 && [lindex $path 2 0] eq "tech_via" && [[lindex $path 0 1] getName] eq "li1"} {
            lappend vias [list $index [lindex $path 1 1] [lindex $path 1 2] [lindex $path 2 1] \
                [lsearch -inline -index 0 $boxes li1]]
        }
        incr index
    }
    return $vias
}
proc box_inside {box boxes} {
    lassign $box layer x0 y0 x1 y1
    foreach other $boxes {
        lassign $other name u0 v0 u1 v1
        if {$name eq $layer && $u0 <= $x0 && $x1 <= $u1 && $v0 <= $y0 && $y1 <= $v1} { return 1 }
    }
    return 0
}
set start_access [dict create]
foreach net $changed {
    if {[$net getWire] ne "NULL"} { dict set start_access [$net getName] [access_vias $net] }
}

# routing
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set kept {}
foreach net $changed {
    if {[$net getTermCount]} {
        lappend kept $net
    } else {
        puts "Net [$net getName] has no pins left and is removed"
        odb::dbNet_destroy $net
    }
}
set changed $kept
set changed_names [lmap net $changed {$net getName}]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# The detailed router also rips up neighbours of a new route, whatever their wire type or
# dont_touch: a 2 mm connection on release 1.4 moved two of them. Every other routed net is held as
# special wiring of its own shapes for the route, without its guides, and gets its wire and guides
# back after it.
proc hold_wires {keep} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $keep} continue
        set shapes {}
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set point [$path_shape cget -point]
                    lappend shapes [list $via [$point getX] [$point getY]]
                } else {
                    lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        $wire detach
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            odb::dbSBox_create $special {*}$shape NONE
        }
        $net setSpecial
        lappend held [list $net $wire $guides]
    }
    return $held
}
proc release_wires {held} {
    foreach item $held {
        lassign $item net wire guides
        $net destroySWires
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper at_term
            set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $at_term
        }
    }
}
set held [hold_wires $changed_names]
puts "Nets held for the route: [llength $held]"

# No cell may be added, so a new route that breaks the antenna rule can only hop layers. Jumpers go
# into the new global routes ahead of detailed routing, which the repair takes as its source only
# while no other net has a regular wire. The margin keeps the detailed route, which runs longer than
# its guide, under the rule. The repair writes guides for every net, and the held ones lose theirs
# again before the route.
repair_antennas -jumper_only -iterations 3 -ratio_margin 20
foreach item $held {
    [lindex $item 0] clearGuides
}

# The router writes its pin access back over the start's, and crashed doing so (a segmentation
# fault in its access point update) while other nets were held. The start's access points are
# cleared, so that it computes them afresh for every cell.
set masters [dict create]
set last_access -1
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    set last_access [expr {max($last_access, [$inst getPinAccessIdx])}]
    $inst setPinAccessIdx -1
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            for {set index 0} {$index <= $last_access} {incr index} { $mpin clearPinAccess $index }
        }
    }
}
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

detailed_route -output_drc $reports/drc.rpt -droute_end_iter 40 -verbose 1
release_wires $held

# Access vias whose li1 pad would change go back to the start's places.
set met1 [[ord::get_db_tech] findLayer met1]
set li1 [[ord::get_db_tech] findLayer li1]
foreach net $changed {
    set name [$net getName]
    if {![dict exists $start_access $name] || [$net getWire] eq "NULL"} continue
    set start_vias [dict get $start_access $name]
    set now_vias [access_vias $net]
    set paths [lindex [wire_paths $net] 0]
    set moved 0
    foreach iterm [$net getITerms] {
        set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {$pin ni [dict get $start_pins $name]} continue
        set boxes [pin_boxes $iterm]
        set before [lmap via $start_vias {expr {[boxes_touch [list [lindex $via 4]] $boxes] ? $via : [continue]}}]
        set after [lmap via $now_vias {expr {[boxes_touch [list [lindex $via 4]] $boxes] ? $via : [continue]}}]
        if {[lmap via $before {lrange $via 1 3}] eq [lmap via $after {lrange $via 1 3}]} continue
        if {[llength [lmap via [concat $before $after] {expr {[box_inside [lindex $via 4] $boxes] ? [continue] : 1}}]] == 0} continue
        set where [join $pin /]
        if {[llength $before] != 1 || [llength $after] != 1} {
            error "metal ECO: net $name reaches $where through [llength $after] vias against [llength $before], and li1 changes"
        }
        lassign [lindex $before 0] - x0 y0 via
        lassign [lindex $after 0] index x1 y1
        if {$x0 != $x1 && $y0 != $y1} {
            error "metal ECO: net $name reaches $where at ($x1 $y1) against ($x0 $y0), off line, and li1 changes"
        }
        lset paths $index [list [list path $met1 ROUTED] [list point $x1 $y1] [list point $x0 $y0]]
        lappend paths [list [list path $li1 ROUTED] [list point $x0 $y0] [list tech_via $via]]
        puts "Net $name: access via on $where moved back from ($x1 $y1) to ($x0 $y0)"
        incr moved
    }
    if {$moved} {
        write_paths $net $paths
        if {[lindex [wire_paths $net] 0] ne $paths} { error "metal ECO: net $name does not decode as written" }
    }
}

# route checks
set file [open $reports/drc.rpt]
set violations [regexp -all {violation type:} [read $file]]
close $file
if {$violations} { error "metal ECO: $violations routing violations, listed in $reports/drc.rpt" }
set antennas [check_antennas -report_file $reports/antennas.rpt]
puts "Antenna violations after the route: $antennas"
if {$antennas} {
    error "metal ECO: $antennas antenna violations remain after layer hops ($reports/antennas.rpt); no diode may be added"
}

set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : ""}]
    if {[wire_text $net] eq $before} continue
    if {$name ni $changed_names} { error "metal ECO: net $name is not in the patch but was routed again" }
    lappend rerouted $name
}
foreach net $changed {
    if {[$net getTermCount] > 1 && [$net getWire] eq "NULL"} { error "metal ECO: net [$net getName] has no route" }
}
set cells [cell_state]
if {[dict size $cells] != [dict size $start_cells]} {
    error "metal ECO: [dict size $cells] cells against [dict size $start_cells] in the start database"
}
dict for {name state} $start_cells {
    if {![dict exists $cells $name] || [dict get $cells $name] ne $state} {
        error "metal ECO: cell $name changed from $state to [expr {[dict exists $cells $name] ? [dict get $cells $name] : "nothing"}]"
    }
}
puts "Nets routed again: [llength $rerouted] ([join $rerouted ", "])"
puts "Cells, fill included, as in the start database: [dict size $cells]"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on extracted parasitics
# Extraction reorders the wires of the database that it reads, so each database is extracted in a
# session of its own, and each mode is timed in another, as the flat check times a level alone.
proc run_session {log script args} {
    set file [open $log.tcl w]
    puts $file $script
    close $file
    if {[catch {exec env {*}$args openroad -no_init -no_splash -threads $::env(THREADS) -exit $log.tcl > $log 2>@1}]} {
        error "metal ECO: session $log.tcl failed:\n[exec tail -5 $log]"
    }
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set modes {func scan bist}
set views [list [list $::env(KIT_DIR)/${sram_master}_TT_1p8V_25C.lib $::env(PE_CLUSTER_VIEWS)/pe_cluster_slow.lib] \
    [list $::env(KIT_DIR)/${sram_master}_TT_1p8V_25C.lib $::env(PE_CLUSTER_VIEWS)/pe_cluster_fast.lib]]
foreach {tag database} [list start $start patched $out/final.odb] {
    set script "read_db $database\n"
    foreach {corner rc} {slow max fast min} {
        append script "extract_parasitics -ext_model_file $rules.$rc.calibre\nwrite_spef $reports/${tag}_$corner.spef\n"
    }
    run_session $reports/${tag}_extract.log $script
    foreach mode $modes {
        run_session $reports/${tag}_$mode.log "source $::env(YAUPON_ROOT)/scripts/level_export.tcl" \
            EXPORT_ODB=$database EXPORT_MODE=$mode EXPORT_SDC=$::env(YAUPON_ROOT)/constraints/yaupon_cpa_$mode.sdc \
            EXPORT_FIGURES=$reports/${tag}_$mode.fig EXPORT_SPEF=$reports/${tag}_%CORNER%.spef EXPORT_PROPAGATED=1 \
            EXPORT_LIBS_SLOW=[lindex $views 0] EXPORT_LIBS_FAST=[lindex $views 1]
    }
}
set table [list [format "%-5s %-6s %-5s %10s %10s %10s %10s" mode check corner "start WNS" "WNS" "start TNS" "TNS"]]
foreach mode $modes {
    foreach tag {start patched} {
        set file [open $reports/${tag}_$mode.fig]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^yaupon_cpa (\S+) (setup|hold) (slow|fast) (\S+) (\S+)$} $line -> - check corner worst total]} {
                dict set figures $mode $check $corner $tag [list $worst $total]
            }
        }
        close $file
    }
    foreach {check corner} {setup slow hold fast} {
        if {![dict exists $figures $mode $check $corner start] || ![dict exists $figures $mode $check $corner patched]} {
            error "metal ECO: no $check figure at $corner in mode $mode"
        }
        lassign [dict get $figures $mode $check $corner start] start_worst start_total
        lassign [dict get $figures $mode $check $corner patched] worst total
        lappend table [format "%-5s %-6s %-5s %10.4f %10.4f %10.4f %10.4f" $mode $check \
            [dict get {slow ss fast ff} $corner] $start_worst $worst $start_total $total]
    }
}
set file [open $reports/timing.txt w]
puts $file [join $table "\n"]
close $file
puts "\nTiming, extracted, start against patched (ns)\n[join $table "\n"]"
