# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
set fast_libs {}
foreach flavor {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
        lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_$date.lib.gz
    }
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set queue_master fakeregfile_64x64
set partition_master lds_partition
set queue_lef $platform_dir/lef/$queue_master.lef
set queue_lib $platform_dir/lib/NLDM/$queue_master.lib
set abstract_dir build/top/abstract
set partition_lef $abstract_dir/$partition_master.lef
# The same abstract without its M6 obstruction, see PARTITION M6 in the route stage
set partition_routing_lef $abstract_dir/${partition_master}_routing.lef

set design lds_top
set build_dir build/top
set constraints_dir constraints
set threads [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 4}]

# The queue macros have a typical view only, which serves both corners.
proc read_libraries {{corners slow}} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs [list $::queue_lef $::partition_routing_lef]] { read_lef $lef }
    source $::platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set libs [concat [set ::${corner}_libs] [list $::queue_lib $::abstract_dir/${::partition_master}_$corner.lib]]
        foreach lib $libs {
            if {[llength $corners] > 1} { read_liberty -corner $corner $lib } else { read_liberty $lib }
        }
    }
}

# M6 bands of the partition's obstruction, in microns of the partition's own frame
proc partition_m6_bands {} {
    set channel [open $::partition_lef]
    set text [read $channel]
    close $channel
    set obstruction [string range $text [string last "  OBS\n" $text] end]
    if {![regexp {LAYER M6 (?:DESIGNRULEWIDTH \S+ )?;\n((?:\s*RECT[^;]*;\n)+)} $obstruction -> rectangles]} {
        error "$::partition_lef has no M6 obstruction"
    }
    return [lmap {keyword x0 y0 x1 y1 end} [regsub -all {;} $rectangles " ; "] { list $x0 $y0 $x1 $y1 }]
}

# The flow repairs with scan enable free, so that the enable's own tree and the shift paths are repaired too. Their
# timing belongs to shift mode, where sign-off judges it, so here the enable is only held to slew and load.
# Each at-speed mode leaves out one leg of the queue macros' read muxes. read_sdc adds to the exceptions already read,
# so the earlier mode's exclusion is removed first, or the self-test read after func would time neither leg.
proc read_constraints {mode} {
    unset_path_exceptions -to [get_pins {u_queue_*.u_ram*.u_macro/ren_in u_queue_*.u_ram*.u_macro/raddr_in*}]
    read_sdc $::constraints_dir/$::design.$mode.sdc
    unset_case_analysis [get_ports $::scan_enable_port]
    set_false_path -from [get_ports $::scan_enable_port]
}

# Slew, capacitance and fanout
proc repair_electrical {} {
    repair_design
}

# Setup is repaired in func and then in the self-test, whose BIST read legs into the queue macros func leaves out.
# The session ends in func.
proc repair_setup_modes {margin args} {
    foreach mode {func bist} {
        read_constraints $mode
        repair_timing -setup -setup_margin $margin {*}$args
    }
    read_constraints func
}

# Hold is repaired in every mode. The queue macros' clock pins hang on long branches whose routed wire the placement
# estimate leaves out: paths that met hold with the tree missed it once routed, by up to 15.3 ps in func (the return
# merge's write data) and 57.7 ps in shift and bist (the queue BIST's read address), at FF. Their clock pins get
# queue_hold_guard (ps, by mode) more hold uncertainty while hold is repaired; the sign-off constraints are not changed.
proc repair_hold_modes {} {
    unset_dont_use $::hold_cells
    foreach mode {func shift bist} {
        read_constraints $mode
        set_clock_uncertainty -hold [expr {$::hold_uncertainty + [dict get $::queue_hold_guard $mode]}] \
            [get_pins -of_objects [get_cells -filter "ref_name == $::queue_master" *] -filter "name == rclk || name == wclk"]
        repair_timing -hold -hold_margin $::hold_margin -setup_margin 0
    }
    read_constraints func
    set_dont_use $::hold_cells
}

proc report_corner_slack {} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -scenes $corner -path_delay $delay -format end -group_path_count 1 -digits 1
        }
    }
}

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

# Mean, spread and port registers' offsets of each clock's register arrivals, and the macros' clock pins
proc report_clock_arrivals {file} {
    set out [open $file w]
    set port_registers [port_registers]
    puts $out [format "%-8s %-6s %6s %8s %8s %8s %8s %8s" clock corner sinks mean min max "port lo" "port hi"]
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
            puts $out [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %+8.1f %+8.1f" $clock $corner [llength $times] \
                [expr {$mean * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
                [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [expr {([lindex $port_times 0] - $mean) * 1e12}] \
                [expr {([lindex $port_times end] - $mean) * 1e12}]]
        }
    }
    puts $out "\nmacro clock pins, ps"
    set macros [get_cells -filter "ref_name == $::queue_master || ref_name == $::partition_master" *]
    foreach pin [get_pins -of_objects $macros -filter "name == wclk || name == rclk || name == core_clk || name == ring_clk"] {
        set line [format "%-36s" [get_full_name $pin]]
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner time} $corners { append line [format "  %s %s %6.1f" $clock $corner [expr {$time * 1e12}]] }
        }
        puts $out $line
    }
    close $out
}

# Port registers clocked more than limit (ps) after or before their clock's mean register arrival at either corner get
# the next faster or slower flavour of the clock buffer that drives them, which keeps its footprint and the route.
# Each buffer moves once a round, and a buffer that drives both late and early port registers stays. Returns the
# number of buffers moved.
proc balance_port_clocks {limit} {
    set db [ord::get_db]
    set port_registers [port_registers]
    set leaves {}
    foreach clock {core_clk ring_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
            dict for {corner time} $corners {
                set offset [expr {($time - [dict get $means $corner]) * 1e12}]
                if {abs($offset) <= $limit} continue
                set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
                if {$driver eq "NULL"} continue
                dict lappend leaves [[$driver getInst] getName] \
                    [list [expr {$offset > 0 ? "late" : "early"}] [format "%s %+.1f ps at %s" [get_full_name $pin] $offset $corner]]
            }
        }
    }
    set moved 0
    dict for {name reasons} $leaves {
        set directions [lsort -unique [lmap reason $reasons { lindex $reason 0 }]]
        set reason [lindex $reasons 0 1]
        if {[llength $directions] > 1} {
            puts "port clock: $name drives late and early port registers, left as it is; $reason"
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        set flavor [expr {$directions eq "late" ? [faster_flavor $master] : [slower_flavor $master]}]
        if {$flavor eq "" || [set new [$db findMaster $flavor]] eq "NULL" || [$new getWidth] != [[$inst getMaster] getWidth]} {
            puts "port clock: $name ($master) has no [expr {$directions eq "late" ? "faster" : "slower"}] flavour; $reason"
            continue
        }
        $inst swapMaster $new
        incr moved
        puts "port clock: $name to $flavor for $reason"
    }
    return $moved
}

# Two of every three M6 tracks over a partition are its own (the bands of its M6 obstruction). The global router
# merges a block's obstructions on one layer into their bounding box, and then blocks M7 over the whole block too, so
# the bands stay off the master until detailed routing and stand in the top's own obstructions meanwhile, where the
# global router counts each band's tracks. A region adjustment of M6 in their place had underflowed on every gcell
# edge whose capacity the grid's own M6 shapes had already taken (GRT-0113), and left those edges 65,531 tracks.
proc partition_m6_obstructions {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m6 [[ord::get_db_tech] findLayer M6]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::partition_master} continue
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set mirror_x [expr {$orient in {MY R180}}]
        set mirror_y [expr {$orient in {MX R180}}]
        if {$orient ni {R0 MX MY R180}} { error "[$inst getName] has orientation $orient" }
        foreach band [partition_m6_bands] {
            lassign [lmap value $band { expr {round($value * $dbu)} }] x0 y0 x1 y1
            set xs [expr {$mirror_x ? [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] \
                : [list [expr {[$box xMin] + $x0}] [expr {[$box xMin] + $x1}]]}]
            set ys [expr {$mirror_y ? [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] \
                : [list [expr {[$box yMin] + $y0}] [expr {[$box yMin] + $y1}]]}]
            odb::dbObstruction_create $block $m6 [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]
            incr count
        }
    }
    puts "partition M6 bands as top obstructions: $count"
}

# Before detailed routing the bands move from the top's obstructions to the master, whose abstract then matches the
# partition's handed-off LEF. The top has no M6 obstruction of its own besides the bands.
proc partition_m6_to_master {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] ne "M6"} continue
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
    set master [[ord::get_db] findMaster $::partition_master]
    set m6 [[ord::get_db_tech] findLayer M6]
    foreach band [partition_m6_bands] {
        lassign [lmap value $band { expr {round($value * $dbu)} }] x0 y0 x1 y1
        # Spaced as the minimum-width wires it covers, as the handed-off LEF says (DESIGNRULEWIDTH)
        [odb::dbBox_create $master $m6 $x0 $y0 $x1 $y1] setDesignRuleWidth [$m6 getWidth]
    }
    puts "partition M6 obstruction: $removed top obstructions removed, [llength [partition_m6_bands]] bands on the master"
}

# Each net is counted once on each horizontal layer whose guides cross the die's centre line, beside the free
# tracks there: the spine's M2, M4 and M6 tracks not under a supply strap, and the free M6 tracks over the partitions.
proc report_centre_cut {file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set centre [expr {[[$block getDieArea] xMax] / 2}]
    set rows [$block getRows]
    set spine_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
    set spine_top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
    set demand [dict create M2 0 M4 0 M6 0]
    set outside 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set seen {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            if {![dict exists $demand $layer] || [$box xMin] > $centre || [$box xMax] < $centre || $layer in $seen} continue
            lappend seen $layer
            dict incr demand $layer
            if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} { incr outside }
        }
    }

    set supply {}
    foreach layer_name [dict keys $demand] {
        set layer [$tech findLayer $layer_name]
        set taken {}
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    if {[$box xMin] <= $centre && [$box xMax] >= $centre} { lappend taken [list [$box yMin] [$box yMax]] }
                }
            }
        }
        set spacing [$layer getSpacing]
        set half_width [expr {[$layer getWidth] / 2}]
        set spine 0
        set over_partitions 0
        foreach y [[$block findTrackGrid $layer] getGridY] {
            set blocked 0
            foreach span $taken {
                if {$y + $half_width + $spacing > [lindex $span 0] && $y - $half_width - $spacing < [lindex $span 1]} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} continue
            if {$y > $spine_bottom && $y < $spine_top} {
                incr spine
            } elseif {$layer_name eq "M6"} {
                incr over_partitions
            }
        }
        dict set supply $layer_name [list $spine $over_partitions]
    }

    # The partitions' own M6 tracks are left out of the count over them.
    set over_partitions [expr {[lindex [dict get $supply M6] 1] / 3}]
    set report [open $file w]
    set total_demand 0
    set total_supply 0
    dict for {layer count} $demand {
        lassign [dict get $supply $layer] spine
        set free [expr {$spine + ($layer eq "M6" ? $over_partitions : 0)}]
        puts $report [format "%s: %5d nets cross the centre line, %5d free tracks (%d in the spine)" $layer $count $free $spine]
        incr total_demand $count
        incr total_supply $free
    }
    puts $report "guides outside the spine: $outside"
    puts $report [format "total: %d nets on %d tracks, %.0f%% use" $total_demand $total_supply \
        [expr {100.0 * $total_demand / $total_supply}]]
    close $report
    puts [read [open $file]]
}

# FLOORPLAN
set site asap7sc7p5t
set spine_height 86.4 ;# puts the north partitions' free M6 tracks on the south ones' grid
set channel_width 10.8
set macro_halo 1.08
set queue_row_grid 2.16
# The queue row's gap at the centre. Every east-west net between the halves passes the macro columns beside the
# gap in the two channels or on M6, and the number of such nets falls towards the die's edges: at 88.8 um the
# innermost columns stand at x 121-129 and 226-234 um with 1,756 and 1,705 nets across them, against 2,224 and
# 2,378 at x 148 and 208 um with a gap of 44.4 um (trial on the partition's pre-route abstract).
set queue_centre_gap 88.8
# The queue row stands this far north of the spine's centre (um), so the south channel is 38.9 um high and the north
# one 19.5 um. The request, pop and operand ports and the south partitions' pins all meet the spine's logic in the
# south channel, where nearly all of the router's markers lay, while the north channel carried few (trial global
# route overflow 4,114 -> 1,206 units against the centred row).
set queue_row_offset 8.64
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set lane_pin_layer M7
set corner_keep_out 1.0 ;# um from the die's west and east edges kept free of south pins
set side_pin_layer M4
set pin_depth 0.5

# POWER GRID
set bump_pitch 50.0
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 2.7
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set bump_strap_width 2.0 ;# the widest M8 and M9 wire the rules allow
set bump_strap_spacing 1.0
set bump_strap_pitch 6.25 ;# eight pairs a bump pitch, so a pad covers three straps of its net
set bump_pad 16.0
set queue_m5_pitch 1.08
set queue_m5_spacing 0.42

# SCAN
set scan_enable_port scan_en
set scan_chains {
    core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
              scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
              scan_in[17] scan_in[18] scan_in[19]}
             {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
              scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
    ring_clk {scan_in[20]} {scan_out[20]}
}

# PLACEMENT
# The spine is 20% full, but at 0.45 the placer packed its centre (scheduler, issue stage) to 40-44% by 30 um column,
# where nine in ten detailed-route markers lay; the columns that routed with few markers stood at about a third. At
# 0.33 a trial global route at the detailed router's capacities overflowed by 2,772 units against 8,641, with
# placement slack unchanged (+40.5 ps).
set place_density 0.33
set setup_margin 40 ;# global routing costs the long spine nets about this much against placement estimates

# CLOCK TREE
set clock_wire_layer M5
set clock_gate_span 60.0 ;# registers of one clock gate copy lie within this width
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# The tree builder left level-4 nets of the register tree up to 180 um long along the spine (a leaf at x 19 um fed
# from x 156 um), which slowed every buffer on them, the queue macros' clock buffers most (93 to 141 ps). A buffer
# every 60 um at most: hold buffers after the tree 6,500 -> 2,510, register arrival spread 153 -> 130 ps at SS.
set clock_buffer_distance 60 ;# um
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_leaf_reach 40.0 ;# um from a leaf buffer beyond which a sink gets its own buffer
set queue_clock_buffer BUFx12_ASAP7_75t_L
set clock_tap_reach 60.0 ;# um from a queue macro's clock buffer to the tree pins that may feed it
set partition_clock_buffer BUFx12_ASAP7_75t_L
set partition_insertion {core_clk {slow 265.5 fast 149.5} ring_clk {slow 143.4 fast 74.8}} ;# until the report below exists
# The routed partition's arrivals replace the clock tree stage's, which ran about 40 ps apart from routed figures.
set partition_insertion_report build/partition/reports/final_clock.txt
if {![file exists $partition_insertion_report]} { set partition_insertion_report build/partition/reports/cts_clock.txt }
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 6
set hold_uncertainty 8 ;# ps, as the constraints give it
# 55 ps on every mode put 1,200 hold buffers on the queue macros' write data in func (build of 3e0728c)
set queue_hold_guard {func 25 shift 65 bist 65}
# Scan order after the tree (scan_reorder.tcl): a link into a leaf whose mean arrival is more than this (ps) after its
# launch leaf's counts this many um of wire for each ps beyond it; a hold cell costs about 20 um of wire in area and
# about 15 ps of delay at the slow corner
set scan_order_skew 10
set scan_order_weight 1.5
# Repair on the routed database by flavour swaps: setup to this margin (ps), port registers' clocks within this
# offset of the mean (ps, sign-off takes 50), hold to this margin while setup keeps the floor (ps)
set eco_setup_margin 5
set eco_port_clock_limit 40
set eco_hold_margin 2
set eco_hold_setup_floor 2
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set route_threads [expr {[info exists ::env(TOP_ROUTE_THREADS)] ? $::env(TOP_ROUTE_THREADS) : $threads}]
set filler_cells {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$flavor }
}
