source flow/partition/settings.tcl
source flow/partition/open.tcl
source flow/partition/timing.tcl
open_stage $build_dir/3_place.odb func 1 {slow fast}
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $build_dir/reports
file mkdir $out

# MACRO CLOCK PINS
# The tree builder would put the bank macros on a tree of their own, clocked well apart from the registers, so their
# clock pins leave the net here and are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list [$inst getName] $iterm]
    $iterm disconnect
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# CLOCK GATE BALANCE
# The tree builder clocks some clock gates early, and their registers fall below the mean by more than the port
# registers may. One buffer ahead of such a gate's clock pin brings its registers back into line.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func 1
lassign [::clock_arrival::measure core_clk] name pins means
set gated [dict create]
dict for {pin corners} $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {[set source [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set net [[[$source getInst] findITerm A] getNet]
    }
    if {$source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]]} {
        dict lappend gated [[$source getInst] getName] [dict get $corners slow]
    }
}
set mean [dict get $means slow]
set count 0
dict for {gate times} $gated {
    set early [expr {($mean - [tcl::mathop::+ {*}$times] / [llength $times]) * 1e12}]
    if {$early < $clock_gate_balance} continue
    insert_buffer -buffer_cell $clock_gate_buffer -load_pins [get_pins $gate/CLK] -buffer_name ${gate}_balance \
        -net_name ${gate}_balance_clk
    incr count
}
puts "$count clock gates delayed by one buffer"

# MACRO CLOCK TAPS
# Banks 2j and 2j+1 share an atomic unit, so both macros of a pair take one buffer of their own. Its tap is the net
# above the register leaf nearest the pair or one further up, whichever clocks the macros nearest macro_clock_lead
# ahead of the mean register arrival. An earlier macro clock leaves less hold at its inputs to mend with delay cells.
set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set registers 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getInst] isCore]} { incr registers }
    }
    if {!$registers} continue
    # Only leaves that core_clk reaches through buffers alone, not behind a clock gate or on the ring clock
    set net [[$inst findITerm A] getNet]
    while {[set source [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set net [[[$source getInst] findITerm A] getNet]
    }
    if {[$net getName] eq "core_clk"} { lappend leaves $inst }
}
puts "[llength $leaves] leaf buffers of the ungated core clock tree"

set pairs {}
foreach entry $macro_clocks {
    lassign $entry name iterm
    regexp {u_bank(\d+)} $name -> bank
    dict lappend pairs [expr {$bank / 2}] $iterm
}
set master [[ord::get_db] findMaster $macro_clock_buffer]
set target [expr {[dict get $means slow] * 1e12 - $macro_clock_lead}]
set taps {}
dict for {pair iterms} $pairs {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / [llength $iterms]}]
        set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set nearest ""
    foreach inst $leaves {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    set buffer [odb::dbInst_create $block $master bank_pair${pair}_clkbuf]
    set net [odb::dbNet_create $block bank_pair${pair}_clk]
    $net setSigType CLOCK
    [$buffer getFirstOutput] connect $net
    foreach iterm $iterms { $iterm connect $net }
    # Placed just south of the pair's clock pins; detailed placement makes it legal
    $buffer setLocation [expr {round($x)}] [expr {round($y - 2 * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    dict set taps $pair [list $buffer [lindex $iterms 0]]
}
# The arrivals below are read from the timer's paths, which worst_slack brings up to date.
estimate_parasitics -placement
worst_slack -max

# The buffer's own delay, measured on the net above the leaf, is taken as the same on the nets further up. The top
# three levels of the tree are left out, because a tap on their long wires slows a whole branch of registers.
proc clock_path {net} {
    set path [list $net]
    while {[set source [$net getFirstOutput]] ne "NULL"} {
        set net [[[$source getInst] findITerm A] getNet]
        lappend path $net
    }
    return $path
}
proc arrival {pin} {
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise] core_clk slow] * 1e12}]
}
dict for {pair tap} $taps {
    lassign $tap buffer iterm
    set source [[$buffer findITerm A] getNet]
    set delay [expr {[arrival [$iterm getName]] - [arrival [[$source getFirstOutput] getName]]}]
    set choice $source
    while 1 {
        set driver [[[$source getFirstOutput] getInst] findITerm A]
        set upper [$driver getNet]
        if {[llength [clock_path $upper]] <= 3} break
        set guess [expr {[arrival [[$upper getFirstOutput] getName]] + $delay}]
        set current [expr {[arrival [[$choice getFirstOutput] getName]] + $delay}]
        if {abs($guess - $target) < abs($current - $target)} { set choice $upper }
        set source $upper
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $choice
    puts [format "bank pair %d clocked from %s, buffer %.1f ps, target %.1f ps" $pair [$choice getName] $delay $target]
}

# TIMING WITH THE TREE
estimate_parasitics -placement
read_constraints func 1
report_clock_arrivals $out/cts_clock_before_repair.txt

# SETUP
repair_timing -setup -setup_margin $setup_margin

# HOLD
repair_hold

# LEGALIZE
legalize
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_arrivals $out/cts_clock.txt
report_hold_cells $out/cts_hold_cells.txt
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $build_dir/4_cts.odb
