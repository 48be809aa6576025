source flow/top/settings.tcl
source flow/top/routing.tcl
source flow/common/eco.tcl
source flow/common/eco_buffers.tcl
set_thread_count $route_threads

# Repair on the first route with new and resized cells, then the second detailed route, which is the route of record.
# The sequence is the partition's (flow/partition/eco.tcl): the resizer reads the extraction for every net that it
# leaves alone and builds its new nets along a fresh global route, and the second route takes the first global
# route's guides back on every unchanged net. Slew and setup keep margins for the second route's detours.
set repair_slew_margin 15 ;# % of the limit
set repair_cap_margin 10 ;# % of the limit
set repair_setup_margin 20 ;# ps
set repair_congestion_iterations 20

# PARASITICS
# Extracted in a session of its own, because a database written after extraction loses the router's patches.
extract_in_session $build_dir/9_detail_route.odb $build_dir/9_detail_route.spef $route_threads \
    $platform_dir/rcx_patterns.rules

# The repair starts from the global route's database, whose netlist and placement the first route left as they were,
# with the first route's extraction for every net. The detailed route stage moved the partition's M6 bands onto its
# master, where the global router would take them as one obstruction over the whole block (and M7 above it), and a
# master's obstruction can't be removed (odb::dbBox_destroy leaves it: 2,677 bands before and after); the global route's
# database has them still as the top's own obstructions.
read_libraries {slow fast}
read_db $build_dir/8_global_route.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build_dir/reports
set block [ord::get_db_block]

foreach corner {slow fast} { read_spef -corner $corner $build_dir/9_detail_route.spef }
read_constraints func
report_corner_slack
report_tns
report_clock_arrivals $reports/10_eco_clock_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco_electrical_before.rpt
puts [format "eco before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# GLOBAL ROUTE AGAIN
# With the south pin row's keep-out. The guides of the first global route are kept for the second detailed route.
set snapshot [eco_snapshot]
set guides [eco_save_guides]
south_pin_keep_out
set_top_routing_capacity
global_route -allow_congestion -congestion_iterations $repair_congestion_iterations \
    -congestion_report_file $reports/10_eco_congestion.rpt
foreach corner {slow fast} { read_spef -corner $corner $build_dir/9_detail_route.spef }
est::set_parasitics_src detailed_routing

# REPAIR
# Slew and load, then setup in func and in the self-test, then hold in every mode (the queue macros' clock pins with
# their guard, see repair_hold_modes).
global_route -start_incremental -allow_congestion
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_setup_modes $repair_setup_margin
repair_hold_modes
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco_electrical_repaired.rpt
puts "eco: [legalize_changed $snapshot] new or resized cells legalized"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/10_eco_congestion_repaired.rpt
report_corner_slack
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_eco_electrical_placed.rpt
puts [format "eco placed: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations (global route estimate)" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# SECOND DETAILED ROUTE
# Nets with a port keep the new guides, which respect the south pin row's keep-out.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} { dict unset guides [$net getName] }
}
puts "eco: [eco_restore_guides $snapshot $guides] unchanged nets take the first route's guides back"
partition_m6_to_master
south_pin_keep_out
detailed_route -output_drc $reports/10_eco_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas
write_db $build_dir/10_eco.odb
