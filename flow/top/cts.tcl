source flow/top/settings.tcl
source flow/common/scan_stitch.tcl
source flow/common/scan_reorder.tcl
set_thread_count $threads

read_libraries {slow fast}
read_db $build_dir/6_detail_place.odb
read_constraints func
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/reports

# MACRO CLOCK PINS
# The tree builder puts the queue macros and the partitions on a macro tree of their own, clocked apart from the
# registers, so their clock pins leave their nets here. Each queue macro is hung on the register tree once it is
# built, and each partition is clocked early by its own insertion delay.
set queue_clocks {}
set partition_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $queue_master $partition_master]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {wclk rclk core_clk ring_clk}} continue
        set net [$iterm getNet]
        if {$master eq $queue_master} {
            dict lappend queue_clocks [list [$inst getName] [$net getName]] $iterm
        } else {
            dict lappend partition_clocks [$net getName] $iterm
        }
        $iterm disconnect
    }
}
puts "[dict size $queue_clocks] queue macro clock groups, partition clock pins on [dict keys $partition_clocks]"

# CLOCK GATE COPIES
# A clock gate whose registers spread along the spine sits a whole tree ahead of them, which takes about 300 ps from
# its enable path (the request link's among them). Such a gate is copied once for every clock_gate_span of the spine
# that its registers cover, each copy placed among its own registers, so every gated tree stays local.
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
    set west [tcl::mathfunc::min {*}$xs]
    set groups [expr {int(ceil(([tcl::mathfunc::max {*}$xs] - $west) / ($clock_gate_span * $dbu)))}]
    if {$groups < 2} continue
    set members {}
    foreach iterm $sinks x $xs {
        dict lappend members [expr {min($groups - 1, int(($x - $west) / ($clock_gate_span * $dbu)))}] $iterm
    }
    dict for {group iterms} $members {
        if {$group == 0} continue
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$group]
        foreach pin {ENA SE CLK} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block [$gated getName]_copy$group]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x / [llength $iterms]}]
            set y [expr {$y + $pin_y / [llength $iterms]}]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    set x 0
    set y 0
    set iterms [dict get $members 0]
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}
puts "$copies clock gate copies"
detailed_placement
estimate_parasitics -placement

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func

# QUEUE MACRO CLOCKS
# Each macro gets a buffer beside its clock pins, first fed from the net above the nearest leaf buffer of its own
# clock. A macro at the row's ends then came out after every register (607 ps against a register mean of 502 ps and
# at most 574 ps on the trial with buffers 60 um apart), and the return merge's write data into it, launched near the
# spine's centre, took hold cells by the bit. So each macro buffer's measured delay is then added to the arrival at
# every tree pin of the macro's own branch within clock_tap_reach of it (the inputs and outputs of the tree's
# buffers), and the buffer moves to the net of the pin whose sum comes nearest to the registers' mean arrival at the
# slow corner.
proc clock_root {net} {
    while {[set source [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set net [[[$source getInst] findITerm A] getNet]
    }
    return $net
}

# Slow-corner arrival (ps) of the given clock at a pin, or "" where the clock does not reach it
proc clock_pin_arrival {pin clock} {
    set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $arrivals $clock slow]} { return "" }
    return [expr {[dict get $arrivals $clock slow] * 1e12}]
}

# The tree pin of the buffer's own clock branch within reach (dbu) of it whose arrival at the slow corner comes nearest
# to the given one (ps): the inputs and outputs of the tree's buffers, never behind another clock gate, which would
# gate the buffer's sinks too. Returns the pin and its arrival, or an empty pin.
proc best_tap {buffer clock arrival reach} {
    lassign [$buffer getLocation] buffer_x buffer_y
    set root [[clock_root [[$buffer findITerm A] getNet]] getName]
    set best_pin ""
    set best_arrival 0
    foreach inst $::tree_buffers {
        if {$inst eq $buffer || [dict get $::buffer_roots [$inst getName]] ne $root} continue
        lassign [$inst getLocation] tree_x tree_y
        if {abs($tree_x - $buffer_x) + abs($tree_y - $buffer_y) > $reach} continue
        # Never a buffer that the given one feeds, which would close a loop
        set below 0
        set net [[$inst findITerm A] getNet]
        while {[set source [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
            if {[$source getInst] eq $buffer} { set below 1; break }
            set net [[[$source getInst] findITerm A] getNet]
        }
        if {$below} continue
        foreach pin {A Y} {
            if {$pin eq "Y" && [[$inst getFirstOutput] getNet] eq [[$buffer findITerm A] getNet]} continue
            set at [clock_pin_arrival [$inst getName]/$pin $clock]
            if {$at eq ""} continue
            if {$best_pin eq "" || abs($at - $arrival) < abs($best_arrival - $arrival)} {
                set best_pin [$inst findITerm $pin]
                set best_arrival $at
            }
        }
    }
    return [list $best_pin $best_arrival]
}

set leaves {}
set tree_buffers {}
set buffer_roots {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    lappend tree_buffers $inst
    dict set buffer_roots [$inst getName] [[clock_root [[$inst findITerm A] getNet]] getName]
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getInst] isCore]} {
            dict lappend leaves [[clock_root [[$inst findITerm A] getNet]] getName] $inst
            break
        }
    }
}

set buffer_master [[ord::get_db] findMaster $queue_clock_buffer]
set queue_buffers {}
set index 0
dict for {key iterms} $queue_clocks {
    lassign $key macro net_name
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set nearest ""
    foreach inst [expr {[dict exists $leaves $net_name] ? [dict get $leaves $net_name] : {}}] {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master queue_clock_buffer$index]
    set net [odb::dbNet_create $block queue_clock$index]
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    foreach iterm $iterms { $iterm connect $net }
    if {$nearest eq ""} {
        [$buffer findITerm A] connect [$block findNet $net_name]
    } else {
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    }
    $buffer setLocation [expr {round($x) - 2 * $dbu}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend queue_buffers $buffer [lindex $iterms 0]
    incr index
}
detailed_placement
estimate_parasitics -placement
# The arrivals below are read from the timing graph, which a slack query brings up to date.
sta::worst_slack_cmd max

set reach [expr {round($clock_tap_reach * $dbu)}]
set means {}
# A second pass measures each moved buffer again from its new net, whose wire to the buffer may be longer.
for {set pass 1} {$pass <= 2} {incr pass} {
    foreach {buffer macro_iterm} $queue_buffers {
        set macro_pin [$macro_iterm getName]
        set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [[get_pins $macro_pin] vertices] 0] rise]] 0]
        if {$clock eq ""} { error "queue macro clock pin $macro_pin has no clock" }
        if {![dict exists $means $clock]} {
            lassign [::clock_arrival::measure $clock] name pins clock_means
            dict set means $clock [expr {[dict get $clock_means slow] * 1e12}]
        }
        set target [dict get $means $clock]
        set before [clock_pin_arrival $macro_pin $clock]
        set delay [expr {$before - [clock_pin_arrival [$buffer getName]/A $clock]}]
        lassign [best_tap $buffer $clock [expr {$target - $delay}] $reach] best_pin best_arrival
        if {$best_pin eq "" || abs($best_arrival + $delay - $target) >= abs($before - $target)} {
            puts [format "queue clock, pass %d: %s at %.1f ps (registers %.1f ps) stays" $pass $macro_pin $before $target]
            continue
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$best_pin getNet]
        puts [format "queue clock, pass %d: %s at %.1f ps (registers %.1f ps, buffer %.1f ps) moves to the net of %s (%.1f ps)" \
            $pass $macro_pin $before $target $delay [$best_pin getName] $best_arrival]
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
foreach {buffer macro_iterm} $queue_buffers {
    set macro_pin [$macro_iterm getName]
    set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [[get_pins $macro_pin] vertices] 0] rise]] 0]
    puts [format "queue clock: %s now at %.1f ps" $macro_pin [clock_pin_arrival $macro_pin $clock]]
}

# DISTANT SINKS
# Sinks far from their leaf buffer (the ring reset synchronizer stands at the west edge by its port, 100 um from its
# leaf) get a buffer of their own beside them, fed from the net above that leaf like the queue macros.
set reach [expr {round($clock_leaf_reach * $dbu)}]
set buffer_master [[ord::get_db] findMaster $clock_delay_buffer]
set index 0
set leaf_buffers [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set inst
}]
foreach inst $leaf_buffers {
    lassign [$inst getLocation] leaf_x leaf_y
    set far {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} { lappend far $iterm }
    }
    if {![llength $far]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block $buffer_master distant_clock_buffer$index]
    set net [odb::dbNet_create $block distant_clock$index]
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    foreach iterm $far { $iterm connect $net }
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
    $buffer setPlacementStatus PLACED
    puts "[llength $far] sinks of [$inst getName] moved to distant_clock_buffer$index"
    incr index
}
detailed_placement
estimate_parasitics -placement

# PARTITION CLOCKS
# The partition's registers must be clocked like the top's, so its clock pins lead the top's mean register arrival by
# the partition's own insertion delay. Each clock feeds the partitions from a root buffer in the spine between them, a
# buffer for the west and the east pair, and a buffer at each partition's pin. Buffers are then added ahead of the
# register tree where the partitions come out late, or ahead of the partitions' root where they come out early. The
# first round adds one buffer, which gives the step for the rest.
set insertion $partition_insertion
if {[file exists $partition_insertion_report]} {
    set channel [open $partition_insertion_report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^(core_clk|ring_clk)\s+(slow|fast)\s+\d+\s+([\d.]+)} $line -> clock corner mean]} {
            dict set insertion $clock $corner $mean
        }
    }
    close $channel
}
puts "partition insertion delay: $insertion"

proc arrival {pin clock} {
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] $clock slow] * 1e12}]
}

proc add_buffer {master name input output x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block $output]
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    [$buffer findITerm A] connect $input
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

set partition_roots {}
dict for {clock iterms} $partition_clocks {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {min($y == 0 ? $pin_y : $y, $pin_y)}]
    }
    set root_net [add_buffer $partition_clock_buffer partition_${clock}_root [$block findNet $clock] partition_$clock \
        $x [expr {$y + 1.0 * $dbu}]]
    dict set partition_roots $clock [$root_net getFirstOutput]
    set sides {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        dict lappend sides [expr {$pin_x < $x ? "west" : "east"}] $iterm
    }
    dict for {side side_iterms} $sides {
        lassign [[lindex $side_iterms 0] getAvgXY] found side_x
        set side_net [add_buffer $partition_clock_buffer partition_${clock}_${side}_buffer $root_net partition_${clock}_$side \
            $side_x [expr {$y + 1.0 * $dbu}]]
        foreach iterm $side_iterms {
            set inst [$iterm getInst]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set into_spine [expr {[$inst getOrient] eq "MX" ? 1.0 : -1.0}]
            set net [add_buffer $partition_clock_buffer [$inst getName]_${clock}_buffer $side_net \
                [$inst getName]_$clock $pin_x [expr {$pin_y + $into_spine * $dbu}]]
            $iterm connect $net
        }
    }
}
detailed_placement
estimate_parasitics -placement

set delay_count 0
foreach clock [dict keys $partition_clocks] {
    for {set round 0} {$round < 6} {incr round} {
        lassign [::clock_arrival::measure $clock] name pins means
        set mean [expr {[dict get $means slow] * 1e12}]
        set late 0
        foreach iterm [dict get $partition_clocks $clock] {
            set late [expr {$late + [arrival [$iterm getName] $clock] + [dict get $insertion $clock slow] - $mean}]
        }
        set late [expr {$late / [llength [dict get $partition_clocks $clock]]}]
        puts [format "%s: registers %.1f ps, partitions %+.1f ps" $clock $mean $late]
        if {$round > 0} { set step [expr {max(5.0, abs($late - $previous) / $added)}] }
        if {abs($late) < 8} break
        set root [dict get $partition_roots $clock]
        if {$late > 0} {
            set loads [lmap iterm [[$block findNet $clock] getITerms] {
                expr {[$iterm isInputSignal] && [$iterm getInst] ne [$root getInst] ? [$iterm getName] : [continue]}
            }]
        } else {
            set loads [list [[[$root getInst] findITerm A] getName]]
        }
        set added [expr {$round == 0 ? 1 : max(1, round(abs($late) / $step))}]
        for {set count 0} {$count < $added} {incr count} {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $loads] \
                -buffer_name ${clock}_delay$delay_count -net_name ${clock}_delayed$delay_count
            incr delay_count
        }
        set previous $late
        detailed_placement
        estimate_parasitics -placement
    }
}

# TIMING WITH THE TREE
read_constraints func
report_clock_arrivals $build_dir/reports/7_cts_clock_before_repair.rpt

# SCAN CHAIN ORDER
# See scan_reorder.tcl: with the tree built, each chain is stitched again leaf by leaf, so that its shift paths run
# from a later branch into an earlier one or within one leaf.
set scan_outputs {}
foreach {clock inputs outputs} $scan_chains { lappend scan_outputs {*}$outputs }
lassign [reorder_scan_chains $scan_outputs $scan_order_skew $scan_order_weight] wire_before wire_after late_before \
    late_after removed
puts [format "scan order: chain wire %.0f -> %.0f um, links into a leaf later by over %.0f ps %d -> %d, %d link buffers removed" \
    $wire_before $wire_after $scan_order_skew $late_before $late_after $removed]
detailed_placement
estimate_parasitics -placement

# REPAIR
# The clock gate copies stretch each gate's enable net over the spine, and placement's repair saw only the first gate.
repair_electrical
repair_setup_modes $setup_margin
repair_hold_modes

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $build_dir/reports/7_cts_clock.rpt
report_corner_slack
report_tns

write_db $build_dir/7_cts.odb
