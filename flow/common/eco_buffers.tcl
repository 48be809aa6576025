# Single new buffers on a database whose repair is placed but not yet routed: a later capture clock for a register
# that the data path's repair leaves short of the setup margin, and a repeater on a net that the repair leaves over
# the slew limit. Each is placed by insert_buffer at a chosen point and legalized with the rest of the repair.

# Undoes insert_buffer: the loads go back to the buffer's input net, and the buffer and its output net are removed.
proc eco_remove_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# Worst slack (s) of the paths of one kind through a list of pins, or 1 s where there is none
proc pins_slack {kind direction pins} {
    set paths [find_timing_paths -path_delay $kind -$direction $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return 1.0 }
    return [[lindex $paths 0] slack]
}

# A later capture clock for registers that miss the setup margin (ps) after the data path's repair: a buffer of the
# given master between the register's clock pin and its leaf net, next to the register. It stays only if the worse of
# the register's capture and launch setup slacks improves and the design's worst setup slack does not fall, hold at
# the register's inputs and in the whole design keeps hold_margin (ps, or what it was if less), and the port
# registers stay within port_limit (ps, or what they were) of the mean clock arrival. The register's own launch paths
# lose what its capture paths gain, so only registers whose launch paths have the slack take one. Returns the names
# of the buffers kept.
proc eco_capture_delay {setup_margin hold_margin port_limit master {max_registers 40}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers {}
    foreach end [find_timing_paths -path_delay max -group_path_count $max_registers -endpoint_path_count 1 \
            -slack_max $setup_margin -sort_by_slack] {
        set pin [$end pin]
        if {[$pin is_top_level_port]} continue
        set cell [$pin instance]
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        if {[get_full_name $cell] ni [lmap c $registers { get_full_name $c }]} { lappend registers $cell }
    }
    set kept {}
    set count 0
    foreach cell $registers {
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        set clock_pin {}
        set inputs {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input"} continue
            if {[get_property $pin lib_pin_name] eq "CLK"} { set clock_pin $pin } else { lappend inputs $pin }
        }
        set capture_before [pins_slack max to $inputs]
        set launch_before [pins_slack max from $clock_pin]
        set local_hold_before [pins_slack min to $inputs]
        set setup_before [sta::worst_slack_cmd max]
        set hold_before [sta::worst_slack_cmd min]
        set port_before [port_clock_offset]

        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $master -load_pins $clock_pin -location [list [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}]] -buffer_name capture_delay_$count -net_name capture_delay_clk_$count
        incr count
        # insert_buffer may add a number to the names that it is given
        set clock_net [[$inst findITerm CLK] getNet]
        $clock_net setSigType CLOCK
        set buffer [[[$clock_net getFirstOutput] getInst] getName]

        set capture_after [pins_slack max to $inputs]
        set launch_after [pins_slack max from $clock_pin]
        set local_hold_after [pins_slack min to $inputs]
        set setup_after [sta::worst_slack_cmd max]
        set hold_after [sta::worst_slack_cmd min]
        set port_after [port_clock_offset]
        set gain [expr {min($capture_after, $launch_after) - min($capture_before, $launch_before)}]
        set margin [expr {$hold_margin * 1e-12}]
        set figures [format "capture %.1f -> %.1f ps, launch %.1f -> %.1f ps, hold %.1f -> %.1f ps, worst setup %.1f ps, hold %.1f ps, port clocks %.1f ps" \
            [expr {$capture_before * 1e12}] [expr {$capture_after * 1e12}] [expr {$launch_before * 1e12}] \
            [expr {$launch_after * 1e12}] [expr {$local_hold_before * 1e12}] [expr {$local_hold_after * 1e12}] \
            [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}] $port_after]
        if {$gain <= 0.5e-12 || $setup_after < $setup_before
                || $local_hold_after < min($margin, $local_hold_before) || $hold_after < min($margin, $hold_before)
                || $port_after > max($port_limit, $port_before)} {
            eco_remove_buffer $buffer
            puts "capture delay: $name refused ($figures)"
            continue
        }
        lappend kept $buffer
        puts "capture delay: $name behind $buffer ($figures)"
    }
    return $kept
}

# Centre of an instance (dbu)
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A repeater of the given master on each net whose loads the timer finds over the slew limit (slew_violators): it
# takes the net's far loads (those further from the driver than half the furthest), and stands halfway between the
# driver and their centre. Returns the number of repeaters inserted.
proc eco_split_slew_nets {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets {}
    set names {}
    foreach pin [dict keys [slew_violators]] {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net eq "" || [get_full_name $net] in $names} continue
        lappend names [get_full_name $net]
        lappend nets $net
    }
    set count 0
    foreach net $nets {
        set driver ""
        set loads {}
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $pin }
        }
        if {$driver eq "" || [llength $loads] == 0} continue
        lassign [inst_centre [sta::sta_to_db_inst [$driver instance]]] dx dy
        set placed {}
        set furthest 0
        foreach pin $loads {
            lassign [inst_centre [sta::sta_to_db_inst [$pin instance]]] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            lappend placed [list $pin $x $y $distance]
            set furthest [expr {max($furthest, $distance)}]
        }
        set far {}
        set cx 0.0
        set cy 0.0
        foreach load $placed {
            lassign $load pin x y distance
            if {$distance * 2 < $furthest} continue
            lappend far $pin
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        set cx [expr {$cx / [llength $far]}]
        set cy [expr {$cy / [llength $far]}]
        set x [expr {($dx + $cx) / 2.0 / $dbu}]
        set y [expr {($dy + $cy) / 2.0 / $dbu}]
        set buffer slew_repeater_[incr ::eco_repeaters]
        insert_buffer -buffer_cell $master -load_pins $far -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net
        puts [format "slew repeater: %s on %s (driver %s, %d of %d loads, at %.1f %.1f um, furthest load %.1f um)" $buffer \
            [get_full_name $net] [get_full_name $driver] [llength $far] [llength $loads] $x $y [expr {$furthest / $dbu}]]
        incr count
    }
    return $count
}
set ::eco_repeaters 0
