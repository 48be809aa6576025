# OpenROAD flattens the partition into its database under net names that the partition's SPEF does not match
# (STA-1650 on most of its nets), so flat timing runs in sta.
if {[info commands ::ord::get_db] ne ""} { error "flat timing runs in sta, not in OpenROAD" }

set modes {func shift bist}
set corners {SS FF}
set top_out [expr {[info exists ::env(FLAT_TOP_OUT)] ? $::env(FLAT_TOP_OUT) : "build/signoff/lds_top"}]
set partition_out [expr {[info exists ::env(FLAT_PARTITION_OUT)] ? $::env(FLAT_PARTITION_OUT) : "build/signoff/lds_partition"}]
set build_dir [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build/checks/flat_timing"}]
file mkdir $build_dir

# SESSIONS
# Each mode and corner gets a session of its own, because the SDC places port delays at the mean clock arrival
# of the corner in hand, and a second corner in the session would mix the latencies. The three modes of a corner
# run side by side.
proc session_output {channel log key} {
    puts -nonewline $log [read $channel]
    if {[eof $channel]} {
        fconfigure $channel -blocking 1
        set ::session_status($key) [expr {[catch {close $channel}] ? "failed" : "ended"}]
        close $log
    }
}

if {![info exists ::env(FLAT_MODE)]} {
    set failed 0
    foreach corner $corners {
        foreach mode $modes {
            file delete $build_dir/${mode}_$corner.result
            set command [list env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP_OUT=$top_out FLAT_PARTITION_OUT=$partition_out \
                FLAT_BUILD=$build_dir [info nameofexecutable] -no_init -exit [info script] 2>@1]
            set channel [open |$command r]
            fconfigure $channel -blocking 0
            fileevent $channel readable [list session_output $channel [open $build_dir/${mode}_$corner.log w] $mode,$corner]
        }
        foreach mode $modes {
            if {![info exists ::session_status($mode,$corner)]} { vwait ::session_status($mode,$corner) }
            if {$::session_status($mode,$corner) ne "ended"} {
                puts "FLAT ERROR $mode $corner session failed, see $build_dir/${mode}_$corner.log"
                set failed 1
            }
        }
    }

    # SUMMARY
    puts [format "%-6s %-6s %12s %12s %12s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $corners {
        foreach mode $modes {
            set result $build_dir/${mode}_$corner.result
            if {![file exists $result]} {
                puts [format "%-6s %-6s %12s" $mode $corner "no result"]
                set failed 1
                continue
            }
            set channel [open $result]
            lassign [read $channel] setup_wns setup_tns hold_wns hold_tns
            close $channel
            puts [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
            if {$setup_wns < 0 || $hold_wns < 0} { set failed 1 }
        }
    }
    puts "times in ps, clocks [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] ? "ideal" : "propagated"}]"
    puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
    exit $failed
}

# ONE MODE AND CORNER
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set top_netlist $top_out/layout/final.v
set partition_netlist $partition_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
set partition_spef $partition_out/parasitics/$corner.spef
set sdc constraints/lds_top.$mode.sdc
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc] {
    if {![file exists $file]} { error "missing $file" }
}

# LIBRARIES
# OpenSTA passes no clock edge through an ICG whose enable or test enable is held at 1, which leaves the gated
# registers untimed in shift mode. The session reads copies of the sequential views without that arc's condition.
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    set source [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
    set channel [open $source]
    set text [read $channel]
    close $channel
    set copy $build_dir/[file tail $source]
    set channel [open $copy.$mode w]
    puts -nonewline $channel [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $channel
    lappend libraries $copy.$mode
}
lappend libraries $platform_dir/lib/NLDM/fakeram7_256x32.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib
foreach library $libraries { read_liberty $library }

# NETLISTS
read_verilog $partition_netlist
read_verilog $top_netlist
link_design lds_top

# PARASITICS
set partitions [get_cells -quiet -filter "ref_name == lds_partition" *]
if {[llength $partitions] != 4} { error "lds_top holds [llength $partitions] partitions, not 4" }
read_spef $top_spef
foreach instance $partitions {
    read_spef -path [get_full_name $instance] $partition_spef
}

# Only tie cells may go without parasitics. Anything else means that a netlist and its SPEF are of different runs.
report_parasitic_annotation -report_unannotated > $build_dir/${mode}_${corner}_annotation.rpt
set channel [open $build_dir/${mode}_${corner}_annotation.rpt]
set missing {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin] && [lindex [split $pin /] end] ni {L H}} { lappend missing $pin }
}
close $channel
if {[llength $missing]} { error "[llength $missing] drivers have no parasitics, such as [lindex $missing 0]" }

# CONSTRAINTS
# Before the clock tree is built (FLAT_IDEAL_CLOCKS set), the clocks stay ideal and port delays count from the clock edge.
set ::clock_tree_built [expr {![info exists ::env(FLAT_IDEAL_CLOCKS)]}]
read_sdc $sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# REPORTS
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    > $build_dir/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
    > $build_dir/${mode}_${corner}_hold.rpt
report_wns -max
report_tns -max
report_wns -min
report_tns -min

set figures {}
foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}
set channel [open $build_dir/${mode}_$corner.result w]
puts $channel $figures
close $channel
