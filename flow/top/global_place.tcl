source flow/top/settings.tcl
source flow/common/scan_stitch.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/4_scan.odb
read_constraints func
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
# Stitched one clock gate at a time: stitched by place alone, neighbours on different gated trees needed 4,966 hold
# buffers on shift paths after the tree (worst -111 ps), 3,750 of them in the south channel.
foreach chain [stitch_scan_chains $scan_chains 1] { puts "scan chain $chain" }

# ELECTRICAL REPAIR
# Every port gets its own buffer, so a port's load is one pin and its wire stays at the edge.
estimate_parasitics -placement
buffer_ports
repair_electrical

# TIMING REPAIR
repair_setup_modes $setup_margin
report_worst_slack -max
report_tns

write_db $build_dir/5_global_place.odb
