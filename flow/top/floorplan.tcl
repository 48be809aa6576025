source flow/top/settings.tcl
set_thread_count $threads

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $constraints_dir/$design.func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc microns {units} { return [expr {double($units) / $::dbu}] }

# OUTLINE
# Two partitions side by side across the centre channel, one pair either side of the spine.
set partition [[ord::get_db] findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
# The east column starts on a common multiple of the M3 and M5 pitches and the site width (0.432 um), so the east
# partitions' pins stay on the top's tracks; the channel grows from its setting by under 0.432 um.
set column_grid 0.432
set east_x [expr {ceil(($partition_width + $channel_width) / $column_grid - 1e-6) * $column_grid}]
set channel_width [expr {$east_x - $partition_width}]
set die_width [expr {$east_x + $partition_width}]
set die_height [expr {2 * $partition_height + $spine_height}]
set spine_bottom $partition_height
set spine_top [expr {$partition_height + $spine_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
puts "die $die_width x $die_height um, spine $spine_bottom to $spine_top um"

# Every top cell sits in the spine, so rows over the partitions and the channels are removed.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [dbu $spine_bottom] || [$box yMax] > [dbu $spine_top]} {
        odb::dbRow_destroy $row
    }
}

# PARTITIONS
# Partitions 1 and 3 stand north of the spine, 0 and 2 south of it mirrored, so every port edge faces the spine.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    if {![regexp {u_partition(\d)} [$inst getName] -> number]} { error "partition [$inst getName] has no number" }
    lappend partitions [list $number $inst]
}
if {[llength $partitions] != 4} { error "found [llength $partitions] $partition_master instances, expected 4" }

foreach entry $partitions {
    lassign $entry number inst
    set x [expr {$number < 2 ? 0 : $east_x}]
    if {$number % 2} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# The top routes over the partitions on M6 and M7 only. The strip along the port edge stays open, so the router can
# reach the partition's pins there.
set port_strip [dbu [expr {$pin_depth + 1.0}]]
foreach entry $partitions {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set bottom [expr {[$inst getOrient] eq "MX" ? [$box yMin] : [$box yMin] + $port_strip}]
    set top [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $port_strip : [$box yMax]}]
    foreach layer {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $bottom [$box xMax] $top
    }
}

# M6 TRACKS
# The gaps between the bands of the partition's M6 obstruction are its free tracks. The top's M6 grid is laid through
# them, which needs the spine height to put the north and south partitions' gaps on one grid.
set m6 [$tech findLayer M6]
set m6_grid [$block findTrackGrid $m6]
lassign [$m6_grid getGridPatternY 0] origin count pitch
# A band is cut where the partition's supply pins lie, so the gaps are taken between the bands' rows.
set rows [lsort -unique -real -index 0 [lmap band [partition_m6_bands] { list [lindex $band 1] [lindex $band 3] }]]
set free {}
foreach below [lrange $rows 0 end-1] above [lrange $rows 1 end] {
    lappend free [expr {([lindex $below 1] + [lindex $above 0]) / 2}]
}
set phases {}
foreach entry $partitions {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    foreach y $free {
        set track [expr {[$inst getOrient] eq "MX" ? [$box yMax] - [dbu $y] : [$box yMin] + [dbu $y]}]
        dict set phases [expr {$track % $pitch}] 1
    }
}
if {[dict size $phases] != 1} { error "the partitions' free M6 tracks lie on [dict size $phases] grids ([dict keys $phases])" }
set phase [lindex [dict keys $phases] 0]
set crossing [$m6_grid getGridPatternX 0]
odb::dbTrackGrid_destroy $m6_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX {*}$crossing
$m6_grid addGridPatternY $phase [expr {([[$block getDieArea] yMax] - $phase) / $pitch + 1}] $pitch
puts "M6 tracks every $pitch from $phase, [llength $free] free over each partition"

# The channels carry only the clock and reset from the south edge and the grid.
foreach {bottom top} [list 0 $spine_bottom $spine_top $die_height] {
    odb::dbBlockage_create $block [dbu $partition_width] [dbu $bottom] \
        [dbu [expr {$partition_width + $channel_width}]] [dbu $top]
}

# QUEUE MACROS
# Queue A and B macros alternate west to east in lane order (A0 B0 A1 B1 ...), one slot each across the spine, so
# each lane pair is written from its own return bits and read towards its own operand pins below it. All stand
# upright with pins to the west. The row stands queue_row_offset north of the spine's centre, on a grid that puts
# the pins on M4 tracks. The slots leave a gap at the centre cut (queue_centre_gap), where the issue and return
# buses cross on M2 to M6.
set queues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $queue_master} continue
    if {![regexp {u_queue_([ab])\W+u_ram(\d)} [$inst getName] -> queue ram]} {
        error "queue macro [$inst getName] has no queue and ram number"
    }
    lappend queues [list [expr {2 * $ram + ($queue eq "b")}] $inst]
}
if {[llength $queues] != 16} { error "found [llength $queues] $queue_master macros, expected 16" }

set queue [[ord::get_db] findMaster $queue_master]
set queue_width [microns [$queue getWidth]]
set queue_height [microns [$queue getHeight]]
set slot_width [expr {($die_width - $queue_centre_gap) / 16}]
set queue_bottom [expr {round(($spine_bottom + ($spine_height - $queue_height) / 2 + $queue_row_offset) / $queue_row_grid) * $queue_row_grid}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach entry [lsort -integer -index 0 $queues] {
    lassign $entry slot inst
    set x [expr {$slot * $slot_width + ($slot_width - $queue_width) / 2 + ($slot < 8 ? 0 : $queue_centre_gap)}]
    set x [expr {round($x / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $queue_bottom] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}
puts "queue macros at y $queue_bottom um, slot $slot_width um"

# PINS
# The power grid stage lays an M7 strap over each column of the partition's M6 supply pins, from 0.57 um above the
# die edge across the partition. A south pin below a strap has to jog sideways under it, where the partition leaves
# only one M6 track in three, and in the first global route 240 of the 2,392 south pins stood so. Those columns,
# widened by the strap's own M7 spacing, are kept free of pins. The strap is a wide wire (0.072 um to any neighbour
# against 0.032 between minimum wires), and a pin wire at the minimum spacing broke it once its V6 dropped beside
# the strap.
proc strap_columns {} {
    set master [[ord::get_db] findMaster $::partition_master]
    set m7 [[ord::get_db_tech] findLayer M7]
    set keep [expr {$::m7_strap_width / 2 + [microns [$m7 getSpacing [dbu $::m7_strap_width] 0]] \
        + [microns [$m7 getWidth]] / 2}]
    set columns {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                foreach entry $::partitions {
                    set inst [lindex $entry 1]
                    set bbox [$inst getBBox]
                    set x [expr {[$inst getOrient] in {MY R180} ? [microns [$bbox xMax]] - $centre : [microns [$bbox xMin]] + $centre}]
                    dict set columns [format %.3f $x] [list [expr {$x - $keep}] [expr {$x + $keep}]]
                }
            }
        }
    }
    return [dict values $columns]
}

proc place_along {pins layer_name from to edge {keep_out {}}} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [expr {$edge eq "south" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin count step
    set pitch [microns $step]
    set offset [microns $origin]
    set tracks {}
    for {set track [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]} {$track <= $to - $pitch / 2} \
            {set track [expr {$track + $pitch}]} {
        set free 1
        foreach range $keep_out {
            if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} { set free 0; break }
        }
        if {$free} { lappend tracks $track }
    }
    if {[llength $tracks] < [llength $pins]} { error "[llength $pins] pins need more than [llength $tracks] $layer_name tracks" }
    # Spread evenly over the free tracks; a stride in whole tracks would put pins on neighbouring tracks wherever a
    # keep-out takes a few tracks from a lane's span.
    set stride [expr {double([llength $tracks]) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        set position [lindex $tracks [expr {int(($index + 0.5) * $stride)}]]
        if {$edge eq "south"} {
            place_pin -pin_name $pin -layer $layer_name -location [list $position 0] \
                -pin_size [list $width $::pin_depth] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer_name -location [list 0 $position] \
                -pin_size [list $::pin_depth $width] -force_to_die_boundary
        }
        incr index
    }
}

proc bits {bus first count} {
    set names {}
    for {set bit $first} {$bit < $first + $count} {incr bit} { lappend names "$bus\[$bit\]" }
    return $names
}

# Request, pop and operand pins follow the lanes west to east, lanes 0 to 7 over partition 0 and 8 to 15 over
# partition 2, with the single-bit controls and counts next to the channel, where the scheduler and queue control sit.
set strap_columns [strap_columns]
puts "[llength $strap_columns] supply strap columns kept free of south pins"
# Nor does a pin stand within a micron of the die's corners: the detailed router found no path from a pin on the
# die's first M7 track (DRT-0255, req_addr[0] at x 0.016 um).
lappend strap_columns [list -1e9 $corner_keep_out] [list [expr {$die_width - $corner_keep_out}] 1e9]
set controls [concat {req_valid req_ready req_queue req_return pop_a pop_b opa_valid opb_valid} \
    [bits opa_count 0 7] [bits opb_count 0 7]]
set control_span [expr {4.0 * [llength $controls] * 0.064}]
set lane_span [expr {($partition_width - $control_span) / 8}]
for {set lane 0} {$lane < 16} {incr lane} {
    set pins [concat [bits req_addr [expr {16 * $lane}] 16] [bits req_op [expr {4 * $lane}] 4] \
        [bits req_data0 [expr {32 * $lane}] 32] [bits req_data1 [expr {32 * $lane}] 32] \
        [bits opa_data [expr {32 * $lane}] 32] [bits opb_data [expr {32 * $lane}] 32]]
    if {$lane < 8} {
        set from [expr {$lane * $lane_span}]
    } else {
        set from [expr {$partition_width + $channel_width + $control_span + ($lane - 8) * $lane_span}]
    }
    place_along $pins $lane_pin_layer $from [expr {$from + $lane_span}] south $strap_columns
}
place_along [lrange $controls 0 15] $lane_pin_layer [expr {$partition_width - $control_span}] $partition_width south \
    $strap_columns
place_along [lrange $controls 16 end] $lane_pin_layer [expr {$partition_width + $channel_width}] \
    [expr {$partition_width + $channel_width + $control_span}] south $strap_columns

# The clock and reset enter at the south end of the centre channel.
place_along {core_rst_n core_clk} $lane_pin_layer [expr {$partition_width + $channel_width / 2 - 1}] \
    [expr {$partition_width + $channel_width / 2 + 1}] south

# Ring and scan pins sit on the west end of the spine, each scan chain's input beside its output.
set side_pins {ring_clk ring_rst_n ring_shift ring_capture ring_update ring_sdi ring_sdo scan_en}
for {set chain 0} {$chain < 61} {incr chain} { lappend side_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
set side_span [expr {4.0 * [llength $side_pins] * 0.048}]
set side_middle [expr {($spine_bottom + $spine_top) / 2}]
place_along $side_pins $side_pin_layer [expr {$side_middle - $side_span / 2}] [expr {$side_middle + $side_span / 2}] west

# WELL TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set spine_area [expr {$die_width * $spine_height}]
set cell_area 0
set queue_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $queue_master} {
        set queue_area [expr {$queue_area + $area}]
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "spine %.1f um2, cells %.1f um2, queue macros %.1f um2, spine utilization %.1f%%" \
    $spine_area $cell_area $queue_area [expr {100 * ($cell_area + $queue_area) / $spine_area}]]

write_db $build_dir/2_floorplan.odb
