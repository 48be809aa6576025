proc fail {message} {
    puts "LIBERTY CHECK FAIL: $message"
    exit 1
}

foreach name {LIBERTY_DB LIBERTY_SPEF LIBERTY_SDC LIBERTY_VIEW LIBERTY_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set database $::env(LIBERTY_DB)
set spef $::env(LIBERTY_SPEF)
set sdc $::env(LIBERTY_SDC)
set view $::env(LIBERTY_VIEW)
set corner $::env(LIBERTY_CORNER)
set macro_libraries [expr {[info exists ::env(LIBERTY_MACROS)] ? $::env(LIBERTY_MACROS) : {}}]

# The model drives its clock-to-output tables with the port load alone, while the layout's driver also drives its own
# net to the pin. Behind the partition's output buffers that moved those arcs by at most 4.4 ps (SS, 10 fF), and the
# setup arcs agree exactly.
set load 10.0
set tolerance 10.0

# LIBRARIES
if {![dict exists {slow SS fast FF typical TT} $corner]} { fail "unknown corner $corner" }
set process [dict get {slow SS fast FF typical TT} $corner]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
# The kit holds a second SIMPLE RVT library at FF, so each group is named by the release that the flow reads.
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        lappend libraries $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
    }
}
foreach file [concat [list $database $spef $sdc $view] $libraries $macro_libraries] {
    if {![file isfile $file]} { fail "missing $file" }
}

# VIEW
# write_timing_model writes one pin group a port, so each selected port is parsed from its own group.
set channel [open $view]
set view_text [read $channel]
close $channel
if {![regexp {\mtime_unit\s*:\s*"1(ps|ns)"\s*;} $view_text -> time_unit]} { fail "no time unit in $view" }
set view_scale [dict get {ps 1.0 ns 1000.0} $time_unit]
if {![regexp {\n\s*capacitive_load_unit\s*\(\s*1\s*,\s*ff\s*\)} [string tolower $view_text]]} {
    fail "$view does not count load in fF"
}

proc group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    return -1
}

proc numbers {text} {
    set values {}
    foreach item [split $text ,] {
        set item [string trim $item]
        if {![string is double -strict $item]} { fail "unparsed number '$item' in $::view" }
        lappend values $item
    }
    return $values
}

# Arcs of one port as a list of {clock timing_type table axis values}
proc view_arcs {port} {
    set text $::view_text
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} { fail "port $port is not in $::view" }
    set open [string first "\{" $text $start]
    set close [group_end $text $open]
    if {$open < 0 || $close < 0} { fail "unparsed pin group of $port in $::view" }
    set body [string range $text $open $close]
    set arcs {}
    set position 0
    while {[regexp -indices -start $position {timing\s*\(\s*\)\s*\{} $body match]} {
        set timing_open [lindex $match 1]
        set timing_close [group_end $body $timing_open]
        if {$timing_close < 0} { fail "unparsed timing group of $port in $::view" }
        set timing [string range $body $timing_open $timing_close]
        set position $timing_close
        if {![regexp {related_pin\s*:\s*"?([^";\s]+)"?\s*;} $timing -> clock]} { fail "timing group of $port without related_pin" }
        if {![regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $timing -> type]} { fail "timing group of $port without timing_type" }
        foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
            if {![regexp "$table\\s*\\(\[^)\]*\\)\\s*\\{(\[^\}\]*)\\}" $timing -> contents]} continue
            if {![regexp {values\s*\(\s*"([^"]*)"\s*\)} $contents -> values]} { fail "$table of $port without values" }
            set axis {}
            if {[regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $contents -> index]} { set axis [numbers $index] }
            lappend arcs [list $clock $type $table $axis [numbers $values]]
        }
    }
    return $arcs
}

# Linear in the load, and past either end along the end segment, as the timer reads a table
proc table_value {axis values x} {
    if {[llength $values] == 1 && [llength $axis] == 0} { return [lindex $values 0] }
    if {[llength $axis] != [llength $values] || [llength $axis] < 2} { fail "table of [llength $values] values on [llength $axis] loads" }
    set segment 0
    while {$segment < [llength $axis] - 2 && $x > [lindex $axis $segment+1]} { incr segment }
    lassign [lrange $axis $segment $segment+1] x0 x1
    lassign [lrange $values $segment $segment+1] y0 y1
    return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# OPERATING POINT
# The view takes its nominal voltage and temperature from the libraries of the session that wrote it.
set channel [open |[list gzip -dcf [lindex $libraries 0]]]
set kit_head [read $channel 20000]
catch {close $channel}
set failures 0
set items 0
foreach key {nom_voltage nom_temperature} {
    if {![regexp "\\m$key\\s*:\\s*(\[-0-9.eE+\]+)" $kit_head -> kit_value]} { fail "no $key in [lindex $libraries 0]" }
    if {![regexp "\\m$key\\s*:\\s*(\[-0-9.eE+\]+)" $view_text -> view_value]} { fail "no $key in $view" }
    set verdict [expr {abs($kit_value - $view_value) <= 1e-6 * max(1.0, abs($kit_value)) ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    incr items
    puts [format "%-4s %s view %s, %s libraries %s" $verdict $key $view_value $process $kit_value]
}

# LAYOUT
read_db $database
source $kit_dir/liberty_suppressions.tcl
foreach library [concat $libraries $macro_libraries] { read_liberty $library }
read_sdc $sdc
set_propagated_clock [all_clocks]

# Lowest and highest bit of every bus
set buses {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit]} { dict lappend buses $bus $bit }
}
if {[dict size $buses] == 0} { fail "$database has no bus ports" }
set inputs {}
set outputs {}
dict for {bus bits} $buses {
    set bits [lsort -integer -unique $bits]
    foreach bit [lsort -unique [list [lindex $bits 0] [lindex $bits end]]] {
        set port [get_ports -quiet "$bus\[$bit\]"]
        if {$port eq ""} { fail "port $bus\[$bit\] of the database is unknown to the timer" }
        switch [get_property $port direction] {
            input { lappend inputs "$bus\[$bit\]" }
            output { lappend outputs "$bus\[$bit\]" }
            default { fail "port $bus\[$bit\] is neither input nor output" }
        }
    }
}

# A load set after the SPEF is not timed until the SPEF is read again.
set_load $load [get_ports $outputs]
read_spef $spef

# Setup: arrival from the port at time 0, less the capture clock's latency, plus the check, the worst over every
# endpoint of the clock, as write_timing_model measures it. Clock to output: arrival at the port from the edge.
set layout {}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    foreach port $inputs {
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max -group_path_count 100 \
                    -endpoint_path_count 1] {
                if {[$path_end is_unconstrained] || [$path_end is_output_delay]} continue
                if {[get_name [$path_end target_clk]] ne $clock} continue
                set margin [expr {([$path_end data_arrival_time] - [$path_end target_clk_delay] + [$path_end margin]) * 1e12}]
                set key [list $port $clock setup $edge]
                if {![dict exists $layout $key] || $margin > [dict get $layout $key]} { dict set layout $key $margin }
            }
        }
    }
    unset_input_delay -clock $clock [get_ports $inputs]

    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port $outputs {
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 100 \
                    -endpoint_path_count 1] {
                if {[$path_end is_unconstrained] || ![$path_end is_output_delay]} continue
                if {[get_name [get_property $path_end startpoint_clock]] ne $clock} continue
                set arrival [expr {[$path_end data_arrival_time] * 1e12}]
                set key [list $port $clock clock_to_output $edge]
                if {![dict exists $layout $key] || $arrival > [dict get $layout $key]} { dict set layout $key $arrival }
            }
        }
    }
    unset_output_delay -clock $clock [get_ports $outputs]
}

# VIEW ARCS
set kinds {setup_rising setup rising_edge clock_to_output}
set tables {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
set model {}
foreach port [concat $inputs $outputs] {
    foreach arc [view_arcs $port] {
        lassign $arc clock type table axis values
        if {![dict exists $kinds $type]} continue
        set key [list $port $clock [dict get $kinds $type] [dict get $tables $table]]
        if {[dict exists $model $key]} { fail "two $type arcs of $port to $clock in $view" }
        dict set model $key [expr {[table_value $axis $values $load] * $view_scale}]
    }
}

# COMPARISON
puts "view $view at $corner against $database with $spef"
puts [format "load %.1f fF on outputs, ideal input edges, tolerance %.1f ps" $load $tolerance]
puts [format "%-6s %-22s %-9s %-16s %-5s %9s %9s %8s" verdict port clock arc edge layout view diff]
set compared 0
set keys [lsort -unique [concat [dict keys $layout] [dict keys $model]]]
foreach port [concat $inputs $outputs] {
    set port_keys [lsearch -all -inline -exact -index 0 $keys $port]
    if {[llength $port_keys] == 0} {
        puts [format "%-6s %-22s no setup or clock-to-output arc in the layout or the view" FAIL $port]
        incr failures
        incr items
        continue
    }
    foreach key $port_keys {
        lassign $key port clock kind edge
        incr items
        set layout_text [expr {[dict exists $layout $key] ? [format %9.1f [dict get $layout $key]] : "missing"}]
        set model_text [expr {[dict exists $model $key] ? [format %9.1f [dict get $model $key]] : "missing"}]
        if {![dict exists $layout $key] || ![dict exists $model $key]} {
            puts [format "%-6s %-22s %-9s %-16s %-5s %9s %9s" FAIL $port $clock $kind $edge $layout_text $model_text]
            incr failures
            continue
        }
        set difference [expr {[dict get $model $key] - [dict get $layout $key]}]
        set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        incr compared
        puts [format "%-6s %-22s %-9s %-16s %-5s %9s %9s %+8.1f" $verdict $port $clock $kind $edge $layout_text \
            $model_text $difference]
    }
}
puts "times in ps, [llength $inputs] input and [llength $outputs] output ports, $compared arcs compared"
if {$failures} { fail "$failures of $items items" }
puts "LIBERTY CHECK PASS: $compared arcs"
