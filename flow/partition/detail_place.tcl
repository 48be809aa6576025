source flow/partition/settings.tcl
source flow/partition/open.tcl
open_stage $build_dir/3_1_global_place.odb func 1

# DETAILED PLACEMENT
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# SUPPLY PINS
# Buffers that repair added since the grid was built have their supply pins open until now.
global_connect

write_db $build_dir/3_place.odb
