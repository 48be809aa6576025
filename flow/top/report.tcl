source flow/top/settings.tcl
set_thread_count $threads

set stage $::env(TOP_STAGE)
set mode $::env(TOP_MODE)

# A routed stage is timed at both corners on its extracted parasitics.
set corners [expr {[file exists $build_dir/$stage.spef] ? {slow fast} : {slow}}]
read_libraries $corners
if {[file extension $stage] eq ".v"} {
    read_verilog $stage
    link_design $design
    set stage [file rootname [file tail $stage]]
} else {
    read_db $build_dir/$stage.odb
}
file mkdir $build_dir/reports
set prefix $build_dir/reports/${stage}_$mode
read_sdc $constraints_dir/$design.$mode.sdc

set block [ord::get_db_block]
set placed [expr {[llength [$block getRows]] > 0 && [[lindex [$block getInsts] 0] isPlaced]}]
if {[llength $corners] > 1} {
    set ::clock_tree_built 1
    read_sdc $constraints_dir/$design.$mode.sdc
    foreach corner $corners { read_spef -corner $corner $build_dir/$stage.spef }
} elseif {$placed} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# CONSTRAINTS
check_setup -verbose > $prefix.check_setup.rpt

# SUMMARY
set summary [open $prefix.summary.rpt w]
puts $summary "stage $stage, mode $mode, corners $corners"
foreach {check side} {setup max hold min} {
    puts $summary [format "%s WNS %.1f ps, TNS %.1f ps" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
if {[llength $corners] > 1} {
    close $summary
    foreach corner $corners {
        foreach side {max min} {
            report_checks -scenes $corner -path_delay $side -format end -group_path_count 1 -digits 1 >> $prefix.summary.rpt
        }
    }
    set summary [open $prefix.summary.rpt a]
}

# SPINE
if {$placed} {
    set rows [$block getRows]
    set spine_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set spine_top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
    set spine_area [expr {double([[$block getDieArea] dx]) * ($spine_top - $spine_bottom)}]
    set cells 0
    set cell_area 0.0
    set queue_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master getName] eq $queue_master} {
            set queue_area [expr {$queue_area + $area}]
        } elseif {![$master isBlock]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    puts $summary [format "spine %.0f um2: %d cells %.0f um2, queue macros %.0f um2, utilization %.1f%%" \
        [expr {$spine_area / $units}] $cells [expr {$cell_area / $units}] [expr {$queue_area / $units}] \
        [expr {100 * ($cell_area + $queue_area) / $spine_area}]]
}

# PATH GROUPS
# The issue and return groups also give the worst arrival at the partition pin or the merge register, which the
# top side's 600 ps of the boundary budget bounds.
proc report_group {name args} {
    global prefix summary
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        puts $summary [format "%-26s no path" $name]
        return
    }
    set path [lindex $paths 0]
    puts $summary [format "%-26s %8.1f ps slack %8.1f ps arrival  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
        [sta::time_sta_ui [$path data_arrival_time]] [get_full_name [lindex [[$path path] pins] end]] \
        [get_full_name [$path pin]]]
    set channel [open $prefix.paths.rpt a]
    puts $channel "\n==== $name"
    close $channel
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 {*}$args >> $prefix.paths.rpt
}

file delete $prefix.paths.rpt
set queue_inputs [get_pins -of_objects [get_cells -filter "ref_name == $queue_master"] -filter "direction == input"]
set queue_outputs [get_pins -of_objects [get_cells -filter "ref_name == $queue_master"] -filter "direction == output"]

report_group "request ports" -from [get_ports {req_valid req_queue req_return req_addr* req_op* req_data*}]
report_group "pop ports" -from [get_ports {pop_a pop_b}]
report_group "grant loop" -from [get_cells u_scheduler.*] -to [get_cells u_scheduler.*]
report_group "issue to partitions" -to [get_pins u_partition*/issue_*]
report_group "returns to merge" -through [get_pins u_partition*/ret_*]
report_group "queue macro inputs" -to $queue_inputs
report_group "queue read to operands" -through $queue_outputs
report_group "operand and ready ports" -to [get_ports {opa_* opb_* req_ready}]
report_group "ring and crossings" -to [get_clocks ring_clk]
report_group "all"

# CENTRE CUT
# East-west demand is every net with pins on both sides of the die's centre line; supply is the horizontal tracks
# that cross the line in the spine and are not taken by supply straps, on M4 and M6.
if {$placed} {
    set dbu [$block getDbUnitsPerMicron]
    set centre [expr {[[$block getDieArea] xMax] / 2}]
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { set x [lindex [[$iterm getInst] getLocation] 0] }
            if {$x < $centre} { set west 1 } else { set east 1 }
        }
        foreach bterm [$net getBTerms] {
            set x [[$bterm getBBox] xMin]
            if {$x < $centre} { set west 1 } else { set east 1 }
        }
        if {$west && $east} { incr crossing }
    }

    set tracks_total 0
    foreach layer_name {M4 M6} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set taken {}
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    if {[$box xMin] <= $centre && [$box xMax] >= $centre} { lappend taken [list [$box yMin] [$box yMax]] }
                }
            }
        }
        lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
        set free 0
        for {set index 0} {$index < $count} {incr index} {
            set y [expr {$origin + $index * $step}]
            if {$y < $spine_bottom || $y > $spine_top} continue
            set blocked 0
            foreach span $taken {
                if {$y > [lindex $span 0] - $step && $y < [lindex $span 1] + $step} { set blocked 1 }
            }
            if {!$blocked} { incr free }
        }
        puts $summary "centre cut $layer_name: $free free tracks in the spine"
        incr tracks_total $free
    }
    puts $summary [format "centre cut: %d nets cross, %d tracks, %.0f%% use" $crossing $tracks_total \
        [expr {100.0 * $crossing / $tracks_total}]]
}
close $summary
puts [read [open $prefix.summary.rpt]]
