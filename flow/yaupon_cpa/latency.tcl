# Clock latency of the partition from its timing view

# The partition's view at a corner gives the insertion delay from its clk pin to its registers as
# the min and max_clock_tree_path arcs of that pin. The top aims at the middle of the two, and the
# kind min or max gives the earliest or latest register instead.
proc partition_latency {{corner slow} {kind mean}} {
    set file [open $::env(PE_CLUSTER_VIEWS)/pe_cluster_$corner.lib]
    set text [read $file]
    close $file
    set start [string first {pin("clk")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    set sum 0.0
    foreach arc {min max} {
        set pattern [string map [list KIND $arc] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
        if {$start < 0 || ![regexp $pattern [string range $text $start $end] -> latency]} {
            error "pe_cluster_$corner.lib: no ${arc}_clock_tree_path on clk"
        }
        set sum [expr {$sum + $latency}]
        set value($arc) $latency
    }
    if {$kind ne "mean"} {
        return $value($kind)
    }
    return [expr {$sum / 2}]
}
