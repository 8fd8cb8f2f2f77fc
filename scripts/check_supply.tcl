# Supply connection of a placed database: every supply pin on a supply net, each net one grid
# Usage: openroad -exit scripts/check_supply.tcl with DB set in the environment

set db_file $::env(DB)
if {![file exists $db_file]} {
    puts "check_supply: FAIL no database $db_file"
    exit 2
}
read_db $db_file
set block [ord::get_db_block]

# supply nets
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
    }
}
if {[llength $supply_nets] < 2} {
    puts "check_supply: FAIL found [llength $supply_nets] supply nets, expected power and ground"
    exit 1
}

# every supply pin of every instance
set failures 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$failures < 20} {
                puts "check_supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr failures
        }
    }
}

# each net's grid in one piece
foreach net $supply_nets {
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "check_supply: [$net getName] grid: $message"
        incr failures
    }
}

if {$failures > 0} {
    puts "check_supply: FAIL $failures problems"
    exit 1
}
puts "check_supply: PASS [llength $supply_nets] supply nets, every supply pin connected"
