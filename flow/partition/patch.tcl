source flow/partition/settings.tcl
source flow/partition/open.tcl
source flow/partition/timing.tcl
source flow/common/eco.tcl
source flow/common/eco_buffers.tcl
set ::clock_tree_built 1

# PARASITICS
# The swaps of the tune stage changed no wire, so the repair stage's extraction still holds.
open_stage $build_dir/5_4_tune.odb func 1 {slow fast}
set out $build_dir/reports
foreach corner {slow fast} { read_spef -corner $corner $build_dir/5_3_eco.spef }
read_constraints func 1
report_corner_slack $out/patch_slack_before.txt
report_worst_slack -max
report_worst_slack -min

# LONG NETS ON FAILING PATHS
# A setup miss that the second route leaves on a long net with one load (the reset input's path into
# u_return_xbar.ret_mask[0] ran 134 um from its last buffer, 91.5 ps of wire) takes a repeater halfway along the
# net. Only the new repeater and the split net are routed again. The database keeps the guides that the second route
# followed, so the router takes every other net's wires as routed (the repair stage's new global route had put thousands
# of routed nets outside their guides).
proc long_failing_nets {margin length} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set hops {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
        # The path lists its pins from the endpoint back.
        set pins [lreverse [[$end path] pins]]
        foreach driver [lrange $pins 0 end-1] load [lrange $pins 1 end] {
            if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} continue
            if {[$driver instance] eq "NULL" || [$load instance] eq "NULL"} continue
            set net [get_nets -of_objects $load]
            if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} continue
            lassign [inst_centre [sta::sta_to_db_inst [$driver instance]]] dx dy
            lassign [inst_centre [sta::sta_to_db_inst [$load instance]]] lx ly
            set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
            if {$distance < $length} continue
            dict set hops [get_full_name $net] [list $load [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}] \
                $distance [get_full_name [$end pin]]]
        }
    }
    return $hops
}

set patch_setup_margin 0 ;# ps
set patch_net_length 80 ;# um
# A BUFx4f (LVT) takes about what it saves on such a wire, so the repeater is a larger SLVT buffer.
set patch_repeater BUFx6f_ASAP7_75t_SL
set hops [long_failing_nets $patch_setup_margin $patch_net_length]
puts "patch: [dict size $hops] long nets on paths under $patch_setup_margin ps"
if {[dict size $hops] == 0} {
    write_db $build_dir/5_5_patch.odb
    exit
}

set snapshot [eco_snapshot]
global_route -start_incremental -allow_congestion
set count 0
dict for {net hop} $hops {
    lassign $hop load x y distance endpoint
    set buffer patch_repeater_[incr count]
    insert_buffer -buffer_cell $patch_repeater -load_pins [list $load] -location [list $x $y] -buffer_name $buffer \
        -net_name ${buffer}_net
    puts [format "patch: %s on %s (%.1f um to %s, at %.1f %.1f um)" $buffer $net $distance [get_full_name $load] $x $y]
}
puts "patch: [legalize_changed $snapshot] new cells legalized"
global_route -end_incremental -allow_congestion
report_corner_slack $out/patch_slack_placed.txt
report_worst_slack -max

# ROUTE THE CHANGED NETS
# Nets whose pins changed or whose cells moved lose their wires; the router then routes them and mends what they
# touch.
lassign $snapshot cells nets
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $nets $name] || [lsort [lmap iterm [$net getITerms] { $iterm getName }]] ne [dict get $nets $name]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne \
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} { set changed 1 }
    }
    if {!$changed} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
puts "patch: wires of $destroyed nets destroyed"
detailed_route -output_drc $out/patch_drc.rpt -drc_report_iter_step 1 -verbose 1
check_antennas
write_db $build_dir/5_5_patch.odb
