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
# The router runs to its own end (64 iterations or no violations). TOP_DROUTE_END_ITER stops it earlier for a trial
# whose database is wanted for the later stages' figures; such a route is unfinished and is recorded as such.
set end_iteration {}
if {[info exists ::env(TOP_DROUTE_END_ITER)]} {
    set end_iteration [list -droute_end_iter $::env(TOP_DROUTE_END_ITER)]
    puts "detailed route stops after iteration $::env(TOP_DROUTE_END_ITER) (TOP_DROUTE_END_ITER)"
}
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
