# Routing rules shared by the global route stage and the repair stage's second route.

# Layer capacities that the detailed router can fill: the share of each layer's tracks that it filled in the
# partition's crossbar band (M2 0.45, M3 0.35, M4 0.1, M5 0.3; the same figures as the partition's global route).
# At full capacity the spine's centre showed almost no overflow (282 units, most on M6 over the south port rows),
# while the detailed router left 12,061 markers there after iteration 4, four in five on M2 to M4: its guides packed
# M2 in the centre's 20 um bins to about nine tenths of its tracks. At these capacities the guides of the centre's
# nets take the partitions' free M6 tracks and the spine's outer columns instead, and the same build's detailed
# route fell to 361 markers after iteration 4. M6 and M7 carry the partitions' bands and the strap tracks as
# obstructions already.
proc set_top_routing_capacity {} {
    foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.1 M5 0.3 M6 0 M7 0} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# SOUTH PIN ROW
# The request and operand ports are M7 pins 0.5 um deep on the die's south edge. The grid's lowest M6 strap pair
# (VDD 0.369-0.657 um, VSS 0.753-1.041 um) lies in the centre channel beside the clock and reset pins, and its edges
# lie 1 nm off the M6 track grid. When the pair still ran over the whole width, the first route's last markers were
# M6 shorts of 1 nm between the straps' upper edges and the M6 landing of a V6 on the tracks just above (0.704 and
# 1.088 um), and the router made the same moves in every iteration. An M6 obstruction over the die's width from its
# edge to three M6 pitches above the lowest pair keeps V6 landings out of the pin row, so the port nets drop to M6
# only above it.
proc south_pin_keep_out {} {
    set block [ord::get_db_block]
    set m6 [[ord::get_db_tech] findLayer M6]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(($::pin_depth + 1.0) * $dbu)}]
    set top 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m6 || [$box yMin] >= $reach} continue
                set top [expr {max($top, [$box yMax])}]
            }
        }
    }
    if {$top == 0} { error "no M6 supply strap within [expr {$reach / double($dbu)}] um of the south edge" }
    set top [expr {$top + 3 * [$m6 getPitch]}]
    set die [$block getDieArea]
    odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [$die xMax] $top
    puts [format "south pin row: M6 obstruction up to %.3f um" [expr {$top / double($dbu)}]]
}
