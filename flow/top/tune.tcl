source flow/top/settings.tcl
source flow/common/eco.tcl
set_thread_count $route_threads

# PARASITICS
# Extracted in a session of its own, because a database written after extraction loses the router's patches.
extract_in_session $build_dir/10_eco.odb $build_dir/10_eco.spef $route_threads \
    $platform_dir/rcx_patterns.rules

read_libraries {slow fast}
read_db $build_dir/10_eco.odb
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set reports $build_dir/reports

foreach corner {slow fast} { read_spef -corner $corner $build_dir/10_eco.spef }
read_constraints func
report_corner_slack
report_tns
report_clock_arrivals $reports/11_tune_clock_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_tune_electrical_before.rpt

# FLAVOUR SWAPS
# The second route (eco.tcl) is final, so every move here keeps the cell's footprint and changes no wire. Setup
# first, in func and in the self-test, whose BIST read legs into the queue macros func leaves out; then the port registers'
# clocks; then hold, by slower flavours on the failing paths, as long as setup keeps its floor. What needs new cells
# is reported and stays open.
set swapped 0
foreach mode {func bist} {
    read_constraints $mode
    incr swapped [vt_swap_setup $eco_setup_margin]
}
read_constraints func
puts "tune: $swapped cells moved to a faster flavour"
set balanced 0
for {set round 1} {$round <= 3} {incr round} {
    if {[set moved [balance_port_clocks $eco_port_clock_limit]] == 0} break
    incr balanced $moved
}
puts "tune: $balanced clock buffers moved for the port registers"
# Hold in every mode: the queue BIST's paths are timed only in shift and bist. A swap is judged against the setup of
# the mode it is made in, so func's setup is reported again at the end.
set slowed 0
foreach mode {func shift bist} {
    read_constraints $mode
    incr slowed [vt_swap_hold $eco_hold_margin $eco_hold_setup_floor]
}
read_constraints func
puts "tune: $slowed cells moved to a slower flavour"

report_corner_slack
report_tns
report_clock_arrivals $reports/11_tune_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_tune_electrical.rpt
puts [format "tune result: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_db $build_dir/11_tune.odb
