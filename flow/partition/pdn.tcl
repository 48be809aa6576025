source flow/partition/settings.tcl
set_thread_count $threads
read_db $build_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Every M5 strap pitch holds one strap of each rail, each under a column of the supply pins, so a pin feeds its
# M5 strap through the via under it and not along its thin M6 strap.
set m5_offset [expr {fmod($supply_pin_pitch / 2 - $core_margin, $m5_strap_pitch)}]
set m5_spacing [expr {$supply_pin_pitch / 2 - floor($supply_pin_pitch / 2 / $m5_strap_pitch) * $m5_strap_pitch - $m5_strap_width}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_spacing -pitch $m5_strap_pitch -offset $m5_offset \
    -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# The bank macros carry their supply on M4 bars across their width. Their own M5 straps join every bar.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width $m5_strap_width -spacing $m5_macro_strap_spacing -pitch $m5_macro_strap_pitch \
    -offset 0.5 -starts_with POWER
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# M6 STRAPS
# Each M6 strap is a single track, VDD and VSS on the two used tracks of one three, so the grid keeps off the free
# third. pdngen judges the via enclosure on the crossing alone and refuses the kit's own M5-M6 via on such a strap,
# so the straps and their vias are drawn here.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set core [$block getCoreArea]
set half_width [expr {round($m6_strap_width * $dbu / 2)}]
set tracks [[$block findTrackGrid $m6] getGridY]
set pairs {}
foreach y $tracks {
    if {$y - $half_width < [$core yMin] || $y + $half_width > [$core yMax]} continue
    set next [expr {$y + round($m6_track_pitch * $dbu)}]
    if {$next in $tracks} { lappend pairs [list $y $next] }
}
# The bank macros draw most of the current, so the straps over them stand twice as dense, and so do their pins.
set step [expr {round($m6_strap_pitch / (3 * $m6_track_pitch))}]
set macro_step [expr {round($m6_macro_strap_pitch / (3 * $m6_track_pitch))}]
set macro_bottom [expr {round($macro_region_bottom * $dbu)}]

foreach net_name {VDD VSS} side {0 1} {
    set net [$block findNet $net_name]
    set m5_straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} { lappend m5_straps $box }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    for {set index 0} {$index < [llength $pairs]} {incr index} {
        set over_macros [expr {[lindex $pairs $index 0] >= $macro_bottom}]
        if {$index % ($over_macros ? $macro_step : $step)} continue
        set center [lindex $pairs $index $side]
        set crossings [lmap strap $m5_straps {
            if {$center < [$strap yMin] + $half_width || $center > [$strap yMax] - $half_width} continue
            expr {([$strap xMin] + [$strap xMax]) / 2}
        }]
        # A strap that no M5 strap reaches is left out, because a floating strap with pins fails the grid check.
        if {![llength $crossings]} continue
        odb::dbSBox_create $swire $m6 [$core xMin] [expr {$center - $half_width}] [$core xMax] [expr {$center + $half_width}] STRIPE
        foreach x $crossings { odb::dbSBox_create $swire $via $x $center STRIPE }
        incr count
    }
    puts "$net_name: $count M6 straps"
}

# SUPPLY PINS
# Only the short pieces of M6 under the top's via stacks are pins, so the partition's own drop includes the rest of
# each strap. The top's M7 straps stand every supply_pin_pitch for each rail, VSS half a pitch after VDD.
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
foreach net_name {VDD VSS} first [list [expr {$supply_pin_pitch / 2}] $supply_pin_pitch] {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            for {set x $first} {$x < $die_right} {set x [expr {$x + $supply_pin_pitch}]} {
                set left [expr {round(($x - $supply_pin_length / 2) * $dbu)}]
                set right [expr {round(($x + $supply_pin_length / 2) * $dbu)}]
                if {$left < [$box xMin] || $right > [$box xMax]} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m6 $left [$box yMin] $right [$box yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
    }
    puts "$net_name: $count supply pins"
}

write_db $build_dir/2_2_pdn.odb
