source flow/partition/settings.tcl
source flow/partition/open.tcl
source flow/partition/timing.tcl
set ::clock_tree_built 1
open_stage $build_dir/5_5_patch.odb func 0 {slow fast}
set out $build_dir/reports

# FILL
filler_placement $fill_cells
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# TIMING AFTER ROUTE
# Extraction drops the router's patches, so it comes after the database and the DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_final.spef }
read_constraints func
report_corner_slack $out/final_func_slack.txt
report_clock_arrivals $out/final_clock.txt
report_hold_cells $out/final_hold_cells.txt
report_worst_slack -max
report_tns
report_worst_slack -min
