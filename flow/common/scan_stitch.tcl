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

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
        $iterm connect $net
    }
    return $net
}

# CHAINS
# chains holds triples of clock port, scan inputs and scan outputs. A domain's flops are cut into vertical strips of
# equal count, one a chain, taken west to east in the order of the chains' input pins. Each strip runs north in its
# west half and back south in its east half, so both of its ends lie near the pins on the south edge.
proc stitch_scan_chains {chains} {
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

    set first_stages {}
    dict for {inst clock} $domain {
        set data [[$inst findITerm D] getNet]
        if {$data eq "NULL"} continue
        set driver [$data getFirstOutput]
        if {$driver ne "NULL" && [dict exists $domain [$driver getInst]] && [dict get $domain [$driver getInst]] ne $clock} {
            lappend first_stages $inst
        }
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
            set half [expr {[llength $strip] / 2}]
            set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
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
