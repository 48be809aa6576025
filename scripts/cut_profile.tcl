# East-west demand and free horizontal tracks along x on a placed top database (a measurement, not a stage).
# demand(x): signal and clock nets whose pin bounding box spans x; supply(x): M2 and M4 spine tracks not blocked by a
# queue macro (with its halo) at x, M6 spine tracks not under a supply strap, and a third of the M6 tracks over the
# partitions. Usage: CUT_DB=build/top/6_detail_place.odb openroad -exit -no_init scripts/cut_profile.tcl
source flow/top/settings.tcl
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows [$block getRows]
set sb [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set st [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set spans {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; if {$ok} { lappend xs $x } else { lappend xs [lindex [[$it getInst] getLocation] 0] } }
    foreach bt [$net getBTerms] { set b [$bt getBBox]; lappend xs [expr {([$b xMin]+[$b xMax])/2}] }
    if {[llength $xs] < 2} continue
    lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_master} { lappend macros [$inst getBBox] }
}
proc tracks {layer} { return [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY] }
set t2 [tracks M2]; set t4 [tracks M4]; set t6 [tracks M6]
set m6 [$tech findLayer M6]
set straps {}
foreach n {VDD VSS} { foreach sw [[$block findNet $n] getSWires] { foreach b [$sw getWires] {
    if {![$b isVia] && [$b getTechLayer] eq $m6} { lappend straps [list [$b xMin] [$b xMax] [$b yMin] [$b yMax]] } } } }
set worst 0
for {set xu 1.08} {$xu < [$die xMax]/double($dbu)} {set xu [expr {$xu + 4.32}]} {
    set x [expr {round($xu*$dbu)}]
    set d 0
    foreach s $spans { if {[lindex $s 0] < $x && [lindex $s 1] > $x} { incr d } }
    set blocked {}
    foreach m $macros { if {[$m xMin] - 1.08*$dbu <= $x && [$m xMax] + 1.08*$dbu >= $x} { lappend blocked [list [$m yMin] [$m yMax]] } }
    set s24 0
    foreach y [concat $t2 $t4] {
        if {$y <= $sb || $y >= $st} continue
        set ok 1
        foreach b $blocked { if {$y > [lindex $b 0] && $y < [lindex $b 1]} { set ok 0; break } }
        incr s24 $ok
    }
    set ys {}
    foreach s $straps { if {[lindex $s 0] <= $x && [lindex $s 1] >= $x} { lappend ys [list [lindex $s 2] [lindex $s 3]] } }
    set s6 0; set p6 0
    foreach y $t6 {
        set ok 1
        foreach b $ys { if {$y + 0.1*$dbu > [lindex $b 0] && $y - 0.1*$dbu < [lindex $b 1]} { set ok 0; break } }
        if {!$ok} continue
        if {$y > $sb && $y < $st} { incr s6 } else { incr p6 }
    }
    set sup [expr {$s24 + $s6 + $p6 / 3}]
    set r [expr {100.0 * $d / $sup}]
    if {$r > $worst} { set worst $r; set wx $xu }
    puts [format "cut x %6.1f demand %5d supply %5d (M2+M4 %4d, M6 spine %4d, over partitions %4d) %5.1f%%%s" $xu $d $sup $s24 $s6 [expr {$p6/3}] $r [expr {[llength $blocked] ? " macro" : ""}]]
}
puts [format "worst %.1f%% at x %.1f" $worst $wx]
