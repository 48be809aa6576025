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
# TOP_CONGESTION_ADJUSTMENTS (layer and adjustment pairs) lowers the capacities for a trial at the detailed
# router's reach, e.g. the partition's "M2 0.45 M3 0.35 M4 0.1 M5 0.3 M6 0 M7 0".
if {[info exists ::env(TOP_CONGESTION_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(TOP_CONGESTION_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $adjustment }
    puts "layer adjustments: $::env(TOP_CONGESTION_ADJUSTMENTS)"
}
partition_m6_obstructions
global_route -verbose -allow_congestion -congestion_iterations 2 \
    -congestion_report_file $build_dir/reports/6_detail_place_congestion.rpt

# CENTRE CUT
report_centre_cut $build_dir/reports/6_detail_place_centre_cut.rpt
