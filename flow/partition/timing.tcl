# Registers on port paths, as sign-off's port skew check takes them: the endpoints of the data inputs and the
# startpoints of the outputs, as a dictionary of instance names.
proc port_registers {} {
    set skip [get_ports {core_clk ring_clk scan_en}]
    set inputs [lmap port [all_inputs] { if {$port in $skip} continue; set port }]
    set port_registers {}
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $port_registers
}

proc report_clock_arrivals {file} {
    global macro_master
    set out [open $file w]
    set port_registers [port_registers]
    set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $macro_master" *] -filter "name == clk"]

    puts $out [format "%-8s %-8s %8s %8s %8s %8s %8s %8s" clock corner sinks mean min max "port lo" "port hi"]
    foreach clock {core_clk ring_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {corner mean} $means {
            set times {}
            set port_times {}
            dict for {pin corners} $pins {
                set time [dict get $corners $corner]
                lappend times $time
                if {[dict exists $port_registers [get_full_name [$pin instance]]]} { lappend port_times $time }
            }
            set port_times [lsort -real $port_times]
            puts $out [format "%-8s %-8s %8d %8.1f %8.1f %8.1f %+8.1f %+8.1f" $clock $corner [llength $times] \
                [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] \
                [expr {([lindex $port_times 0] - $mean) * 1e12}] [expr {([lindex $port_times end] - $mean) * 1e12}]]
        }
    }

    puts $out "\nbank macro clock pins, ps"
    foreach pin $macro_clocks {
        set line [format "%-32s" [get_full_name $pin]]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner time} $corners { append line [format "  %s %6.1f" $corner [expr {$time * 1e12}]] }
        }
        puts $out $line
    }
    close $out
}

# Cells between the macros' read data and write data, which is the single-cycle atomic path
proc atomic_cells {} {
    global macro_master
    set macros [get_cells -filter "ref_name == $macro_master" *]
    set fanin [dict create]
    foreach cell [get_fanin -to [get_pins -of_objects $macros -filter "name =~ wd_in*"] -flat -only_cells] {
        dict set fanin [get_full_name $cell] 1
    }
    set cells {}
    foreach cell [get_fanout -from [get_pins -of_objects $macros -filter "name =~ rd_out*"] -flat -only_cells] {
        if {[dict exists $fanin [get_full_name $cell]] && [get_property $cell ref_name] ne $macro_master} { lappend cells $cell }
    }
    return $cells
}

proc report_hold_cells {file} {
    global macro_master
    set macros [get_cells -filter "ref_name == $macro_master" *]
    set feeding [get_cells -quiet [get_fanin -to [get_pins -of_objects $macros -filter "direction == input && name != clk"] \
        -flat -only_cells] -filter "name =~ hold*"]
    set atomic [lmap cell [atomic_cells] { expr {[string match hold* [get_full_name $cell]] ? $cell : [continue]} }]
    set channel [open $file w]
    puts $channel "hold cells: [llength [get_cells -quiet hold*]]"
    puts $channel "hold cells feeding macro inputs: [llength $feeding]"
    puts $channel "hold cells on the atomic path: [llength $atomic]"
    close $channel
}

# Delay goes on the flop-fed legs into the macros (store data, BIST data, address), never on the single-cycle read,
# atomic unit and write path from rd_out to wd_in, so that path's nets are held fixed while hold is repaired.
proc repair_hold {} {
    global macro_master hold_cells hold_margin
    set macros [get_cells -filter "ref_name == $macro_master" *]
    set atomic_nets [get_nets -of_objects [concat [get_pins -of_objects $macros -filter "name =~ rd_out*"] \
        [get_pins -of_objects [atomic_cells] -filter "direction == output"]]]
    set_dont_touch $atomic_nets
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    set_dont_use $hold_cells
    unset_dont_touch $atomic_nets
}

proc report_corner_slack {file} {
    set channel [open $file w]
    close $channel
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -scenes $corner -path_delay $delay -format end -group_path_count 1 -digits 1 >> $file
        }
    }
}

# Port registers must arrive within 50 ps of the mean clock arrival at every corner. Where the routed tree clocks a
# port register later than the mean by more than the limit given, the leaf buffer that drives it moves to the next
# faster threshold flavour of the same footprint, which changes no wire; one round a call, so the caller measures
# again. Returns the number of buffers moved.
proc balance_port_clocks {limit} {
    set db [ord::get_db]
    set port_registers [port_registers]
    lassign [::clock_arrival::measure core_clk] name pins means
    set leaves {}
    dict for {pin corners} $pins {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        dict for {corner time} $corners {
            set late [expr {($time - [dict get $means $corner]) * 1e12}]
            if {$late <= $limit} continue
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            if {$driver eq "NULL"} continue
            dict set leaves [[$driver getInst] getName] [format "%s %+.1f ps at %s" [get_full_name $pin] $late $corner]
        }
    }
    set moved 0
    dict for {name reason} $leaves {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set faster [faster_flavor $master]
        if {$faster eq "" || [set new [$db findMaster $faster]] eq "NULL" || [$new getWidth] != [[$inst getMaster] getWidth]} {
            puts "port clock: $name ($master) has no faster flavour; $reason"
            continue
        }
        $inst swapMaster $new
        incr moved
        puts "port clock: $name to $faster for $reason"
    }
    return $moved
}
