source flow/top/settings.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/5_global_place.odb
read_constraints func
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED PLACEMENT
detailed_placement

# TIMING REPAIR
# Legalizing moves the long request and grant paths by a few microns, so timing is repaired once more on legal
# positions and the changed cells are placed again.
estimate_parasitics -placement
repair_setup_modes $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/6_detail_place.odb
