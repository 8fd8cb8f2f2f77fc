# Late clock arrival at ss of every register and macro clock pin of both levels, timed flat

source $::env(YAUPON_ROOT)/scripts/clock_skew.tcl

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
# The partition's netlist in its views keeps its tap and fill cells, which have no Liberty. They are
# left as black boxes, and any other missing module stops the run.
read_verilog $::env(PE_CLUSTER_VIEWS)/pe_cluster.v
read_verilog $::env(ARRIVALS_NETLIST)
sta::redirect_string_begin
link_design yaupon_cpa
set warnings [sta::redirect_string_end]
foreach line [split $warnings "\n"] {
    if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^sky130_fd_sc_hd__(tapvpwrvgnd|fill)_\d+$} $module]} {
        error "no module $module"
    }
}

set ::clock_tree_built 1
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_flow.sdc

# A name that the netlist lacks is only a warning, so any warning stops the run.
set files [list $::env(ARRIVALS_SPEF) {}]
foreach cell [get_cells -filter "ref_name==pe_cluster" *] {
    lappend files $::env(PE_CLUSTER_VIEWS)/pe_cluster_slow.spef [get_full_name $cell]
}
if {[llength $files] != 10} {
    error "[expr {[llength $files] / 2 - 1}] copies of pe_cluster, not 4"
}
foreach {file path} $files {
    sta::redirect_string_begin
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
    set warnings [string trim [sta::redirect_string_end]]
    if {$warnings ne ""} {
        error "$file does not match the netlist: [lindex [split $warnings "\n"] 0]"
    }
}

set out [open $::env(ARRIVALS_OUT).new w]
set count 0
foreach item [clock_arrivals clk [lindex [sta::scenes] 0] [clock_sinks]] {
    puts $out [format "%s %.4f" [get_full_name [lindex $item 0]] [lindex $item 1]]
    incr count
}
puts $out "end $count"
close $out
file rename -force $::env(ARRIVALS_OUT).new $::env(ARRIVALS_OUT)
puts "Flat clock arrivals: $count pins"
