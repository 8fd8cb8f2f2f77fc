# yaupon_cpa timing after placement, one mode

source [file join [file dirname [info script]] common.tcl]
read_views
read_db $::env(YAUPON_BUILD)/5_place.odb
set mode $::env(MODE)
read_sdc $::env(YAUPON_ROOT)/constraints/yaupon_cpa_$mode.sdc
set_layers
estimate_parasitics -placement

proc worst {label pins {side -to}} {
    set paths [find_timing_paths $side $pins -path_delay max -scenes slow -group_path_count 1]
    if {![llength $paths]} {
        puts [format "%-28s no path" $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "%-28s %8.3f ns  %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "\nMode $mode, slow corner, placement parasitics, ideal clock"
report_worst_slack -max -digits 3
report_tns -max -digits 3

puts "\nSRAM paths"
worst "address" [get_pins u_mem_*/u_macro/addr0*]
worst "chip select, write enable" [get_pins {u_mem_*/u_macro/csb0 u_mem_*/u_macro/web0}]
worst "byte mask" [get_pins u_mem_*/u_macro/wmask0*]
worst "write data" [get_pins u_mem_*/u_macro/din0*]
worst "read capture" [get_pins u_mem_*/u_macro/dout0*] -through

puts "\nDesign rules"
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "\nWorst endpoints"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
puts "\nWorst paths"
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
puts "\nRead capture"
report_checks -path_delay max -scenes slow -through [get_pins u_mem_*/u_macro/dout0*] -format full_clock -digits 3
