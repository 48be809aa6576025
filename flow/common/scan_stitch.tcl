# CLOCK DOMAINS
proc scan_clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# The first clock gate above a flop's clock pin, or "" where the flop hangs on its clock's free tree.
proc scan_clock_gate {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} { return [$inst getName] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
        $iterm connect $net
    }
    return $net
}

# True when a flop of a clock other than clock launches data into inst's D pin through at most first_stage_depth
# levels of logic cells (cells without a clock pin).
set first_stage_depth 3
proc scan_fanin_clocks {inst domain clock} {
    set frontier [list [$inst findITerm D]]
    for {set level 0} {$level <= $::first_stage_depth} {incr level} {
        set next {}
        foreach iterm $frontier {
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[dict exists $domain $source]} {
                if {[dict get $domain $source] ne $clock} { return 1 }
                continue
            }
            set master [$source getMaster]
            if {[$master isBlock] || [$source findITerm CLK] ne "NULL"} continue
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} { lappend next $input }
            }
        }
        set frontier $next
    }
    return 0
}

# CHAINS
# chains holds triples of clock port, scan inputs and scan outputs. A domain's flops are cut into vertical strips of
# equal count, one a chain, taken west to east in the order of the chains' input pins. Each strip runs north in its
# west half and back south in its east half, so both of its ends lie near the pins on the south edge.
# With by_gate set, a strip is taken one clock gate at a time instead (gates in the order of their flops' mean
# height, each gate's flops north and south in turn), so that neighbours in a chain share a clock branch and a
# shift path crosses from one gated tree to another only where the gate changes.
proc stitch_scan_chains {chains {by_gate 0}} {
    set block [ord::get_db_block]
    set domain [dict create]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
        set clock [scan_clock_port [$inst findITerm CLK]]
        if {$clock eq ""} { error "scan flop [$inst getName] has no clock port" }
        dict set domain $inst $clock
        dict lappend flops $clock $inst
    }

    # A synchronizer's first stage is a flop whose data input is launched by a flop of another clock. Its data may
    # pass a synchronous reset's gate or buffers first, so the fan-in is followed through up to
    # first_stage_depth levels of logic cells.
    set first_stages {}
    dict for {inst clock} $domain {
        if {[scan_fanin_clocks $inst $domain $clock]} { lappend first_stages $inst }
    }

    set lengths {}
    foreach {clock inputs outputs} $chains {
        if {![dict exists $flops $clock]} { error "no scan flops on $clock" }
        set members {}
        foreach inst [dict get $flops $clock] {
            lassign [$inst getLocation] x y
            lappend members [list $inst $x $y]
        }
        set members [lsort -integer -index 1 $members]
        set count [llength $inputs]
        set ports {}
        foreach input $inputs output $outputs {
            lappend ports [list $input $output [[$block findBTerm $input] getFirstPinLocation]]
        }
        set ports [lsort -integer -index {2 0} $ports]

        for {set chain 0} {$chain < $count} {incr chain} {
            set strip [lrange $members [expr {$chain * [llength $members] / $count}] [expr {($chain + 1) * [llength $members] / $count - 1}]]
            if {$by_gate} {
                set groups [dict create]
                foreach member $strip {
                    dict lappend groups [scan_clock_gate [[lindex $member 0] findITerm CLK]] $member
                }
                set keyed {}
                dict for {gate group} $groups {
                    set sum 0
                    foreach member $group { incr sum [lindex $member 2] }
                    lappend keyed [list $gate [expr {double($sum) / [llength $group]}]]
                }
                set order {}
                set north 1
                foreach entry [lsort -real -index 1 $keyed] {
                    set group [dict get $groups [lindex $entry 0]]
                    lappend order {*}[lsort -integer [expr {$north ? "-increasing" : "-decreasing"}] -index 2 $group]
                    set north [expr {!$north}]
                }
            } else {
                set half [expr {[llength $strip] / 2}]
                set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
            }
            set order [lmap member $order { lindex $member 0 }]

            # A chain that ends on a synchronizer's first stage would carry a metastable bit out of the block.
            set last [lindex $order end]
            if {$last in $first_stages} {
                for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                    if {[lindex $order $index] ni $first_stages} break
                }
                set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
            }

            lassign [lindex $ports $chain] input output
            set input_term [$block findBTerm $input]
            set net [$input_term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $input]
                $input_term connect $net
            }
            foreach inst $order {
                [$inst findITerm SI] connect $net
                set net [scan_output_net $inst]
            }

            set output_term [$block findBTerm $output]
            set tie_net [$output_term getNet]
            $output_term disconnect
            $output_term connect $net
            if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0 && [$tie_net getITermCount] == 1} {
                set tie [[$tie_net getFirstOutput] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
            lappend lengths "$input [llength $order]"
        }
    }
    return $lengths
}
