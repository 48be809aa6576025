source flow/partition/settings.tcl
source flow/partition/open.tcl
source flow/partition/timing.tcl
set mode $::env(REPORT_MODE)
set out $build_dir/reports
file mkdir $out

# After routing the report takes both corners and the extracted parasitics, before it the placed estimate.
if {[info exists ::env(REPORT_STAGE)] && $::env(REPORT_STAGE) eq "final"} {
    set ::clock_tree_built 1
    open_stage $build_dir/6_final.odb $mode 0 {slow fast}
    foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_final.spef }
    read_constraints $mode
    set mode final_$mode
} else {
    open_stage $build_dir/3_place.odb $mode
    estimate_parasitics -placement
}

# SUMMARY
report_worst_slack -max > $out/$mode.summary.txt
report_tns >> $out/$mode.summary.txt
report_worst_slack -min >> $out/$mode.summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/$mode.summary.txt
if {[string match final_* $mode]} { report_corner_slack $out/$mode.slack.txt }

# PATH GROUPS
set macros [get_cells -filter "ref_name == $macro_master" *]
set macro_clocks [get_pins -of_objects $macros -filter "name == clk"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set flop_clocks [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"]

set groups [dict create \
    bank_inputs [list -from $flop_clocks -to $macro_inputs] \
    atomic [list -from $macro_clocks -to [get_pins -of_objects $macros -filter "name =~ wd_in*"]] \
    return [list -from $flop_clocks -to [get_pins u_return_xbar.*/D]] \
    ports_in [list -from [all_inputs]] \
    ports_out [list -to [all_outputs]] \
    any {}]
dict for {group arguments} $groups {
    report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 \
        -group_path_count 3 {*}$arguments > $out/$mode.$group.txt
}

# CONGESTION
if {$mode eq "func"} {
    tee -quiet -file $out/global_route.txt {global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt}
}
