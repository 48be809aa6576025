source flow/top/settings.tcl
source flow/top/routing.tcl
set_thread_count $threads

read_libraries {slow fast}
read_db $build_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build_dir/reports

# GLOBAL ROUTE
set_top_routing_capacity
# After 20 rounds at these capacities 298 units still overflow, 284 of them on M6 in the first gcell rows along the
# south edge, where the request and operand pins jog on M6 and M7 only; the spine is clear. They are left to the
# detailed router.
partition_m6_obstructions
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $reports/8_global_route_congestion.rpt \
    -verbose
report_centre_cut $reports/8_global_route_centre_cut.rpt

# TIMING
# The ports' reference pin is the register nearest the mean arrival, which moves with the routed parasitics.
estimate_parasitics -global_routing
read_constraints func
report_clock_arrivals $reports/8_global_route_clock.rpt
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
    > $reports/8_global_route_worst.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $reports/8_global_route_worst.rpt
report_corner_slack
report_tns

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_global_route_electrical_before_repair.rpt

# REPAIR
# Routed spine nets are longer than their placement estimates, so slew and setup are repaired once more on the
# global route, and the repaired nets are routed again. Hold repair here re-routes every net it touches to update
# its parasitics, and on 2,008 endpoints it had not finished its first pass after 15 minutes, so hold is left to
# the repair stage on the routed database.
global_route -start_incremental -allow_congestion
repair_electrical
repair_setup_modes 0
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_global_route_congestion_repaired.rpt
write_db $build_dir/8_global_route.odb
estimate_parasitics -global_routing
report_corner_slack
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_global_route_electrical.rpt

# CONGESTION MAP
set resolution [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / 1500}]
proc draw {picture} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution $::resolution $picture
}
gui::show "draw $build_dir/8_global_route_congestion.png" false
