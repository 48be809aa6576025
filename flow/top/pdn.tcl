source flow/top/settings.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {units} { return [expr {double($units) / $::dbu}] }

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# The bump array is centred on the die, VDD and VSS alternating like a checkerboard. Under every bump line runs a
# VDD and VSS strap pair on M8 (rows) and M9 (columns), VDD to the west or south, so each bump lands on its own
# net's strap. Further pairs run between the bump lines. pdngen takes a stripe's offset to its centre.
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set strap_pitch $bump_strap_pitch
set pair_offset [expr {($bump_strap_width + $bump_strap_spacing) / 2}]
set m9_offset [expr {fmod($bump_x0 - $pair_offset, $strap_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $pair_offset, $strap_pitch)}]

# A bump's pad covers every strap of its own net within half a pad of its centre, one row of the file each.
set bump_file [open $build_dir/bumps.csv w]
puts $bump_file "net,x_um,y_um,strap_x_um"
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set strap [expr {$net eq "VDD" ? $x - $pair_offset : $x + $pair_offset}]
        for {set step -2} {$step <= 2} {incr step} {
            set strap_x [expr {$strap + $step * $strap_pitch}]
            if {abs($strap_x - $x) <= $bump_pad / 2} { puts $bump_file [format "%s,%.3f,%.3f,%.3f" $net $x $y $strap_x] }
        }
    }
}
close $bump_file
puts "bumps: $columns x $rows from ($bump_x0, $bump_y0) um"

# SPINE AND BUMP GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $m7_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $strap_pitch \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $strap_pitch \
    -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# QUEUE MACROS
# Their supply pins are M4 bars across the macro. Each macro draws about 5.6 mW, so it has its own M5 straps every
# 1.08 um, joined to every bar and to the spine's M6 straps.
define_pdn_grid -name queue -voltage_domains CORE -macro -cells $queue_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid queue -layer M5 -width $m5_strap_width -spacing $queue_m5_spacing -pitch $queue_m5_pitch -offset 0.3 \
    -starts_with POWER
add_pdn_connect -grid queue -layers {M4 M5}
add_pdn_connect -grid queue -layers {M5 M6}

# PARTITIONS
# The partition brings its supply out as short M6 pins. M7 straps are laid over each column of them and joined to
# the M8 bump straps, so the via stacks land only on those pins.
set partition [[ord::get_db] findMaster $partition_master]
foreach net {VDD VSS} {
    set columns_of($net) {}
    foreach mterm [$partition getMTerms] {
        if {[$mterm getName] ne $net} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                set centre [expr {round(([$box xMin] + [$box xMax]) / 2.0)}]
                if {$centre ni $columns_of($net)} { lappend columns_of($net) $centre }
            }
        }
    }
    set columns_of($net) [lsort -integer $columns_of($net)]
    if {[llength $columns_of($net)] < 2} { error "$partition_master has no M6 columns of $net pins" }
}
set pin_pitch [expr {[lindex $columns_of(VDD) 1] - [lindex $columns_of(VDD) 0]}]
foreach net {VDD VSS} {
    set previous ""
    foreach column $columns_of($net) {
        if {$previous ne "" && $column - $previous != $pin_pitch} {
            error "$net pin columns of $partition_master are not evenly spaced ($previous, $column)"
        }
        set previous $column
    }
}
set vdd_first [microns [lindex $columns_of(VDD) 0]]
set vss_first [microns [lindex $columns_of(VSS) 0]]
if {$vss_first < $vdd_first} { set vss_first [expr {$vss_first + [microns $pin_pitch]}] }
puts "partition supply pins: VDD from $vdd_first um, VSS from $vss_first um, pitch [microns $pin_pitch] um"

define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
    -starts_with POWER
add_pdn_stripe -grid partition -layer M7 -width $m7_strap_width \
    -spacing [expr {$vss_first - $vdd_first - $m7_strap_width}] -pitch [microns $pin_pitch] \
    -offset $vdd_first
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# The top's M6 straps stop at the partitions. The partition's own M6 fills its tracks in bands two tracks tall, and
# no 0.288 um strap fits between them, so the grid's M6 is held off by an obstruction while pdngen runs. The M7 straps
# still land on every M6 supply pin.
set partition_m6_keep_out {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition} continue
    set box [$inst getBBox]
    lappend partition_m6_keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen

foreach obstruction $partition_m6_keep_out { odb::dbObstruction_destroy $obstruction }

# pdngen makes one pin of each net from all its rails and straps that reach the die edge, on every layer. Supply
# enters only at the bumps, so the pin is made again from its M9 shapes alone.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M9"} {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    if {![llength $shapes]} { error "no M9 shape of $net_name reaches the die edge" }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes { odb::dbBox_create $bpin {*}$shape }
    $bpin setPlacementStatus FIRM
    puts "$net_name pin: [llength $shapes] M9 shapes"
}

write_db $build_dir/3_pdn.odb
