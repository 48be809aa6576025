source flow/partition/settings.tcl
source flow/partition/open.tcl
source flow/common/scan_stitch.tcl
open_stage $build_dir/2_3_scan.odb func 1

# GLOBAL PLACEMENT
# The placer's congestion estimate takes the layer capacities that the detailed router can fill. Its global-router
# estimate (-routability_use_grt) crashed the legalizer inside the timing-driven repair (SIGFPE in pointOffMacro) on
# this floorplan, so it keeps its own estimate.
create_pair_fences
set_routing_capacity
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
foreach chain [stitch_scan_chains $scan_chains] { puts "scan chain $chain" }

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max
report_tns

write_db $build_dir/3_1_global_place.odb
