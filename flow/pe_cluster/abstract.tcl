# pe_cluster views for the top: LEF, netlist, and Liberty and SPEF for one corner a session

source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
open_stage $build/[dict get {final final.odb place 5_spares.odb} $stage] $corner

# constraints for the view
# write_timing_model would count the clock port's driving cell into every arc,
# and the top adds its own drivers and uncertainty, so the view is written
# without them. Scan enable and test mode stay free, so that the view keeps
# their arcs for the top's scan mode.
if {$stage eq "final"} {
    set ::clock_tree_built 1
}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $root/constraints/pe_cluster_flow.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_clock_uncertainty 0 [get_clocks clk]

# parasitics
# The routed view is extracted with the kit's rules for the corner's RC.
if {$stage eq "final"} {
    set rc [dict get {slow max typ nom fast min} $corner]
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    write_spef $build/pe_cluster_$corner.spef
    read_spef $build/pe_cluster_$corner.spef
} else {
    estimate_parasitics -placement
}

# base view
# write_timing_model sets the derates aside, times every port at a slew of 0
# and keeps only the latest arrival of a clock-to-output arc, which leaves the
# view optimistic against flat timing. Its ports, pin loads, clock tree arcs
# and load tables are kept, and the values of its arcs are replaced below.
set lib $build/pe_cluster_$corner.lib
write_timing_model -library_name pe_cluster_$corner -cell_name pe_cluster $lib.base
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/pe_cluster.lef
    write_verilog $build/pe_cluster.v
}
set in [open $lib.base]
set base [read $in]
close $in
if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} $base -> loads]} {
    error "$lib.base: no load template"
}
set loads [string map {, " "} $loads]

# characterization
# Every port is timed from or to the clock edge at the clock port and without
# load, as write_timing_model times it, at each point of a grid of slews at
# the clock port and at the data inputs. The clock slews start at 0, where
# write_timing_model took its own arcs.
set period [get_property [get_clocks clk] period]
set clock_slews {0.0 0.05 0.1 0.2 0.4 0.8}
set data_slews {0.0 0.05 0.1 0.2 0.4 0.8 1.6}
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_load 0 $outputs

# Slack at a port, empty where no path reaches it
proc port_slack {port side rf} {
    set slack [get_property $port slack_${side}_$rf]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        return ""
    }
    return $slack
}

# Setup and hold by port and input edge, appended in the order of the grid
proc record_checks {setup_name hold_name} {
    global inputs period
    upvar $setup_name setup $hold_name hold
    foreach port $inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set slack [port_slack $port max $rf]
            dict lappend setup $name,$rf [expr {$slack eq "" ? "" : $period - $slack}]
            set slack [port_slack $port min $rf]
            dict lappend hold $name,$rf [expr {$slack eq "" ? "" : -$slack}]
        }
    }
}

# checks
# The top's derates reach the view's delay arcs but not its checks, so the
# checks carry the partition's own derates from its SDC: data late and clock
# early for setup, the reverse for hold.
set derated_setup {}
set derated_hold {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        record_checks derated_setup derated_hold
    }
}

# Without derates and at a slew of 0, the checks must come out as
# write_timing_model's own, which shows that the port delays of the SDC are
# replaced.
unset_timing_derate
set_input_transition 0 [get_ports clk]
set_input_transition 0 $inputs
set plain_setup {}
set plain_hold {}
record_checks plain_setup plain_hold

# clock to output
# These arcs are left without derates, which the top applies to them. Each
# is taken without load at every clock slew and follows the load as
# write_timing_model's table does, by the delay of the cell that drives the
# port. The earliest arrival goes into an arc of its own beside the latest,
# so that the top times hold on it. OpenSTA takes two arcs with the same
# pins, type and condition for one, so the earliest carries an SDF condition
# that is always true.
set arrivals {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach port $outputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set slack [port_slack $port max $rf]
            dict lappend arrivals $name,$rf,max [expr {$slack eq "" ? "" : $period - $slack}]
            dict lappend arrivals $name,$rf,min [port_slack $port min $rf]
        }
    }
}

# Liberty text
proc numbers {values} {
    return [join [lmap value $values {format %.5f $value}] ", "]
}

proc table {indent kind template index_1 index_2 rows} {
    set text "$indent$kind\($template) \{\n"
    append text "$indent  index_1(\"[numbers $index_1]\");\n"
    append text "$indent  index_2(\"[numbers $index_2]\");\n"
    set lines [lmap row $rows {string cat \" [numbers $row] \"}]
    append text "$indent  values([join $lines ", \\\n$indent         "]);\n"
    append text "$indent\}\n"
    return $text
}

# A flat list of grid values as rows of the given length
proc rows {values length} {
    set rows {}
    for {set i 0} {$i < [llength $values]} {incr i $length} {
        lappend rows [lrange $values $i [expr {$i + $length - 1}]]
    }
    return $rows
}

# Linear interpolation of a one-dimensional table, held at its ends
proc interpolate {index values x} {
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Each table of a timing group as {kind template index values}
proc group_tables {lines} {
    set tables {}
    set text [join $lines " "]
    foreach {- kind template body} [regexp -all -inline {(\w+)\((\w+)\) \{([^\}]*)\}} $text] {
        set index {}
        regexp {index_1\("([^"]*)"\)} $body -> index
        regexp {values\("([^"]*)"\)} $body -> values
        lappend tables [list $kind $template [string map {, " "} $index] [string map {, " "} $values]]
    }
    return $tables
}

# rewrite
set base [split $base "\n"]
set text {}
set pin ""
set capacitance 0
set check_template check_by_clock_and_data_slew
set delay_template delay_by_clock_slew_and_load
set templates_added 0
for {set i 0} {$i < [llength $base]} {incr i} {
    set line [lindex $base $i]

    # Templates go ahead of the first type or cell group.
    if {!$templates_added && [regexp {^\s*(type|cell)\s*\(} $line]} {
        append text "  lu_table_template($check_template) \{\n"
        append text "    variable_1 : related_pin_transition;\n"
        append text "    variable_2 : constrained_pin_transition;\n"
        append text "    index_1(\"[numbers $clock_slews]\");\n"
        append text "    index_2(\"[numbers $data_slews]\");\n"
        append text "  \}\n"
        append text "  lu_table_template($delay_template) \{\n"
        append text "    variable_1 : input_net_transition;\n"
        append text "    variable_2 : total_output_net_capacitance;\n"
        append text "    index_1(\"[numbers $clock_slews]\");\n"
        append text "    index_2(\"[numbers $loads]\");\n"
        append text "  \}\n"
        set templates_added 1
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance
    if {[string trim $line] ne "timing() \{"} {
        append text $line\n
        continue
    }

    # one timing group
    set indent [string range $line 0 [expr {[string first t $line] - 1}]]
    set group {}
    set depth 0
    for {} {$i < [llength $base]} {incr i} {
        set line [lindex $base $i]
        lappend group $line
        incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
        if {$depth == 0} break
    }
    regexp {timing_type : (\w+);} [join $group " "] -> type
    set header "$indent  related_pin : \"clk\";\n$indent  timing_type : $type;\n"
    switch $type {
        setup_rising - hold_rising {
            set derated [dict get {setup_rising derated_setup hold_rising derated_hold} $type]
            set plain [dict get {setup_rising plain_setup hold_rising plain_hold} $type]
            append text "${indent}timing() \{\n$header"
            foreach table [group_tables $group] {
                lassign $table kind template index values
                set rf [dict get {rise_constraint rise fall_constraint fall} $kind]
                set grid [dict get [set $derated] $pin,$rf]
                set own [lindex [dict get [set $plain] $pin,$rf] 0]
                if {"" in $grid || $own eq ""} {
                    error "$pin: no $rf $type path to characterize"
                }
                if {abs($own - $values) > 0.001} {
                    error "$pin: $rf $type of [format %.4f $own] ns against write_timing_model's $values ns"
                }
                append text [table "$indent  " $kind $check_template $clock_slews $data_slews \
                    [rows $grid [llength $data_slews]]]
            }
            append text "$indent\}\n"
        }
        rising_edge {
            set tables [group_tables $group]
            foreach side {max min} {
                append text "${indent}timing() \{\n$header"
                if {$side eq "min"} {
                    append text "$indent  sdf_cond : \"1'b1\";\n"
                }
                foreach table $tables {
                    lassign $table kind template index values
                    if {![string match cell_* $kind]} {
                        append text "$indent  $kind\($template) \{\n"
                        append text "$indent    index_1(\"[numbers $index]\");\n"
                        append text "$indent    values(\"[numbers $values]\");\n"
                        append text "$indent  \}\n"
                        continue
                    }
                    set rf [dict get {cell_rise rise cell_fall fall} $kind]
                    set grid [dict get $arrivals $pin,$rf,$side]
                    set latest [lindex [dict get $arrivals $pin,$rf,max] 0]
                    if {"" in $grid} {
                        error "$pin: no $rf $side path from the clock to characterize"
                    }
                    set own [interpolate $index $values $capacitance]
                    if {abs($own - $latest) > 0.002} {
                        error "$pin: $rf arrival of [format %.4f $latest] ns against write_timing_model's [format %.4f $own] ns"
                    }
                    set table_rows {}
                    foreach arrival $grid {
                        lappend table_rows [lmap value $values {expr {$value + $arrival - $latest}}]
                    }
                    append text [table "$indent  " $kind $delay_template $clock_slews $index $table_rows]
                }
                append text "$indent\}\n"
            }
        }
        default {
            append text [join $group \n]\n
        }
    }
}
set out [open $lib.new w]
puts -nonewline $out [string trimright $text \n]\n
close $out
file rename -force $lib.new $lib
file delete $lib.base
