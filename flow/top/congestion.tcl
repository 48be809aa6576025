source flow/top/settings.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/6_detail_place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
# A trial route on the placed database, which is not kept. It measures the east-west load at the centre cut, so it
# stops after two rounds of overflow repair.
file mkdir $build_dir/reports
global_route -verbose -allow_congestion -congestion_iterations 2 \
    -congestion_report_file $build_dir/reports/6_detail_place_congestion.rpt

# CENTRE CUT
# Each net is counted once on each horizontal layer whose guides cross the die's centre line.
set block [ord::get_db_block]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set rows [$block getRows]
set spine_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spine_top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set demand [dict create M2 0 M4 0 M6 0]
set over_partitions 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set seen {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        if {![dict exists $demand $layer] || [$box xMin] > $centre || [$box xMax] < $centre || $layer in $seen} continue
        lappend seen $layer
        dict incr demand $layer
        if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} { incr over_partitions }
    }
}

set report [open $build_dir/reports/6_detail_place_centre_cut.rpt w]
dict for {layer count} $demand {
    puts $report "$layer: $count nets cross the centre line"
}
puts $report "outside the spine: $over_partitions"
puts $report "total: [tcl::mathop::+ {*}[dict values $demand]]"
close $report
puts [read [open $build_dir/reports/6_detail_place_centre_cut.rpt]]
