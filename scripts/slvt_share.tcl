read_db $::env(SLVT_DB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]

# COUNT BY THRESHOLD VOLTAGE
# Physical-only cells (taps, fill, decap) and macros are left out of the share.
set count [dict create R 0 L 0 SL 0]
set area [dict create R 0.0 L 0.0 SL 0.0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} continue
    dict incr count $flavor
    dict set area $flavor [expr {[dict get $area $flavor] + [$master getWidth] * [$master getHeight] / 1e6}]
}

set total [tcl::mathop::+ {*}[dict values $count]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
foreach flavor {R L SL} name {RVT LVT SLVT} {
    puts [format "%-5s %6d cells %5.1f%%  %8.1f um2 %5.1f%%" $name [dict get $count $flavor] \
        [expr {100.0 * [dict get $count $flavor] / $total}] [dict get $area $flavor] \
        [expr {100.0 * [dict get $area $flavor] / $total_area}]]
}
set share [expr {100.0 * [dict get $count SL] / $total}]
puts [format "slvt_share_pct %.1f (limit %s)" $share $limit]
exit [expr {$share > $limit}]
