source flow/top/settings.tcl
set_thread_count $route_threads

read_libraries
read_db $build_dir/8_global_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION M6
# The global router merges a block's obstructions on one layer into their bounding box, and then also blocks M7, the
# top routing layer, over the whole block. The partition's M6 bands were therefore kept off the master until now.
set master [[ord::get_db] findMaster $partition_master]
set m6 [[ord::get_db_tech] findLayer M6]
foreach band [partition_m6_bands] {
    lassign [lmap value $band { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $master $m6 $x0 $y0 $x1 $y1
}
puts "partition M6 obstruction: [llength [partition_m6_bands]] bands"

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/9_detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas

write_db $build_dir/9_detail_route.odb
