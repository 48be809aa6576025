source flow/partition/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty $lib }
read_liberty $macro_lib
read_verilog $build_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} { return [expr {round($microns * $::dbu)}] }

# OUTLINE
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
source $platform_dir/openRoad/make_tracks.tcl

# The router keeps preferred-direction M6 wires on tracks (RIGHTWAYONGRIDONLY), so a track that is not defined stays
# free. The free tracks lie symmetric about the horizontal centre line, so the top sees the same ones at R0 and MX.
set die_top [expr {$core_top + $core_margin}]
set m6 [[ord::get_db_tech] findLayer M6]
set stock_grid [$block findTrackGrid $m6]
set crossing [$stock_grid getGridPatternX 0]
odb::dbTrackGrid_destroy $stock_grid
set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX {*}$crossing
set m6_stride [expr {3 * $m6_track_pitch}]
set free_offset [expr {fmod($die_top / 2, 1.5 * $m6_track_pitch)}]
foreach offset [list [expr {$free_offset + $m6_track_pitch}] [expr {$free_offset + 2 * $m6_track_pitch}]] {
    $m6_grid addGridPatternY [dbu $offset] [expr {int(($die_top - $offset) / $m6_stride) + 1}] [dbu $m6_stride]
}

# BANK MACROS
# Banks 2j and 2j+1 face each other across one channel (R180 and MX), which holds the pair's atomic unit and the
# registers of both banks, so the atomic operand and result nets stay inside the channel. Neighbouring pairs abut
# back to back. The outer macros keep a channel to the core's sides, because the legalizer divides by zero when it
# moves a buffer off a macro that is flush with the core edge. Both orientations put the address, control and
# clock pins at the south end, nearest the crossbar.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {![regexp {u_bank(\d+)} [$inst getName] -> bank]} { error "macro [$inst getName] has no bank number" }
    lappend macros [list $bank $inst]
}
if {[llength $macros] != 8} { error "found [llength $macros] $macro_master macros, expected 8" }

set master [[ord::get_db] findMaster $macro_master]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set pair_width [expr {($core_width - 2 * $end_channel) / 4}]
set pair_channel [expr {$pair_width - 2 * $macro_width}]
set macro_bottom [expr {$core_top - $macro_height}]
puts [format "pair channel %.3f um" $pair_channel]

foreach entry [lsort -integer -index 0 $macros] {
    lassign $entry bank inst
    set x [expr {$core_left + $end_channel + ($bank / 2) * $pair_width}]
    if {$bank % 2} {
        set x [expr {$x + $macro_width + $pair_channel}]
        $inst setOrient MX
    } else {
        $inst setOrient R180
    }
    $inst setLocation [dbu $x] [dbu $macro_bottom]
    $inst setPlacementStatus FIRM
}

# SIGNAL PINS
# Pins follow the lanes west to east. Bank controls sit over their bank column, scan ports over their chain's strip,
# and clocks, resets and the remaining controls at the centre.
set lane_fields {issue_row 8 issue_op 4 issue_data0 32 issue_data1 32 ret_data 32 ret_mask 1}
set order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [dict exists $lane_fields $bus]} {
        set lane [expr {$bit / [dict get $lane_fields $bus]}]
        set place [expr {($lane + 0.5) / 16.0}]
        set rank [expr {[lsearch [dict keys $lane_fields] $bus] * 1000 + $bit}]
    } elseif {[regexp {^issue_(grant|lane)\[(\d+)\]$} $name -> bus bit]} {
        set bank [expr {$bus eq "grant" ? $bit : $bit / 4}]
        set place [expr {($bank + 0.5) / 8.0}]
        set rank [expr {$bus eq "grant" ? $bit * 10 : ($bit / 4) * 10 + 1 + $bit % 4}]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> bus bit] && $bit < 9} {
        set place [expr {($bit + 0.5) / 9.0}]
        set rank [expr {$bus eq "in" ? 0 : 1}]
    } else {
        set place 0.5
        set rank [lsearch {ring_clk ring_rst_n ring_shift ring_capture ring_update ring_sdi ring_sdo scan_in[9] scan_out[9]
            core_rst_n core_clk scan_en issue_load bist_run bist_done} $name]
    }
    lappend order [list $place $rank $name]
}
set order [lsort -real -index 0 [lsort -integer -index 1 $order]]

set slots {}
foreach layer $signal_pin_layers stride {5 4} {
    set layer_object [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {double([$layer_object getPitchX]) / $dbu}]
    set offset [expr {double([$layer_object getOffsetX]) / $dbu}]
    set x [expr {$offset + ceil(($core_left + 0.5 - $offset) / $pitch) * $pitch}]
    while {$x < $core_right - 0.5} {
        lappend slots [list $x $layer [expr {double([$layer_object getWidth]) / $dbu}]]
        set x [expr {$x + $stride * $pitch}]
    }
}
set slots [lsort -real -index 0 $slots]
set pin_count [llength $order]
if {[llength $slots] < $pin_count} { error "$pin_count pins need more than the [llength $slots] slots on the south edge" }

set index 0
foreach pin $order {
    lassign [lindex $slots [expr {int($index * double([llength $slots]) / $pin_count)}]] x layer width
    place_pin -pin_name [lindex $pin 2] -layer $layer -location [list $x 0] -pin_size [list $width $pin_depth] \
        -force_to_die_boundary
    incr index
}
puts "placed $pin_count signal pins in [llength $slots] slots"

# WELL TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build_dir/2_1_floorplan.odb
