# pe_cluster scan: scan flops in place of flops, two chains on the RTL's scan ports

source [file join [file dirname [info script]] common.tcl]
open_stage $build/3_pdn.odb
read_sdc $root/constraints/pe_cluster_flow.sdc
set block [ord::get_db_block]

# ties on the scan outputs
# The RTL holds scan_out low until the chains exist. Its drivers are cut off,
# and every cell that then drives nothing is removed, back to the tie cell.
set idle {}
foreach name {scan_out[0] scan_out[1]} {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            lappend idle [$iterm getInst]
        }
    }
}
while {[llength $idle]} {
    set idle [lassign $idle inst]
    set loads 0
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        } else {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        lappend idle {*}$drivers
    }
}

# scan flops
# Each flop becomes its scan twin of the same drive (s + its name, sedfxtp for
# edfxtp). scan_replace would take sedfxbp for edfxtp, which is larger and has
# an output that nothing uses.
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [[$inst getMaster] getName] -> base]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__s$base] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}
global_connect

# chains
set_dft_config -max_chains 2 -max_length 2000 -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"

# The chains are ordered by location, so the cells get a quick placement first;
# the placement stage starts afresh.
global_placement -density 0.60
execute_dft_plan
sta::redirect_file_begin $build/reports/4_scan_chains.rpt
report_dft_plan -verbose
sta::redirect_file_end

write_db $build/4_scan.odb
