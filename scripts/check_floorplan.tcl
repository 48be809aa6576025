source flow/common/scan_stitch.tcl
source $::env(CHECK_TARGETS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {name passed detail} {
    puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} { incr ::failures }
}

proc microns {value} { return [format %.2f [expr {double($value) / $::dbu}]] }

# UTILIZATION
set cell_area 0.0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { lappend blocks $inst }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $target(utilization) goal tolerance
report utilization [expr {abs($utilization - $goal) <= $tolerance}] \
    [format "%.1f%% of %.0f um2 (goal %s +- %s)" $utilization [expr {$core_area / $dbu / $dbu}] $goal $tolerance]

# OUTLINE
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign $target(aspect) goal tolerance
report outline [expr {abs($aspect - $goal) <= $tolerance}] \
    [format "core %s x %s um, aspect %.2f (goal %s +- %s), die %s x %s um" [microns [$core dx]] [microns [$core dy]] \
        $aspect $goal $tolerance [microns [$die dx]] [microns [$die dy]]]

# MACROS
set partition_master [expr {[info exists target(partition_master)] ? $target(partition_master) : ""}]
set macros [lmap inst $blocks { if {[[$inst getMaster] getName] eq $target(macro_master)} { set inst } else continue }]
set others [lmap inst $blocks {
    if {[[$inst getMaster] getName] in [list $target(macro_master) $partition_master]} continue
    set inst
}]
report macro_count [expr {[llength $macros] == $target(macro_count) && [llength $others] == 0}] \
    "[llength $macros] $target(macro_master) of [expr {[llength $macros] + [llength $others]}] macros (goal $target(macro_count))"

set halo [expr {round($target(macro_halo) * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    report orientation [expr {$orient in $target(orientations)}] "$name $orient"

    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set flush [dict get [dict create north [expr {[$box yMax] == [$core yMax]}] south [expr {[$box yMin] == [$core yMin]}] \
        none 1] $target(macro_edge)]
    report macro_place [expr {$inside && $flush && [$inst isFixed]}] \
        "$name at [microns [$box xMin]] [microns [$box yMin]], [$inst getPlacementStatus], flush $target(macro_edge) $flush"

    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set other [$cell getBBox]
        if {[$other xMax] > [$box xMin] - $halo && [$other xMin] < [$box xMax] + $halo &&
            [$other yMax] > [$box yMin] - $halo && [$other yMin] < [$box yMax] + $halo} { incr intruders }
    }
    report macro_halo [expr {$intruders == 0}] "$name: $intruders cells within $target(macro_halo) um"
}

# PARTITIONS
# Partitions 1 and 3 stand north of the spine at R0 and 0 and 2 south of it at MX. The west pair sits on the die's
# west edge and the east pair flush with its east edge.
if {$partition_master ne ""} {
    set partitions [lmap inst $blocks { if {[[$inst getMaster] getName] eq $partition_master} { set inst } else continue }]
    report partition_count [expr {[llength $partitions] == $target(partition_count)}] \
        "[llength $partitions] $partition_master (goal $target(partition_count))"
    foreach inst $partitions {
        set name [$inst getName]
        if {![regexp {u_partition([0-3])$} $name -> number]} {
            report partition_place 0 "$name has no partition number"
            continue
        }
        set master [$inst getMaster]
        set x [expr {$number < 2 ? [$die xMin] : [$die xMax] - [$master getWidth]}]
        set y [expr {$number % 2 ? [$die yMax] - [$master getHeight] : [$die yMin]}]
        set orient [expr {$number % 2 ? "R0" : "MX"}]
        set box [$inst getBBox]
        set placed [expr {[$box xMin] == $x && [$box yMin] == $y && [$inst getOrient] eq $orient && [$inst isFixed]}]
        report partition_place $placed "$name [$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]],\
            [$inst getPlacementStatus] (goal $orient at [microns $x] [microns $y])"
    }
}

# PINS
set edges [dict create south [list yMin [$die yMin]] north [list yMax [$die yMax]] \
    west [list xMin [$die xMin]] east [list xMax [$die xMax]]]
set side_pins [expr {[info exists target(side_pins)] ? $target(side_pins) : {}}]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set edge $target(pin_edge)
    set layers $target(pin_layers)
    foreach pattern $side_pins {
        if {[string match $pattern [$bterm getName]]} {
            set edge $target(side_pin_edge)
            set layers $target(side_pin_layers)
        }
    }
    lassign [dict get $edges $edge] side position
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "[$bterm getName] unplaced"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $target(supply_pin_layer)} { lappend misplaced "[$bterm getName] on $layer" }
            } elseif {[$box $side] != $position || $layer ni $layers} {
                lappend misplaced "[$bterm getName] on $layer at [microns [$box xMin]] [microns [$box yMin]]"
            }
        }
    }
    if {!$supply} { incr signal_pins }
}
set rule "the $target(pin_edge) edge or layers $target(pin_layers)"
if {[llength $side_pins]} {
    append rule " ($side_pins on the $target(side_pin_edge) edge, layers $target(side_pin_layers))"
}
report pins [expr {[llength $misplaced] == 0}] "$signal_pins signal pins, [llength $misplaced] off $rule [lrange $misplaced 0 4]"

# SCAN CHAINS
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin])} {
            lappend loads $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend loads {*}[scan_loads $out] }
        }
    }
    return $loads
}

proc scan_ports {net} {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} { lappend ports {*}[scan_ports $out] }
        }
    }
    return $ports
}

# A synchronizer's first stage: a flop whose D pin is launched by a scan flop of another clock, directly or through
# up to three levels of logic cells (a synchronous reset's gate, buffers).
proc launched_by_other_clock {inst clock} {
    set frontier [list [$inst findITerm D]]
    for {set level 0} {$level <= 3} {incr level} {
        set next {}
        foreach iterm $frontier {
            if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[$source findITerm SI] ne "NULL"} {
                if {[scan_clock_port [$source findITerm CLK]] ne $clock} { return 1 }
                continue
            }
            if {[[$source getMaster] isBlock] || [$source findITerm CLK] ne "NULL"} continue
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} { lappend next $input }
            }
        }
        set frontier $next
    }
    return 0
}

set scan_flops 0
set block_inputs 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { incr scan_flops }
    if {![[$inst getMaster] isBlock]} continue
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[string match {scan_in\[*\]} [$mterm getName]]} { incr block_inputs }
    }
}

# A chain that enters a hard block at scan_in[k] leaves it at scan_out[k]. The flops inside are counted by the
# block's own check, so only the flops of this level on such a chain are counted here.
set chained 0
set chains [dict create]
set crossed {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set crossings {}
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {$pin eq "SI"} {
            set last $inst
            lappend clocks [scan_clock_port [$inst findITerm CLK]]
            incr length
            set net [[$inst findITerm QN] getNet]
        } else {
            set crossing "[$inst getName]/$pin"
            set out [$inst findITerm [string map {scan_in scan_out} $pin]]
            if {$crossing in $crossings || $out eq "NULL"} break
            lappend crossings $crossing
            set last ""
            set net [$out getNet]
        }
        if {$net eq "NULL"} break
        set end [lsearch -inline [scan_ports $net] scan_out*]
        if {$end ne ""} break
    }
    set clocks [lsort -unique $clocks]
    set first_stage [expr {$last ne "" && [launched_by_other_clock $last [lindex $clocks 0]]}]
    set output [expr {$end eq {} ? {no output} : $end}]
    if {[llength $crossings]} {
        set passed [expr {$end eq "scan_out\[$index\]" && [llength $clocks] <= 1 && $length <= $target(chain_max) && !$first_stage}]
        set domain [expr {[llength $clocks] ? " on [join $clocks {, }]" : ""}]
        report scan_through $passed "scan_in\[$index\] -> $output through [join $crossings {, }],\
            $length own flops$domain, ends on a synchronizer $first_stage"
        if {$passed} { lappend crossed {*}$crossings; incr chained $length }
    } else {
        set passed [expr {$end eq "scan_out\[$index\]" && [llength $clocks] == 1 && $length <= $target(chain_max) && !$first_stage}]
        report scan_chain $passed "scan_in\[$index\] -> $output, $length flops on [join $clocks {, }], ends on a synchronizer $first_stage"
        if {$passed} { dict incr chains [lindex $clocks 0]; incr chained $length }
    }
}
foreach {clock count} $target(scan_chains) {
    set have [expr {[dict exists $chains $clock] ? [dict get $chains $clock] : 0}]
    report scan_count [expr {$have == $count}] "$have good chains on $clock (goal $count)"
}
if {$block_inputs} {
    set distinct [llength [lsort -unique $crossed]]
    report scan_count [expr {[llength $crossed] == $block_inputs && $distinct == $block_inputs}] \
        "$distinct of $block_inputs hard block scan inputs on good chains, [llength $crossed] crossings"
}
report scan_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on good chains"

# ROUTING LAYERS
set settings [interp create]
$settings eval [list set ::env(FLOW_HOME) $::env(FLOW_HOME)]
$settings eval [list source $target(settings)]
set top_layer [$settings eval set max_routing_layer]
interp delete $settings
set tech [ord::get_db_tech]
set allowed [[$tech findLayer $target(max_routing_layer)] getRoutingLevel]
set used [[$tech findLayer $top_layer] getRoutingLevel]
report routing_layers [expr {$used <= $allowed}] "flow routes to $top_layer (goal up to $target(max_routing_layer))"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
