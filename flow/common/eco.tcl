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
# Legalizes only the cells that are new or have a new master since the snapshot: the rest are locked meanwhile.
# Returns the number of cells that could move.
proc legalize_changed {snapshot} {
    lassign $snapshot cells nets
    set changed 0
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isCore]} continue
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    }
    if {[llength [info procs legalize]]} { legalize } else { detailed_placement }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    return $changed
}

# Guides of every signal net, by net name, as the database holds them
proc eco_save_guides {} {
    set guides {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {[llength $boxes]} { dict set guides [$net getName] $boxes }
    }
    return $guides
}

# Gives each net that is as it was at the snapshot (the same pins, none of their cells moved or resized) its saved
# guides back in place of the global router's new ones. Returns the number of nets restored.
proc eco_restore_guides {snapshot guides} {
    lassign $snapshot cells nets
    set restored 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $guides $name] || ![dict exists $nets $name]} continue
        set iterms [$net getITerms]
        if {[lsort [lmap iterm $iterms { $iterm getName }]] ne [dict get $nets $name]} continue
        set same 1
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne \
                    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
                set same 0
                break
            }
        }
        if {!$same} continue
        $net clearGuides
        foreach guide [dict get $guides $name] {
            lassign $guide layer via x0 y0 x1 y1 congested jumper term
            set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $new setIsJumper $jumper
            $new setIsConnectedToTerm $term
        }
        incr restored
    }
    return $restored
}

# With saved guides (eco_save_guides), the nets that the repair left alone take them back, so the second detailed
# route follows the first one's guides on them and only the changed nets take new ones.
proc eco_route {snapshot drc_report routed {guides {}}} {
    set block [ord::get_db_block]

    # LEGALIZE NEW AND RESIZED CELLS
    puts "eco: [legalize_changed $snapshot] new or resized cells"

    # GUIDES FOR THE CHANGED NETS, THEN NO WIRES AT ALL
    global_route -end_incremental -allow_congestion
    if {[dict size $guides]} {
        puts "eco: [eco_restore_guides $snapshot $guides] unchanged nets take the first route's guides back"
    }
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
        # -slack_max takes the user's time unit (ps here), while slacks come back in seconds.
        set ends [find_timing_paths -path_delay max -group_path_count $paths_per_round -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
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

proc slower_flavor {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} { return [string range $master 0 end-[string length $from]]$to }
    }
    return ""
}

# Hold repair that keeps every footprint, for a routed database that can take no new cell: on each failing path the
# launching register, then the cells of the data path, then the two clock buffers nearest the launching register move
# to the next slower threshold flavour, until each path has hold_margin (ps). A move that takes worst setup below
# setup_floor (ps), or below what it was if that is lower, is taken back. Returns the number of cells moved.
proc vt_swap_hold {hold_margin setup_floor {max_rounds 10}} {
    set margin [expr {$hold_margin * 1e-12}]
    set db [ord::get_db]
    set moved 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        # Names only: a path object does not outlive the next change of the design.
        set failing {}
        foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $hold_margin -sort_by_slack] {
            set endpoint [get_full_name [$end pin]]
            set launch ""
            set data {}
            set clock_drivers {}
            # The path's pins run from the endpoint back to the clock source.
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port]} continue
                set inst [$pin instance]
                set master [get_name [get_lib_cells -of_objects $inst]]
                if {$launch eq ""} {
                    if {[regexp {^(DFF|SDF)} $master] && [get_full_name $pin] ne $endpoint} {
                        set launch [get_full_name $inst]
                    } elseif {![regexp {^(DFF|SDF|ICG|fakeram)} $master] && [get_full_name $inst] ni $data} {
                        lappend data [get_full_name $inst]
                    }
                } elseif {[llength $clock_drivers] < 2 && [regexp {^BUF} $master] && [$pin is_driver]} {
                    lappend clock_drivers [get_full_name $inst]
                }
            }
            lappend failing [list $endpoint [concat [list $launch] $data $clock_drivers]]
        }
        if {[llength $failing] == 0} break
        set tried {}
        set round_moves 0
        foreach entry $failing {
            lassign $entry endpoint candidates
            foreach name $candidates {
                if {$name eq "" || [dict exists $tried $name]} continue
                dict set tried $name 1
                if {[sta::worst_slack_cmd min] >= $margin} break
                set paths [find_timing_paths -path_delay min -to [get_pins $endpoint] -endpoint_path_count 1]
                if {[llength $paths] == 0 || [[lindex $paths 0] slack] >= $margin} break
                set db_inst [sta::sta_to_db_inst [get_cells $name]]
                set old [$db_inst getMaster]
                set slower [slower_flavor [$old getName]]
                if {$slower eq "" || [set new [$db findMaster $slower]] eq "NULL" || [$new getWidth] != [$old getWidth]} continue
                set setup_before [sta::worst_slack_cmd max]
                $db_inst swapMaster $new
                set setup_after [sta::worst_slack_cmd max]
                if {$setup_after < min($setup_floor * 1e-12, $setup_before)} {
                    $db_inst swapMaster $old
                    continue
                }
                incr round_moves
                puts [format "vt swap hold: %s %s to %s (setup %.1f ps)" $name [$old getName] $slower [expr {$setup_after * 1e12}]]
            }
        }
        incr moved $round_moves
        puts [format "vt swap hold round %d: %d failing endpoints, %d cells moved, hold %.1f ps" $round [llength $failing] \
            $round_moves [expr {[sta::worst_slack_cmd min] * 1e12}]]
        if {$round_moves == 0} break
    }
    return $moved
}

# Largest offset (ps) of a port register's clock from its clock's mean register arrival, over the corners loaded
proc port_clock_offset {} {
    set port_registers [port_registers]
    set worst 0.0
    lassign [::clock_arrival::measure core_clk] name pins means
    dict for {pin corners} $pins {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        dict for {corner time} $corners {
            set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
        }
    }
    return $worst
}

# Sum (ps) of what the setup endpoints under margin (ps) lack of it, one path an endpoint
proc setup_shortfall {margin} {
    set sum 0.0
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set sum [expr {$sum + $margin - [$end slack] * 1e12}]
    }
    return $sum
}

# Setup by the capture clock, keeping every footprint: for each register endpoint that misses setup_margin (ps), the
# leaf buffer that clocks it, and then the buffer above that leaf, move to the next slower flavour, so the endpoint is
# clocked later. A move stays only if it lowers what the endpoints lack of setup_margin in all (setup_shortfall),
# lowers neither the worst setup slack nor hold below hold_floor (ps, or below what it was if that is lower), and
# keeps every port register within port_limit (ps, or within what it was) of the mean. Returns the number of buffers moved.
proc vt_swap_capture {setup_margin hold_floor port_limit {max_rounds 5}} {
    set db [ord::get_db]
    set moved 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        # A buffer refused in one round may serve in the next, once other moves have changed the worst path.
        set tried {}
        set candidates {}
        foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                -slack_max $setup_margin -sort_by_slack] {
            set pin [$end pin]
            if {[$pin is_top_level_port]} continue
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm CLK] getNet]
            for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                set buffer [$driver getInst]
                if {![dict exists $tried [$buffer getName]] && [$buffer getName] ni $candidates} {
                    lappend candidates [$buffer getName]
                }
                set net [[$buffer findITerm A] getNet]
            }
        }
        set round_moves 0
        foreach name $candidates {
            dict set tried $name 1
            set inst [[ord::get_db_block] findInst $name]
            set old [$inst getMaster]
            set slower [slower_flavor [$old getName]]
            if {$slower eq "" || [set new [$db findMaster $slower]] eq "NULL" || [$new getWidth] != [$old getWidth]} continue
            set setup_before [sta::worst_slack_cmd max]
            set short_before [setup_shortfall $setup_margin]
            set hold_before [sta::worst_slack_cmd min]
            set port_before [port_clock_offset]
            $inst swapMaster $new
            set setup_after [sta::worst_slack_cmd max]
            set short_after [setup_shortfall $setup_margin]
            set hold_after [sta::worst_slack_cmd min]
            set port_after [port_clock_offset]
            if {$short_after >= $short_before || $setup_after < $setup_before
                    || $hold_after < min($hold_floor * 1e-12, $hold_before) || $port_after > max($port_limit, $port_before)} {
                $inst swapMaster $old
                continue
            }
            incr round_moves
            puts [format "vt swap capture: %s %s to %s (setup %.1f ps, %.1f ps short of the margin, hold %.1f ps, port clocks %.1f ps)" \
                $name [$old getName] $slower [expr {$setup_after * 1e12}] $short_after \
                [expr {$hold_after * 1e12}] $port_after]
        }
        incr moved $round_moves
        if {$round_moves == 0} break
    }
    return $moved
}

# Pins over their slew limit, with their slack (ps), from the timer's report
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin slack]} { dict set pins $pin $slack }
    }
    return $pins
}

# Slew by the driver's flavour, keeping every footprint: the driver of each pin over its slew limit moves to the next
# faster flavour. A move stays only if it lowers that pin's slew without adding a slew violation, and keeps setup and
# hold above their floors (ps, or above what they were if that is lower). Returns the number of drivers moved.
proc vt_swap_slew {setup_floor hold_floor {max_rounds 3}} {
    set db [ord::get_db]
    set moved 0
    for {set round 1} {$round <= $max_rounds} {incr round} {
        set violators [slew_violators]
        if {![dict size $violators]} break
        set round_moves 0
        foreach pin [dict keys $violators] {
            set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set old [$inst getMaster]
            set faster [faster_flavor [$old getName]]
            if {$faster eq "" || [set new [$db findMaster $faster]] eq "NULL" || [$new getWidth] != [$old getWidth]} continue
            set before [slew_violators]
            set setup_before [sta::worst_slack_cmd max]
            set hold_before [sta::worst_slack_cmd min]
            $inst swapMaster $new
            set after [slew_violators]
            set setup_after [sta::worst_slack_cmd max]
            set hold_after [sta::worst_slack_cmd min]
            set better [expr {![dict exists $after $pin] || [dict get $after $pin] > [dict get $before $pin]}]
            if {!$better || [dict size $after] > [dict size $before]
                    || $setup_after < min($setup_floor * 1e-12, $setup_before)
                    || $hold_after < min($hold_floor * 1e-12, $hold_before)} {
                $inst swapMaster $old
                continue
            }
            incr round_moves
            puts [format "vt swap slew: %s %s to %s for %s (%d slew violations)" [$inst getName] [$old getName] $faster \
                $pin [dict size $after]]
        }
        incr moved $round_moves
        if {$round_moves == 0} break
    }
    return $moved
}
