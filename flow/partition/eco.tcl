source flow/partition/settings.tcl
source flow/partition/open.tcl
source flow/partition/timing.tcl
source flow/common/eco.tcl
source flow/common/eco_buffers.tcl
set ::clock_tree_built 1

# PARASITICS
# Extracted in a session of its own, because a database written after extraction loses the router's patches.
extract_in_session $build_dir/5_2_route.odb $build_dir/5_2_route.spef $threads $platform_dir/rcx_patterns.rules
open_stage $build_dir/5_2_route.odb func 1 {slow fast}
set out $build_dir/reports
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_2_route.spef }
read_constraints func 1
report_corner_slack $out/eco_slack_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical_before.txt
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Setup first moves cells on failing paths to faster threshold flavours of the same footprint, which changes no wire.
# Only failing paths are taken here, since the repair below keeps its own margin. The self-test mode differs from
# func only by bist_run held at 1, so its paths are a subset of func's and one repair in func serves both.
set swapped [vt_swap_setup 0]
puts "eco: $swapped cells moved to a faster flavour"
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "eco after the flavour swap: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $capacitance]

# Slew, capacitance and hold misses, and setup that the flavours can't mend, take new or larger cells, whose placing
# costs one more full detailed route (84 minutes for the fenced route at eight threads, see eco_route). The repair
# keeps a margin on slew, capacitance and setup for the new route's detours. What the new route leaves is mended by
# flavour swaps in the next stage (tune.tcl), which change no wire.
set rerouted 0
if {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0} {
    set snapshot [eco_snapshot]
    # The first global route's guides, which the first detailed route followed (it saves no guide updates of its own)
    set guides [eco_save_guides]
    # The resizer takes a net's parasitics from the extraction while the net stays as routed, and builds the new
    # buffer trees of the nets it changes along their global routes. The global router does take the saved guides
    # back as its routes when the database is read, but the resizer could not build a tree from them (RSZ-0074 on a
    # net of 13 pins, "found route to 1 pins"), and without a parasitics source it judged every net by the wire-load
    # model (912 slew misses where the extraction had 180, and 1,141 buffers). So the database is routed globally
    # again first. Its wires go first, since the global router takes a net that has wires as routed and then returns
    # trees that miss most of its pins. The second detailed route below gets the first route's guides back on every
    # net that the repair leaves alone (eco_route).
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    puts "eco: wires of $count routed nets destroyed ahead of the global route"
    set_routing_capacity
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_2_route.spef }
    est::set_parasitics_src detailed_routing
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_vt_swap -skip_crit_vt_swap
    repair_hold
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical_repaired.txt
    # Registers that the data path's repair leaves short of the setup margin take a later capture clock where their
    # own launch paths and hold allow it (the reset input's paths into the bank grant registers, all SLVT already).
    set delayed [eco_capture_delay $eco_setup_margin $hold_margin $eco_port_clock_limit $capture_delay_buffer]
    puts "eco: [llength $delayed] registers take a later capture clock"
    # Nets that the repair leaves over the slew limit, in its own estimate or once its cells are legalized, take a
    # repeater halfway to their far loads (a repair buffer that legalization put 60 um from its load, and a placement
    # buffer's 80 um net, were left so and missed the limit after routing). Each round is legalized and routed
    # globally before the timer reads the nets again.
    for {set round 0} {1} {incr round} {
        puts "eco: [legalize_changed $snapshot] new or resized cells legalized"
        global_route -end_incremental -allow_congestion
        set violators [dict size [slew_violators]]
        puts "eco: $violators slew violations after legalization"
        if {$violators == 0 || $round == 3} break
        global_route -start_incremental -allow_congestion
        puts "eco: [eco_split_slew_nets $slew_repeater] slew repeaters"
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/eco_electrical_placed.txt
    report_corner_slack $out/eco_slack_placed.txt
    global_route -start_incremental -allow_congestion
    eco_route $snapshot $out/eco_drc.rpt $build_dir/5_3_eco.odb $guides
    set rerouted $count
} else {
    write_db $build_dir/5_3_eco.odb
}
puts "eco: $rerouted nets rerouted"
