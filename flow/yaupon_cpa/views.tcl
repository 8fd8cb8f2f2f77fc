# yaupon_cpa hand-off views at one corner: parasitics, LEF and netlist, then a Liberty view for each mode, each in a session of its own

source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set pvt [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
set partition_corner [dict get {ss slow tt typ ff fast} $corner]
set spef $out/yaupon_cpa_$pvt.spef
set transitions $work/transitions_$pvt.tcl

# views of the corner
# The SRAM has a typical view only. The SDC's SRAM derates stand for its corners, and
# write_timing_model sets every derate aside, so they do not reach this view.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$pvt.lib
read_liberty $::env(KIT_DIR)/${sram_master}_TT_1p8V_25C.lib
read_liberty $::env(PE_CLUSTER_VIEWS)/pe_cluster_$partition_corner.lib
read_db $::env(HANDOFF_ODB)

if {$step eq "parasitics"} {
    if {$corner eq "ss"} {
        write_abstract_lef -bloat_occupied_layers $out/yaupon_cpa.lef
        write_verilog $out/yaupon_cpa.v
    }

    # Extraction takes the kit's rules for the corner's RC. A SPEF given for the corner is taken as it is.
    if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
        file copy -force [string map [list %PVT% $pvt] $::env(HANDOFF_SPEF)] $spef
    } else {
        set rc [dict get {ss max tt nom ff min} $corner]
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        write_spef $spef
    }
    read_spef $spef

    # input transitions
    # The view's input checks are scalar, so they hold for one transition at each input. It is the one that
    # the budget's driver gives at the pin on its own net, which the view cannot hold once the driver is
    # taken out, so it is measured here with the SDC's drivers in place.
    set ::clock_tree_built 1
    read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_func.sdc
    set file [open $transitions.new w]
    set block [ord::get_db_block]
    foreach port [get_ports * -filter "direction==input"] {
        set name [get_full_name $port]
        if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
        foreach edge {rise fall} {
            puts $file [format "set_input_transition -%s %.4f \[get_ports {%s}\]" \
                $edge [get_property $port slew_max_$edge] $name]
        }
    }
    close $file
    file rename -force $transitions.new $transitions
    exit
}

# constraints for the view
# As for the partition's views, the view is written without the ports' drivers, since
# write_timing_model would count the clock port's driver into every arc. It sets the port
# delays, loads and derates aside itself, and the output tables below are measured without
# derates too. Each mode has a view of its own, with its case
# analysis, so that no arc of another mode stays in it. The OCV that sign-off puts on the
# clock reference and on the paths is added to each port's arcs afterwards, by
# scripts/view_offsets.py.
set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $transitions
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]

# write_timing_model builds each output's table from the arrival at the port less the driver's delay
# into the net alone, so the outside load must not be in the arrival. The SPEF is read after the
# loads are set, since its reduced nets keep the load that stood when it was read.
set loads {}
foreach port [get_ports * -filter "direction==output"] {
    dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}
set_load 0 [all_outputs]
read_spef $spef

# The tree's own insertion delay from an ideal edge at clk, for the record beside sign-off's
set mean [mean_clock_arrival clk]
set file [open $work/view_mean_${mode}_$pvt.txt w]
puts $file [format "view_clock_arrival %s %s %.4f" $mode $pvt $mean]
close $file
puts [format "Clock arrival from an ideal edge at clk, %s at %s: %.4f ns" $mode $pvt $mean]

set lib $work/raw/yaupon_cpa_${mode}_$pvt.lib
file mkdir $work/raw
write_timing_model -library_name yaupon_cpa_${mode}_$pvt -cell_name yaupon_cpa $lib

# output tables at the budget's load
# The tables take their slope from the driver alone, which leaves out the resistance of a long port
# wire under the outside load. Each output's delay table is moved by what it misses at the budget's
# load, so that there it gives the arrival through the wire.
proc table_value {index values load} {
    set last [expr {[llength $index] - 1}]
    set i 1
    while {$i < $last && [lindex $index $i] < $load} { incr i }
    set x0 [lindex $index [expr {$i - 1}]]
    set y0 [lindex $values [expr {$i - 1}]]
    return [expr {$y0 + ([lindex $values $i] - $y0) * ($load - $x0) / ([lindex $index $i] - $x0)}]
}

dict for {name load} $loads {
    set_load $load [get_ports $name]
}
read_spef $spef
set file [open $lib]
set text [read $file]
close $file
set table_pattern {cell_%s\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);}
set moved {}
dict for {name load} $loads {
    set start [string first "pin(\"$name\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
        set end [string length $text]
    }
    set block [string range $text $start [expr {$end - 1}]]
    if {$start < 0 || ![regexp {capacitance : ([-0-9.]+);} $block -> capacitance]} {
        error "$lib: no output pin $name"
    }
    foreach edge {rise fall} {
        set path [lindex [find_timing_paths -unconstrained -${edge}_to [get_ports $name] -path_delay max] 0]
        if {$path eq "" || ![regexp [format $table_pattern $edge] $block table index values]} {
            error "$lib: no clock-to-output table or path for the $edge of $name"
        }
        set index [split [string map {" " ""} $index] ,]
        set values [split $values ,]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        set offset [expr {$arrival - [table_value $index $values [expr {$capacitance + $load}]]}]
        lappend moved $offset
        set shifted [join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]
        regsub {values\("[^"]+"\)} $table "values(\"$shifted\")" table_shifted
        set block [string map [list $table $table_shifted] $block]
    }
    set text [string replace $text $start [expr {$end - 1}] $block]
}
set file [open $lib w]
puts -nonewline $file $text
close $file
set moved [lsort -real $moved]
puts [format "Output tables of %s moved by %.1f to %.1f ps" $pvt [expr {1000 * [lindex $moved 0]}] [expr {1000 * [lindex $moved end]}]]
