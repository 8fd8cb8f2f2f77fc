# One level alone for the flat checks: netlist, parasitics and its own slack in one mode

# An environment variable, or the default when one is given
proc input {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {![llength $args]} {
        error "$name is not set"
    }
    return [lindex $args 0]
}

proc existing {path} {
    if {![file exists $path]} {
        error "missing file $path"
    }
    return $path
}

# The pin or port that a name in the annotation report stands for
proc driver_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return $pin
    }
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        return [sta::get_port_pins_error port $port]
    }
    error "cannot read the annotation report: no pin or port $name"
}

# The pins a driver's net loads, from its wire arcs
proc driver_loads {pin} {
    set loads {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                lappend loads [$edge to_pin]
            }
        }
        $edges finish
    }
    return $loads
}

# Drivers from report_parasitic_annotation as {name pin kind}, kind being
# unannotated or partially unannotated. Each count must match the names that
# follow it, and a line of any other form fails, so that the report cannot
# pass unread.
proc annotation_report {args} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated {*}$args
    set lines [split [string trim [sta::redirect_string_end]] "\n"]
    set drivers {}
    set counts {}
    set kind ""
    foreach line $lines {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
        } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
            lappend drivers [list $name [driver_pin $name] $kind]
        } elseif {$kind ne "partially unannotated" || ![regexp {^  \S+$} $line]} {
            error "cannot read the annotation report: '$line'"
        }
    }
    foreach kind {unannotated "partially unannotated"} {
        set listed [llength [lsearch -all -index 2 -exact $drivers $kind]]
        if {![dict exists $counts $kind] || [dict get $counts $kind] != $listed} {
            error "cannot read the annotation report: $listed $kind drivers listed against its count"
        }
    }
    return $drivers
}

# views
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
    slow [concat $cells/sky130_fd_sc_hd__ss_100C_1v60.lib [input EXPORT_LIBS_SLOW {}]] \
    fast [concat $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib [input EXPORT_LIBS_FAST {}]]]
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner [existing $lib]
    }
}
read_db [existing [input EXPORT_ODB]]

# netlist
# Cells with supply pins alone (taps, fill, decap) have no function and no Liberty, so they are left out.
set netlist [input EXPORT_NETLIST {}]
if {$netlist ne ""} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    file mkdir [file dirname $netlist]
    write_verilog -remove_cells $physical $netlist
    puts "netlist $netlist"
}

set mode [input EXPORT_MODE {}]
if {$mode eq ""} {
    exit
}

# parasitics and constraints
# Extracted SPEF is read per corner ahead of the SDC, so that the SDC picks its
# port reference on the extracted clock tree. Otherwise parasitics are estimated
# from placement and, on request, written for the flat run.
if {[input EXPORT_PROPAGATED 0]} {
    set ::clock_tree_built 1
}
set given [input EXPORT_SPEF {}]
if {$given ne ""} {
    set source "extracted"
    set files {}
    set warnings {}
    foreach corner [dict keys $corner_libs] {
        set names [list %CORNER% $corner %PVT% [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]]
        set file [existing [string map $names $given]]
        dict set files $corner $file

        # Parasitics read under a name of their own were not the ones timed: the top's clock nets
        # carried no wire, and its own setup came out -0.486 ns against +0.034 ns (run T14b).
        sta::redirect_string_begin
        read_spef -corner $corner $file
        dict set warnings $corner [string trim [sta::redirect_string_end]]
    }
    read_sdc [existing [input EXPORT_SDC]]

    # A name that the netlist lacks is only a warning to the reader, and a
    # net that the SPEF lacks draws none, so either stops the run. Both are
    # listed before it stops. Without a name the report covers the first
    # corner alone, so each corner is named, as read_spef -corner names its parasitics.
    foreach corner [dict keys $corner_libs] {
        set file [dict get $files $corner]
        set missing {}
        foreach driver [annotation_report -name $corner] {
            lassign $driver name pin kind
            set loads [driver_loads $pin]
            if {[llength $loads]} {
                puts "no parasitics at $corner: $name ($kind, [llength $loads] loads)"
                lappend missing $name
            }
        }
        set lines [dict get $warnings $corner]
        if {$lines ne ""} {
            puts "$file does not match the database:\n[join [lrange [split $lines "\n"] 0 9] "\n"]"
        }
        if {$lines ne "" || [llength $missing]} {
            error "$file: [llength $missing] drivers with a load have no parasitics, [llength [split $lines "\n"]] lines of warnings"
        }
    }
} else {
    set source "placement"

    # The SDC comes first here, since estimate_parasitics takes the clock wires' RC
    # from the clock network. Its port reference is then picked before the estimate,
    # but the clock is ideal before the tree is built, so no reference pin is picked.
    read_sdc [existing [input EXPORT_SDC]]
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    set prefix [input EXPORT_SPEF_OUT {}]
    if {$prefix ne ""} {
        estimate_parasitics -placement -spef_file $prefix.spef
        foreach corner [dict keys $corner_libs] {
            puts "parasitics ${prefix}_$corner.spef"
        }
    } else {
        estimate_parasitics -placement
    }
}

# own figures
set figures [input EXPORT_FIGURES]
set design [[ord::get_db_block] getName]
set out [open $figures.new w]
puts $out "# $design alone in mode $mode, [file tail [input EXPORT_ODB]] with $source parasitics"
foreach {check corner side} {setup slow max hold fast min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        error "$mode $corner: no $check path"
    }
    set worst [get_property [lindex $paths 0] slack]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
    puts $out [format "%s %s %s %s %.4f %.4f" $design $mode $check $corner $worst $total]
}
close $out
file rename -force $figures.new $figures
puts "figures $figures"
