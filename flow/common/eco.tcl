# Repairs on a routed database. Only new and resized cells move, and only the nets whose pins changed or moved lose
# their wires, so the rest of the routing stands.

proc eco_snapshot {} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    return [list $cells $nets]
}

# The resizer reports every change to the global router, which must therefore be started incrementally before any
# repair. The router's own guide updates are not saved after detailed routing, because the incremental global router
# can't read them back, so the guides in the database are the global router's and stay valid for untouched nets.
proc eco_route {snapshot route_iterations drc_report} {
    lassign $snapshot cells nets
    set block [ord::get_db_block]

    # LEGALIZE NEW AND RESIZED CELLS
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isCore]} continue
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: [llength $changed] new or resized cells"

    # WIRES OF CHANGED NETS
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} { dict set touched $name $net }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets rerouted"

    global_route -end_incremental -allow_congestion
    detailed_route -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
    return [dict size $touched]
}
