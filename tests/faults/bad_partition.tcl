# Deliberately wrong partition database for the floorplan and supply checks:
# one pin on the wrong edge, one scan chain cut, one cell off its supply.
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
place_pin -pin_name {eb_in_msg[3]} -layer met2 -location [list 700.0 [expr {[$die yMax] / 1000.0}]] \
    -pin_size {0.14 1.0} -force_to_die_boundary

set cut 0
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [incr cut] == 900} {
        $scan_input disconnect
        break
    }
}

foreach inst [$block getInsts] {
    set supply [$inst findITerm VPWR]
    if {$supply ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        $supply disconnect
        break
    }
}
write_db $::env(BAD_DB)
