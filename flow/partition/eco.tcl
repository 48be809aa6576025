source flow/partition/settings.tcl
source flow/partition/open.tcl
source flow/partition/timing.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1
open_stage $build_dir/5_2_route.odb func 1 {slow fast}
set out $build_dir/reports

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_2_route.spef }
read_constraints func 1
report_corner_slack $out/eco_slack_before.txt
report_worst_slack -max
report_worst_slack -min

# REPAIR
set_global_routing_layer_adjustment $min_routing_layer-M5 $routing_adjustment
set_global_routing_layer_adjustment $max_routing_layer 0
# Routed wires cost the atomic and bank paths up to 80 ps against global-route estimates, and left 328 pins over
# the slew limit.
set snapshot [eco_snapshot]
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin 0
repair_hold
eco_route $snapshot $eco_route_iterations
check_antennas
write_db $build_dir/5_3_eco.odb
