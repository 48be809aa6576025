# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach flavor {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set queue_master fakeregfile_64x64
set partition_master lds_partition
set macro_lefs [list $platform_dir/lef/$queue_master.lef build/top/abstract/$partition_master.lef]
set macro_libs [list $platform_dir/lib/NLDM/$queue_master.lib build/top/abstract/$partition_master.lib]

set design lds_top
set build_dir build/top
set constraints_dir constraints
set threads 4

proc read_libraries {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] { read_lef $lef }
    source $::platform_dir/liberty_suppressions.tcl
    foreach lib [concat $::slow_libs $::macro_libs] { read_liberty $lib }
}

# FLOORPLAN
set site asap7sc7p5t
set spine_height 81.0
set channel_width 10.8
set macro_halo 1.08
set queue_row_grid 2.16
set queue_centre_gap 44.4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set lane_pin_layer M7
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
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set bump_strap_width 2.0
set bump_strap_pitch 12.5
set bump_strap_spacing 1.0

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
set place_density 0.45
set setup_margin 20

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
