source flow/partition/settings.tcl
source flow/partition/open.tcl
source flow/partition/timing.tcl
source flow/common/eco.tcl
set ::clock_tree_built 1

# PARASITICS OF THE REPAIRED ROUTE
# Extracted in a session of its own, because a database written after extraction loses the router's patches.
extract_in_session $build_dir/5_3_eco.odb $build_dir/5_3_eco.spef $threads $platform_dir/rcx_patterns.rules
open_stage $build_dir/5_3_eco.odb func 1 {slow fast}
set out $build_dir/reports
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_3_eco.spef }
read_constraints func 1
report_corner_slack $out/tune_slack_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/tune_electrical_before.txt
report_worst_slack -max
report_worst_slack -min

# FLAVOUR SWAPS
# Every move keeps the cell's footprint, so no wire changes and the route stands. Setup first, to tune_setup_margin;
# then the port registers' clocks, which sign-off holds within 50 ps of the mean at every corner and which the new
# route moves; then hold, by slower flavours on the failing paths' launching registers, data cells and nearest clock
# buffers, as long as setup keeps tune_hold_setup_floor; last, the drivers of nets over the slew limit.
set swapped [vt_swap_setup $tune_setup_margin]
puts "tune: $swapped cells moved to a faster flavour"
# What the data path's flavours can't mend (the reset input's buffer tree into the self-test's state register, all
# SLVT already) is taken by a later capture clock: slower leaf buffers.
set delayed [vt_swap_capture $tune_setup_margin $tune_hold_margin $eco_port_clock_limit]
puts "tune: $delayed clock buffers moved to a slower flavour"
for {set round 1} {$round <= 3} {incr round} {
    if {[balance_port_clocks $eco_port_clock_limit] == 0} break
}
set slowed [vt_swap_hold $tune_hold_margin $tune_hold_setup_floor]
puts "tune: $slowed cells moved to a slower flavour"
# Slew misses left by the route take a faster flavour of their driver.
set strengthened [vt_swap_slew $tune_hold_setup_floor $tune_hold_margin]
puts "tune: $strengthened drivers moved to a faster flavour for slew"

report_corner_slack $out/tune_slack_after.txt
report_clock_arrivals $out/tune_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/tune_electrical_after.txt
puts [format "tune result: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_db $build_dir/5_4_tune.odb
