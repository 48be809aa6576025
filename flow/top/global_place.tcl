source flow/top/settings.tcl
source flow/common/scan_stitch.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/4_scan.odb
read_sdc $constraints_dir/$design.func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
foreach chain [stitch_scan_chains $scan_chains] { puts "scan chain $chain" }

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

write_db $build_dir/5_global_place.odb
