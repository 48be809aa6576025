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
# Stitched by place. Stitched one clock gate at a time (stitch_scan_chains ... 1), the shift paths needed 557 hold
# buffers after the tree instead of 3,109, but the chains' wire doubled (50.5 against 23.2 mm, up and down the spine)
# and the detailed router's markers in the spine's centre rose by half (13,615 against 8,489 after iteration 6).
foreach chain [stitch_scan_chains $scan_chains] { puts "scan chain $chain" }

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
