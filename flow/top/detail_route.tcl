source flow/top/settings.tcl
set_thread_count $route_threads

read_libraries
read_db $build_dir/8_global_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION M6
partition_m6_to_master

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# This first route is the repair stage's source of parasitics: the repair places new cells, and its second route,
# from the global route's guides with every wire destroyed, is the route of record and runs to the router's own end.
# So this one stops after iteration 15, when the router's count had stopped falling (171 after iteration 7, 151 after
# 13 and 14, 149 after 15; all in the south pin row, see routing.tcl). TOP_DROUTE_END_ITER sets another end.
set end_iteration [list -droute_end_iter 15]
if {[info exists ::env(TOP_DROUTE_END_ITER)]} {
    set end_iteration [list -droute_end_iter $::env(TOP_DROUTE_END_ITER)]
}
puts "detailed route stops after iteration [lindex $end_iteration 1]"
# TOP_DROUTE_SNAPSHOTS names a folder where the router writes its database after every iteration (drt_iterN.odb), so
# that a route stopped by hand still leaves its last finished iteration for study; the stage's own database is
# written only at the router's end.
if {[info exists ::env(TOP_DROUTE_SNAPSHOTS)]} {
    file mkdir $::env(TOP_DROUTE_SNAPSHOTS)
    set_debug_level DRT snapshot 1
    detailed_route_debug -snapshot_dir [file normalize $::env(TOP_DROUTE_SNAPSHOTS)]
    puts "detailed route snapshots in $::env(TOP_DROUTE_SNAPSHOTS)"
}
detailed_route -output_drc $build_dir/reports/9_detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$end_iteration
check_antennas

write_db $build_dir/9_detail_route.odb
