# PAIR FENCES
# Each bank pair's logic (the two banks' registers, the pair's atomic unit and the logic between them) stays in the
# channel between the pair's macros, and no other cell enters it. Without the fences the placer put up to 40% of a
# bank's read registers into the neighbouring pair's channel, and their nets crossed the macros on M6, the only
# horizontal layer above the macros, where the router could not finish.
#
# Synthesis flattens the design, but registers, clock gates and macros keep their module path, so they give their
# owner by name: the pair of u_bank2j, u_bank2j+1 and u_atomic_pairj, or the shared band for the rest. A logic cell
# first takes the owner of the registers and ports in its fan-in, if there is one only; logic that mixes owners, such
# as the 16-to-1 lane selects, is shared. Then each logic cell moves to the side that leaves fewer of its nets (of at
# most 12 pins) crossing a fence's edge, pass by pass until no move gains, so the last write-data mux ahead of a macro
# joins the pair while the lane selects stay in the band. Labelling the logic by nearness in the netlist alone, an
# earlier try, drew the lane selects into the channels, and global route overflowed on 83,488 edges.

namespace eval fence {
    variable owner
    variable net_labels
}

proc fence::owner_by_name {name} {
    if {[regexp {^u_bank(\d)\.} $name -> bank]} { return [expr {$bank / 2}] }
    if {[regexp {^u_atomic_pair(\d)\.} $name -> pair]} { return $pair }
    return shared
}

proc fence::is_source {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { return 1 }
    return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# The owners of the registers, macros and ports in a net's fan-in
proc fence::net_label {net} {
    variable net_labels
    if {[dict exists $net_labels $net]} { return [dict get $net_labels $net] }
    dict set net_labels $net {}
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set label [expr {[llength [$net getBTerms]] ? {shared} : {}}]
    } elseif {[is_source [$driver getInst]]} {
        set label [list [owner_by_name [[$driver getInst] getName]]]
    } else {
        set label [input_label [$driver getInst]]
    }
    dict set net_labels $net $label
    return $label
}

proc fence::input_label {inst} {
    set label {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set label [lsort -unique [concat $label [net_label [$iterm getNet]]]]
    }
    return $label
}

# The owners on a net's other pins
proc fence::net_owners {net skip} {
    variable owner
    set labels {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} continue
        lappend labels [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : "shared"}]
    }
    if {[llength [$net getBTerms]]} { lappend labels shared }
    return [lsort -unique $labels]
}

proc fence::label {} {
    variable owner
    variable net_labels
    set block [ord::get_db_block]
    set owner [dict create]
    set net_labels [dict create]
    set logic {}
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type eq "BLOCK"} { dict set owner $inst [owner_by_name [$inst getName]]; continue }
        if {$type ne "CORE" || [$inst isFixed]} continue
        if {[is_source $inst]} { dict set owner $inst [owner_by_name [$inst getName]]; continue }
        set label [input_label $inst]
        dict set owner $inst [expr {[llength $label] == 1 ? [lindex $label 0] : "shared"}]
        lappend logic $inst
    }
    for {set pass 1} {$pass <= 20} {incr pass} {
        set moved 0
        foreach inst $logic {
            set here [dict get $owner $inst]
            set others {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} continue
                lappend others [net_owners $net $inst]
            }
            set best $here
            set best_gain 0
            foreach side [lsort -unique [concat {*}$others shared]] {
                if {$side eq $here} continue
                set gain 0
                foreach labels $others {
                    incr gain [expr {([llength [lsort -unique [concat $labels [list $here]]]] > 1) -
                        ([llength [lsort -unique [concat $labels [list $side]]]] > 1)}]
                }
                if {$gain > $best_gain} { set best_gain $gain; set best $side }
            }
            if {$best ne $here} { dict set owner $inst $best; incr moved }
        }
        puts "fences: refinement pass $pass moved $moved cells"
        if {$moved == 0} break
    }
    return $owner
}

# Channel of pair j: between the east edge of bank 2j and the west edge of bank 2j+1, from the first full row above
# the macros' south edge to the core's top.
proc pair_fence_boxes {} {
    global macro_master
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $macro_master} continue
        regexp {u_bank(\d+)} [$inst getName] -> bank
        dict set macro $bank [$inst getBBox]
    }
    for {set pair 0} {$pair < 4} {incr pair} {
        set west [dict get $macro [expr {2 * $pair}]]
        set east [dict get $macro [expr {2 * $pair + 1}]]
        set x0 [expr {[$core xMin] + int(ceil(double([$west xMax] - [$core xMin]) / $site_width)) * $site_width}]
        set x1 [expr {[$core xMin] + (([$east xMin] - [$core xMin]) / $site_width) * $site_width}]
        set bottom [expr {min([$west yMin], [$east yMin])}]
        set y0 [expr {[$core yMin] + int(ceil(double($bottom - [$core yMin]) / $row_height)) * $row_height}]
        lappend boxes [list $x0 $y0 $x1 [$core yMax]]
    }
    return $boxes
}

proc create_pair_fences {} {
    set block [ord::get_db_block]
    set owner [fence::label]
    set cut 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [fence::net_owners $net NULL]] > 1} { incr cut }
    }
    puts "fences: $cut signal nets cross a fence's edge"

    set pair 0
    foreach box [pair_fence_boxes] {
        set region [odb::dbRegion_create $block pair_fence_$pair]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region {*}$box
        set group [odb::dbGroup_create $region pair_fence_$pair]
        set area 0
        set count 0
        dict for {inst label} $owner {
            if {$label ne $pair || [[$inst getMaster] getType] ne "CORE"} continue
            $group addInst $inst
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            incr count
        }
        lassign $box x0 y0 x1 y1
        set dbu [$block getDbUnitsPerMicron]
        puts [format "fences: pair %d, %d cells, %.1f um2 in %.2f x %.2f um at (%.2f %.2f), %.0f%% full" $pair $count \
            [expr {$area / $dbu / $dbu}] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]]
        incr pair
    }
}

# Cells that repair and the clock tree add belong to no group, and the legalizer would move every one of them out of a
# fence. Before each legalization, a new cell that lies inside a fence joins it, and so does one that the resizer put
# over a macro (it buffers the nets to the macro pins along their Steiner trees), which joins the nearest fence
# instead of travelling down to the band below the macros: in the first routed trial such buffers moved up to 45 um
# and setup fell from -14 to -348 ps.
proc join_fences {} {
    global macro_master
    set block [ord::get_db_block]
    set fences {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $fences] == 0} return
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master} { lappend macros [$inst getBBox] }
    }
    set inside 0
    set over 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed] || [$inst getGroup] ne "NULL"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set distance 0
        foreach fence $fences {
            lassign $fence group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set nearest $group; set distance 0; break }
            if {$y < $y0 || $y >= $y1} continue
            set d [expr {$x < $x0 ? $x0 - $x : $x - $x1}]
            if {$nearest eq "" || $d < $distance} { set nearest $group; set distance $d }
        }
        if {$nearest eq ""} continue
        if {$distance > 0} {
            set on_macro 0
            foreach macro $macros {
                if {$x >= [$macro xMin] && $x < [$macro xMax] && $y >= [$macro yMin] && $y < [$macro yMax]} { set on_macro 1 }
            }
            if {!$on_macro} continue
            incr over
        } else {
            incr inside
        }
        $nearest addInst $inst
    }
    puts "fences: $inside new cells inside a fence and $over over a macro joined a fence"
}

# Cells outside the fences that placement or repair leaves over a macro must reach the band below the macros, up to
# 42 um away, beyond the legalizer's default reach of 500 sites and 100 rows (27 um).
proc legalize {} {
    join_fences
    detailed_placement -max_displacement $::legalize_displacement
}
