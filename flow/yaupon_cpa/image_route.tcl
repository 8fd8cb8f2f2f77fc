# Picture of the routed top, supply nets hidden

read_db $::env(YAUPON_BUILD)/final.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 4000 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(YAUPON_BUILD)/final.png
