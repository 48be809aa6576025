source flow/partition/settings.tcl
set views $build_dir/views
set corner $::env(VIEW_CORNER)

if {$corner eq ""} {
    set_thread_count $threads
    read_db $build_dir/6_final.odb
    write_verilog $views/lds_partition.v
    write_abstract_lef -bloat_occupied_layers $views/lds_partition.lef

    # M6 OBSTRUCTION
    # The abstract blocks the whole of M6, but the partition's wires and straps lie only on the defined tracks. The
    # obstruction is drawn again as one band over each run of defined tracks, so the free third stays open to the top.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m6 [[ord::get_db_tech] findLayer M6]
    set half_width [expr {[$m6 getWidth] / 2}]
    set bands {}
    foreach y [lsort -integer [[$block findTrackGrid $m6] getGridY]] {
        if {[llength $bands] && $y - [lindex $bands end 1] <= [$m6 getPitch]} {
            lset bands end 1 $y
        } else {
            lappend bands [list $y $y]
        }
    }
    set channel [open $views/lds_partition.lef]
    set text [read $channel]
    close $channel
    set obstruction [string last "  OBS\n" $text]
    if {![regexp -start $obstruction -indices {LAYER M6 ;\n\s*RECT\s+(\S+) \S+ (\S+) \S+ ;\n} $text whole left right]} {
        error "no M6 obstruction in the abstract"
    }
    set left [string range $text {*}$left]
    set right [string range $text {*}$right]
    set rectangles "LAYER M6 ;\n"
    foreach band $bands {
        append rectangles [format "     RECT  %s %.3f %s %.3f ;\n" $left [expr {([lindex $band 0] - $half_width) / double($dbu)}] \
            $right [expr {([lindex $band 1] + $half_width) / double($dbu)}]]
    }
    set channel [open $views/lds_partition.lef w]
    puts -nonewline $channel [string replace $text {*}$whole $rectangles]
    close $channel
    puts "M6 obstruction: [llength $bands] bands"
} else {
    # TIMING MODEL
    set_thread_count $threads
    read_db $build_dir/6_final.odb
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [concat [set ${corner}_libs] [list $macro_lib]] { read_liberty $lib }
    read_sdc $constraints_dir/$design.views.sdc
    set_propagated_clock [all_clocks]
    read_spef $build_dir/6_final.spef
    write_timing_model -library_name lds_partition_$corner -cell_name lds_partition $views/lds_partition_$corner.lib
}
