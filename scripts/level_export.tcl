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

# constraints
if {[input EXPORT_PROPAGATED 0]} {
    set ::clock_tree_built 1
}
read_sdc [existing [input EXPORT_SDC]]

# parasitics
# Extracted SPEF is read per corner when given, otherwise parasitics are
# estimated from placement and, on request, written for the flat run.
set given [input EXPORT_SPEF {}]
if {$given ne ""} {
    set source "extracted"
    foreach corner [dict keys $corner_libs] {
        set names [list %CORNER% $corner %PVT% [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]]
        set file [existing [string map $names $given]]

        # A name that the netlist lacks is only a warning to the reader, so any warning stops the run.
        sta::redirect_string_begin
        read_spef -corner $corner $file
        set warnings {}
        foreach line [split [string trim [sta::redirect_string_end]] "\n"] {
            # Nets named after a source line (file.v:155) keep a colon that the SPEF reader takes
            # as a pin delimiter. They stay without parasitics, as in flat timing.
            if {[regexp {STA-1650\] .* net (\S+) not found} $line -> net] && [string first : $net] >= 0} continue
            if {[string trim $line] ne ""} { lappend warnings $line }
        }
        set warnings [join $warnings "\n"]
        if {$warnings ne ""} {
            error "$file does not match the database:\n[join [lrange [split $warnings "\n"] 0 9] "\n"]"
        }
    }
} else {
    set source "placement"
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
