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
    if {![regexp -start $obstruction -indices {LAYER M6 (?:DESIGNRULEWIDTH \S+ )?;\n\s*RECT\s+(\S+) \S+ (\S+) \S+ ;\n} $text whole left right]} {
        error "no M6 obstruction in the abstract"
    }
    set left [expr {round([string range $text {*}$left] * $dbu)}]
    set right [expr {round([string range $text {*}$right] * $dbu)}]

    # The top lands its via stacks on the M6 supply pins, so the bands leave them and their spacing open.
    set spacing [$m6 getSpacing]
    set pins {}
    foreach net_name {VDD VSS} {
        foreach bpin [[$block findBTerm $net_name] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $m6} continue
                lappend pins [list [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] [$box yMax]]
            }
        }
    }
    # Each band covers the partition's minimum-width wires on its tracks, so it is spaced as a wire of that width;
    # as a wide shape it would claim the wide-metal spacing (0.072 um) and leave the free tracks between bands unusable.
    set rectangles [format "LAYER M6 DESIGNRULEWIDTH %.3f ;\n" [expr {[$m6 getWidth] / double($dbu)}]]
    set pieces 0
    foreach band $bands {
        set bottom [expr {[lindex $band 0] - $half_width}]
        set top [expr {[lindex $band 1] + $half_width}]
        set cuts {}
        foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {$y1 > $bottom && $y0 < $top} { lappend cuts [list $x0 $x1] }
        }
        set x $left
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $x} {
                append rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {$x / double($dbu)}] \
                    [expr {$bottom / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$top / double($dbu)}]]
                incr pieces
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            append rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {$x / double($dbu)}] \
                [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
            incr pieces
        }
    }
    set channel [open $views/lds_partition.lef w]
    puts -nonewline $channel [string replace $text {*}$whole $rectangles]
    close $channel
    puts "M6 obstruction: [llength $bands] bands in $pieces pieces, [llength $pins] supply pin shapes left open"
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

    # INPUT SLEW LIMIT
    # Each data input and input bus takes the slew at which the arcs were written as its max_transition.
    set channel [open $views/lds_partition_$corner.lib]
    set text [read $channel]
    close $channel
    set limited 0
    set lines {}
    set group ""
    foreach line [split $text "\n"] {
        lappend lines $line
        if {[regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> group]} continue
        if {[regexp {^\s*direction : input;} $line] && $group ni {core_clk ring_clk VDD VSS}} {
            lappend lines "      max_transition : $::view_input_slew;"
            incr limited
        }
    }
    if {!$limited} { error "no input of the timing model took a slew limit" }
    set channel [open $views/lds_partition_$corner.lib w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    puts "max_transition $::view_input_slew ps on $limited inputs and input buses"
}
