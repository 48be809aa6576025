set platform $::env(PLATFORM_DIR)
set out $::env(ABSTRACT_DIR)
set corner $::env(ABSTRACT_CORNER)
set views $::env(PARTITION_BUILD)/views
file mkdir $out

# ROUTING VIEW
# The same abstract without the M6 bands, which the top puts back on the master after global routing
proc write_routing_view {} {
    set channel [open $::out/lds_partition.lef]
    set text [read $channel]
    close $channel
    set obstruction [string last "  OBS\n" $text]
    if {![regexp -start $obstruction -indices {    LAYER M6 (?:DESIGNRULEWIDTH \S+ )?;\n(?:\s*RECT[^;]*;\n)+} $text whole]} {
        error "no M6 obstruction in $::out/lds_partition.lef"
    }
    set channel [open $::out/lds_partition_routing.lef w]
    puts -nonewline $channel [string replace $text {*}$whole ""]
    close $channel
}

# PARTITION VIEWS
# The partition's own views replace the abstract made here once its flow has written them.
if {[file exists $views/lds_partition.lef] && [file exists $views/lds_partition_$corner.lib]} {
    puts "abstract from $views"
    file copy -force $views/lds_partition_$corner.lib $out/lds_partition_$corner.lib
    if {$corner eq "slow"} {
        file copy -force $views/lds_partition.lef $out/lds_partition.lef
        write_routing_view
    }
    exit
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef

# One corner a session, because with several corners loaded every arc takes the slow clock-to-output.
set process [dict get {slow SS fast FF} $corner]
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {RVT LVT SLVT} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
    }
}
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# PARTITION DATABASE
# The partition's newest database with supply pins is used once its flow has written one.
# Until then a stand-in is built: one register behind every port of the partition's RTL, on
# the planned outline, pins on the south edge in lane order and supply pins on M6.
set source ""
foreach stage [lsort -dictionary -decreasing [glob -nocomplain $::env(PARTITION_BUILD)/\[0-9\]*.odb]] {
    set probe [odb::dbDatabase_create]
    odb::read_db $probe $stage
    set supply [[[$probe getChip] getBlock] findBTerm VDD]
    set pins [expr {$supply eq "NULL" ? 0 : [llength [$supply getBPins]]}]
    odb::dbDatabase_destroy $probe
    if {$pins > 0} {
        set source $stage
        break
    }
    puts "$stage has no supply pins"
}
if {$source ne ""} {
    puts "abstract from $source"
    read_db $source
} else {
    puts "abstract from a stand-in of $::env(PARTITION_PORTS)"

    # PORTS
    set ports {}
    set channel [open $::env(PARTITION_PORTS)]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
            if {$msb eq ""} {
                lappend ports [list $name $direction ""]
            } else {
                for {set bit $lsb} {$bit <= $msb} {incr bit} {
                    lappend ports [list $name $direction $bit]
                }
            }
        }
    }
    close $channel

    # STAND-IN NETLIST
    set netlist $out/lds_partition_standin.v
    set channel [open $netlist w]
    puts $channel "module lds_partition ("
    set names {}
    foreach port $ports {
        if {[lindex $port 0] ni $names} {
            lappend names [lindex $port 0]
        }
    }
    puts $channel "  [join $names ",\n  "]\n);"
    foreach name $names {
        set bits [lmap port $ports {expr {[lindex $port 0] eq $name ? [lindex $port 2] : [continue]}}]
        set direction [lindex [lsearch -inline -index 0 $ports $name] 1]
        if {[lindex $bits 0] eq ""} {
            puts $channel "  $direction $name;"
        } else {
            puts $channel "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
        }
    }
    set index 0
    foreach port $ports {
        lassign $port name direction bit
        if {$name in {core_clk ring_clk}} continue
        set pin [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
        set clock core_clk
        if {[string match ring_* $name] || ($name in {scan_in scan_out} && $bit == 9)} {
            set clock ring_clk
        }
        if {$direction eq "input"} {
            puts $channel "  DFFHQNx1_ASAP7_75t_R r$index (.CLK($clock), .D($pin), .QN());"
        } else {
            puts $channel "  DFFHQNx1_ASAP7_75t_R r$index (.CLK($clock), .D($pin), .QN($pin));"
        }
        incr index
    }
    puts $channel "endmodule"
    close $channel

    read_verilog $netlist
    link_design lds_partition

    # OUTLINE
    set width $::env(PARTITION_WIDTH)
    set height $::env(PARTITION_HEIGHT)
    initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" \
        -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl

    # REGISTERS ALONG THE PORT EDGE
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set x 0
    set y 0
    foreach inst [$block getInsts] {
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $width * $units} {
            set x 0
            incr y [[$inst getMaster] getHeight]
        }
        $inst setOrient [expr {($y / [[$inst getMaster] getHeight]) % 2 ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $cell_width
    }

    # SIGNAL PINS
    # Lanes 0 to 7, then the bank grants and control, then lanes 8 to 15, west to east.
    set lane_fields {issue_row 8 issue_op 4 issue_data0 32 issue_data1 32 ret_data 32 ret_mask 1}
    set order {}
    for {set lane 0} {$lane < 16} {incr lane} {
        if {$lane == 8} {
            foreach port $ports {
                lassign $port name direction bit
                if {![dict exists $lane_fields $name]} {
                    lappend order [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
                }
            }
        }
        dict for {name size} $lane_fields {
            for {set bit [expr {$lane * $size}]} {$bit < ($lane + 1) * $size} {incr bit} {
                lappend order "$name\[$bit\]"
            }
        }
    }
    set slot [expr {($width - 4.0) / [llength $order]}]
    set x 2.0
    set layer M5
    foreach pin $order {
        if {$layer eq "M5"} {
            set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
        } else {
            set track [expr {0.009 + round(($x - 0.009) / 0.036) * 0.036}]
        }
        place_pin -pin_name $pin -layer $layer -location "$track 0.108" -pin_size {0.024 0.216}
        set layer [expr {$layer eq "M5" ? "M3" : "M5"}]
        set x [expr {$x + $slot}]
    }

    # The partition routes and carries its grid on M1 to M6.
    foreach layer {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 \
            [expr {round($width * $units)}] [expr {round($height * $units)}]
    }

    # SUPPLY PINS
    # Short M6 shapes where the top's M7 straps will cross the partition's M6 straps, each rail every 12.5 um.
    set m6 [[ord::get_db_tech] findLayer M6]
    foreach {net type column_offset} {VDD POWER 6.25 VSS GROUND 12.5} {
        set supply [odb::dbNet_create $block $net]
        $supply setSpecial
        $supply setSigType $type
        set term [odb::dbBTerm_create $supply $net]
        $term setIoType INOUT
        $term setSigType $type
        for {set column $column_offset} {$column < $width} {set column [expr {$column + 12.5}]} {
            for {set row 5.4} {$row < $height} {set row [expr {$row + 10.8}]} {
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $m6 [expr {round(($column - 0.5) * $units)}] \
                    [expr {round(($row - 0.144) * $units)}] [expr {round(($column + 0.5) * $units)}] \
                    [expr {round(($row + 0.144) * $units)}]
                $pin setPlacementStatus FIRM
            }
        }
    }
}

# LEF
# The partition's wires and straps lie only on its defined M6 tracks, so the M6 obstruction is drawn as one band over
# each run of defined tracks and the free third stays open to the top.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/lds_partition.lef
    set block [ord::get_db_block]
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
    set channel [open $out/lds_partition.lef]
    set text [read $channel]
    close $channel
    set obstruction [string last "  OBS\n" $text]
    if {![regexp -start $obstruction -indices {LAYER M6 (?:DESIGNRULEWIDTH \S+ )?;\n\s*RECT\s+(\S+) \S+ (\S+) \S+ ;\n} $text whole left right]} {
        error "no M6 obstruction in the abstract"
    }
    set left [string range $text {*}$left]
    set right [string range $text {*}$right]
    set units [$block getDbUnitsPerMicron]
    # Spaced as the partition's minimum-width wires that the bands cover (see the partition's views script)
    set rectangles [format "LAYER M6 DESIGNRULEWIDTH %.3f ;\n" [expr {double([$m6 getWidth]) / $units}]]
    foreach band $bands {
        append rectangles [format "     RECT  %s %.3f %s %.3f ;\n" $left [expr {double([lindex $band 0] - $half_width) / $units}] \
            $right [expr {double([lindex $band 1] + $half_width) / $units}]]
    }
    set channel [open $out/lds_partition.lef w]
    puts -nonewline $channel [string replace $text {*}$whole $rectangles]
    close $channel
    puts "M6 obstruction: [llength $bands] bands"
}

# TIMING MODEL
# The clocks get no driving cell, which write_timing_model would count into every arc. Past the partition's clock tree
# the model carries its insertion delay.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_latency -source 0 [all_clocks]
if {[regexp {^[4-9]_} [file tail $source]]} { set_propagated_clock [all_clocks] }
if {[regexp {^[3-9]_} [file tail $source]]} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
write_timing_model -library_name lds_partition_$corner -cell_name lds_partition $out/lds_partition_$corner.lib
if {$corner eq "slow"} { write_routing_view }

