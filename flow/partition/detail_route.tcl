source flow/partition/settings.tcl
set_thread_count $threads
read_db $build_dir/5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas

write_db $build_dir/5_2_route.odb
