# Repairs on a routed database. Only new and resized cells move, and only the nets whose pins changed or moved lose
# their wires, so the rest of the routing stands.

# Writes the SPEF of a routed database from a session of its own (see extract.tcl).
proc extract_in_session {database spef threads rules} {
    file delete -force $spef
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef EXTRACT_THREADS=$threads EXTRACT_RULES=$rules \
        openroad -exit -no_init -threads $threads flow/common/extract.tcl >& [file rootname $spef]_extract.log
    if {![file exists $spef]} { error "extraction of $database wrote no $spef" }
}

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
# can't read them back, so the guides in the database are the global router's.
#
# A routed database can't be routed again incrementally in a new session: the router takes the wires of every net
# that strays outside its global-route guides as unconnected (8,865 nets of the partition's capped route, stopping in
# its connectivity check), and with those nets stripped its first pass still counted 682,181 violations. So once the
# repair is placed, every signal wire goes and the router routes the whole database again from the guides, which
# costs one more full detailed route.
proc eco_route {snapshot drc_report routed} {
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
    if {[llength [info procs legalize]]} { legalize } else { detailed_placement }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "eco: [llength $changed] new or resized cells"

    # GUIDES FOR THE CHANGED NETS, THEN NO WIRES AT ALL
    global_route -end_incremental -allow_congestion
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "eco: wires of all $count routed nets destroyed"
    detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1
    check_antennas
    write_db $routed
    return $count
}

# Setup repair that keeps every footprint: a cell on a failing path moves to the next faster threshold flavour of the
# same cell (RVT to LVT to SLVT), whose layout differs only in its implant, so no wire changes. Registers, clock cells
# and macros stay as they are. Each round takes the failing paths again and stops when none is left or no cell on
# them can move.
proc faster_flavor {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} { return [string range $master 0 end-[string length $from]]$to }
    }
    return ""
}

proc vt_swap_setup {margin {max_rounds 40} {paths_per_round 500}} {
    set db [ord::get_db]
    set swapped 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count $paths_per_round -endpoint_path_count 1 \
            -slack_max [expr {$margin * 1e-12}] -sort_by_slack]
        if {[llength $ends] == 0} break
        set moves {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [$pin instance]
                if {$inst eq "NULL"} continue
                set db_inst [sta::sta_to_db_inst $inst]
                if {$db_inst eq "NULL"} continue
                set name [$db_inst getName]
                if {[dict exists $moves $name]} continue
                set master [get_name [get_lib_cells -of_objects $inst]]
                if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $master]} continue
                set faster [faster_flavor $master]
                if {$faster eq ""} continue
                set old [$db findMaster $master]
                set new [$db findMaster $faster]
                if {$new eq "NULL" || [$new getWidth] != [$old getWidth]} continue
                set clocked 0
                foreach iterm [$db_inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
                }
                if {$clocked} continue
                dict set moves $name $faster
            }
        }
        if {[dict size $moves] == 0} break
        dict for {name faster} $moves { [[ord::get_db_block] findInst $name] swapMaster [$db findMaster $faster] }
        incr swapped [dict size $moves]
        puts [format "vt swap round %d: %d paths under %.0f ps, %d cells moved to a faster flavour" $round \
            [llength $ends] $margin [dict size $moves]]
    }
    return $swapped
}
