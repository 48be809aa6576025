if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "SUPPLY CHECK FAIL: no database"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# SUPPLY PINS OF EVERY INSTANCE
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "FAIL supply_pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr failures
        }
    }
}

# GRID OF EACH SUPPLY NET
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "FAIL grid [$net getName]: $message"
        incr failures
    } else {
        puts "PASS grid [$net getName]"
    }
}

if {$failures} {
    puts "SUPPLY CHECK FAIL: $failures"
    exit 1
}
puts "SUPPLY CHECK PASS"
