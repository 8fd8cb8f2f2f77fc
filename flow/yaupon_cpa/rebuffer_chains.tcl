# Rebuffer chains that setup repair leaves

# Setup repair can string its buffers in series on one net. On run T18b it put 17 buf_2 cells
# between a gate of the configuration decoder and its loads, 4 ns at ss on the worst path, and the
# chain held 1.8 ns of hold slack at ff. Runs of three or more repair buffers, each the only load
# of the one before, are taken out, and the caller repairs again without new buffers.
proc remove_rebuffer_chains {} {
    set block [ord::get_db_block]
    set next [dict create]
    set previous [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {(^|/)rebuffer\d+$} [$inst getName]]} continue
        if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst || [[$iterm getMTerm] getName] ne "A"} continue
            if {![regexp {(^|/)rebuffer\d+$} [$load getName]]} continue
            if {![regexp {__(clk)?buf_\d+$} [[$load getMaster] getName]]} continue
            dict set next [$inst getName] [$load getName]
            dict set previous [$load getName] [$inst getName]
        }
    }
    set chained {}
    set longest 0
    dict for {first second} $next {
        if {[dict exists $previous $first]} continue
        set run [list $first]
        while {[dict exists $next [lindex $run end]]} {
            lappend run [dict get $next [lindex $run end]]
        }
        set longest [expr {max($longest, [llength $run])}]
        if {[llength $run] >= 3} { lappend chained {*}$run }
    }
    puts "Rebuffer chains: [llength $chained] buffers in runs of three or more, longest [expr {$longest}]"
    # An empty list would take every buffer of the design.
    if {[llength $chained]} { remove_buffers {*}$chained }
    return [llength $chained]
}
