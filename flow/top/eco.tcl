source flow/top/settings.tcl
source flow/common/eco.tcl
set_thread_count $route_threads

# PARASITICS
# Extracted in a session of its own, because a database written after extraction loses the router's patches.
extract_in_session $build_dir/9_detail_route.odb $build_dir/9_detail_route.spef $route_threads \
    $platform_dir/rcx_patterns.rules

read_libraries {slow fast}
read_db $build_dir/9_detail_route.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build_dir/reports

foreach corner {slow fast} { read_spef -corner $corner $build_dir/9_detail_route.spef }
read_constraints func
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco_electrical_before.rpt

# REPAIR
set snapshot [eco_snapshot]
# The master carries the partition's M6 bands from the detailed route on, and a master's obstruction can't be taken
# off again (odb keeps the box), so this incremental global route sees each partition blocked on M6 and M7 whole and
# routes new nets round it.
global_route -start_incremental -allow_congestion
repair_electrical
repair_setup_modes 0
repair_hold_modes
set rerouted [eco_route $snapshot $reports/10_eco_drc.rpt $build_dir/10_eco.odb]
puts "eco: $rerouted nets rerouted"
