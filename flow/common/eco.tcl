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
# The repaired database is written unrouted for the changed nets and routed in a session of its own
# (eco_detail_route.tcl). When the router stops in its connectivity check on nets whose existing wires it can't take
# back, the names it gives are collected and those nets lose their wires too, up to four attempts.
proc eco_route {snapshot route_iterations drc_report unrouted routed threads signal_layers clock_layers} {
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
    write_db $unrouted

    # DETAILED ROUTE IN ITS OWN SESSION
    set list [file rootname $routed]_nets.txt
    file delete -force $list $routed
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log [file rootname $routed]_route_$attempt.log
        catch {exec env ECO_IN=$unrouted ECO_OUT=$routed ECO_NETS=$list ECO_THREADS=$threads \
            ECO_ITERATIONS=$route_iterations ECO_DRC=$drc_report ECO_SIGNAL_LAYERS=$signal_layers \
            ECO_CLOCK_LAYERS=$clock_layers openroad -exit -no_init -threads $threads flow/common/eco_detail_route.tcl \
            >& $log}
        if {[file exists $routed]} {
            puts "eco: routed at attempt $attempt ($log)"
            return [dict size $touched]
        }
        set file [open $log]
        set text [read $file]
        close $file
        # The router's threads interleave their lines, so a name that is no net of the design is a fragment.
        set names {}
        foreach pattern {{checkConnectivity break, net (\S+)} {Error: (\S+) \d+ pin not visited}} {
            foreach {match name} [regexp -all -inline -- $pattern $text] {
                if {[$block findNet $name] ne "NULL"} { lappend names $name }
            }
        }
        set names [lsort -unique $names]
        if {[llength $names] == 0} { error "eco: detailed route failed without naming a net, see $log" }
        set file [open $list a]
        puts $file [join $names "\n"]
        close $file
        puts "eco: attempt $attempt stopped on [llength $names] nets that the router could not take as routed ($log)"
    }
    error "eco: detailed route failed after four attempts"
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
