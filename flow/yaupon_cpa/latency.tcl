# Clock latency of the partition from its timing view

# The partition's view at a corner gives the insertion delay from its clk pin to its registers as
# the max_clock_tree_path arc of that pin.
proc partition_latency {{corner slow}} {
    set file [open $::env(PE_CLUSTER_VIEWS)/pe_cluster_$corner.lib]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    if {$start < 0 || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
            [string range $text $start $end] -> latency]} {
        error "pe_cluster_$corner.lib: no max_clock_tree_path on clk"
    }
    return $latency
}
