# SCAN CHAIN ORDER AFTER THE CLOCK TREE
# Chains are stitched by place before the tree exists, so neighbours in a chain often hang on different clock branches,
# and a shift path from an early branch into a late one misses hold: at the top every register hold endpoint after the
# tree was a scan input on such a link. Once the tree is built, each chain keeps its flops and its two ends, and its
# order is taken again one leaf net at a time: from the chain's head, the next leaf is the one nearest the last flop,
# where a leaf whose mean arrival lies more than scan_order_skew (ps) after the last one counts scan_order_weight um
# more for each ps beyond it; within a leaf the flops follow their nearest neighbours. The chain's last flop stays last,
# so the chain still ends where the stitching put it (never on a synchronizer's first stage). Buffers that fed only the
# old links are removed; the repair after the tree buffers the new links where they need it.

proc scan_is_flop {inst} {
    return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

proc scan_is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The scan flop whose QN reaches the given net through buffers only, or "" where none does
proc scan_source_flop {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[scan_is_flop $inst]} { return $inst }
        if {![scan_is_buffer $inst]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The flops of the chain that ends at the given output port, from its head to its tail
proc scan_chain_flops {output} {
    set block [ord::get_db_block]
    set flop [scan_source_flop [[$block findBTerm $output] getNet]]
    if {$flop eq ""} { error "scan output $output is not driven by a scan flop through buffers" }
    set flops {}
    while {$flop ne ""} {
        if {$flop in $flops} { error "scan chain of $output loops at [$flop getName]" }
        set flops [linsert $flops 0 $flop]
        set flop [scan_source_flop [[$flop findITerm SI] getNet]]
    }
    return $flops
}

# Removes buffers whose output drives nothing, up the nets that fed them
proc scan_remove_dangling {net} {
    set removed 0
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads > 0} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![scan_is_buffer [$driver getInst]]} break
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

proc scan_pin_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Slow-corner clock arrival (ps) at a flop's clock pin, or "" where no clock reaches it
proc scan_clock_arrival {inst} {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0] rise]
    foreach clock [dict keys $arrivals] {
        if {[dict exists $arrivals $clock slow]} { return [expr {[dict get $arrivals $clock slow] * 1e12}] }
    }
    return ""
}

# Reorders every chain whose output port is listed. Returns the chain wire (um, as the sum of each link's Manhattan
# distance) before and after, the links whose capture leaf is later than their launch leaf by more than skew (ps)
# before and after, and the buffers removed.
proc reorder_scan_chains {outputs skew weight} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # The timing graph's arrivals are brought up to date by a slack query.
    sta::worst_slack_cmd max
    set wire_before 0
    set wire_after 0
    set late_before 0
    set late_after 0
    set removed 0
    foreach output $outputs {
        set flops [scan_chain_flops $output]
        if {[llength $flops] < 3} continue
        set first [lindex $flops 0]
        set last [lindex $flops end]
        set head_net [[$first findITerm SI] getNet]
        lassign [scan_pin_xy $first] x y
        set head_driver [$head_net getFirstOutput]
        if {$head_driver ne "NULL"} { lassign [scan_pin_xy [$head_driver getInst]] x y }

        # Leaves, their flops and mean arrivals (the chain's last flop is kept apart)
        set arrival {}
        set leaves {}
        foreach flop $flops {
            set time [scan_clock_arrival $flop]
            if {$time eq ""} { error "scan flop [$flop getName] has no clock arrival" }
            dict set arrival $flop $time
            if {$flop ne $last} { dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop }
        }
        set leaf_arrival {}
        dict for {leaf members} $leaves {
            set sum 0.0
            foreach flop $members { set sum [expr {$sum + [dict get $arrival $flop]}] }
            dict set leaf_arrival $leaf [expr {$sum / [llength $members]}]
        }

        # Measures of the old order
        set previous ""
        foreach flop $flops {
            if {$previous ne ""} {
                lassign [scan_pin_xy $previous] x0 y0
                lassign [scan_pin_xy $flop] x1 y1
                set wire_before [expr {$wire_before + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
                if {[dict get $arrival $flop] - [dict get $arrival $previous] > $skew} { incr late_before }
            }
            set previous $flop
        }

        # New order: leaf by leaf, each flop's nearest neighbour next
        set order {}
        set now [dict get $arrival $first]
        while {[dict size $leaves]} {
            set best ""
            dict for {leaf members} $leaves {
                set nearest ""
                foreach flop $members {
                    lassign [scan_pin_xy $flop] fx fy
                    set distance [expr {double(abs($fx - $x) + abs($fy - $y)) / $dbu}]
                    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                }
                set cost [expr {$nearest + $weight * max(0.0, [dict get $leaf_arrival $leaf] - $now - $skew)}]
                if {$best eq "" || $cost < $best_cost} { set best $leaf; set best_cost $cost }
            }
            set members [dict get $leaves $best]
            dict unset leaves $best
            while {[llength $members]} {
                set pick -1
                set index 0
                foreach flop $members {
                    lassign [scan_pin_xy $flop] fx fy
                    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                    if {$pick < 0 || $distance < $pick_distance} { set pick $index; set pick_distance $distance }
                    incr index
                }
                set flop [lindex $members $pick]
                set members [lreplace $members $pick $pick]
                lappend order $flop
                lassign [scan_pin_xy $flop] x y
            }
            set now [dict get $leaf_arrival $best]
        }
        lappend order $last

        # Stitching: each flop's scan input on the previous flop's QN net, the first on the chain's head net
        set net $head_net
        set old_nets {}
        foreach flop $order {
            set si [$flop findITerm SI]
            if {[$si getNet] ne $net} {
                lappend old_nets [$si getNet]
                $si disconnect
                $si connect $net
            }
            set net [scan_output_net $flop]
        }
        foreach old $old_nets { incr removed [scan_remove_dangling $old] }

        set previous ""
        foreach flop $order {
            if {$previous ne ""} {
                lassign [scan_pin_xy $previous] x0 y0
                lassign [scan_pin_xy $flop] x1 y1
                set wire_after [expr {$wire_after + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
                if {[dict get $arrival $flop] - [dict get $arrival $previous] > $skew} { incr late_after }
            }
            set previous $flop
        }
    }
    return [list $wire_before $wire_after $late_before $late_after $removed]
}
