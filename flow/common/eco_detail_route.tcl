# Detailed routing of a repaired database, in a session of its own. The router can't take some nets of a database
# that it routed in an earlier session as routed (their wires come back with zero-length segments and it stops in its
# connectivity check), so the calling stage names those nets in ECO_NETS after a failed attempt, and their wires go
# too; they are routed again from their guides.
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set destroyed 0
if {[file exists $::env(ECO_NETS)]} {
    set file [open $::env(ECO_NETS)]
    foreach name [split [read $file] "\n"] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco route: no net $name in $::env(ECO_IN)" }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    close $file
}
puts "eco route: wires of $destroyed more nets destroyed"
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
detailed_route -droute_end_iter $::env(ECO_ITERATIONS) -output_drc $::env(ECO_DRC) -verbose 1
check_antennas
write_db $::env(ECO_OUT)
