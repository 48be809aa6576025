# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
set fast_libs {}
set typical_libs {}
foreach flavor {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach corner {slow fast typical} process {SS FF TT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend ${corner}_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib.gz
        }
        lappend ${corner}_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
}
set macro_master fakeram7_256x32
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib

set design lds_partition
set build_dir build/partition
set constraints_dir constraints
set threads 8
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
set core_width 170.1
set core_height 84.24 ;# eight rows a step, which puts the flush macros' M4 pins on M4 tracks
set core_margin 1.08
set site asap7sc7p5t
set macro_halo 2.16
set end_channel 6.48
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_pin_layers {M3 M5}
set pin_depth 0.5

# One M6 track in three is left undefined for the top's buses
set m6_track_pitch 0.064

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 2.5 ;# a fifth of the supply pin pitch
set m5_macro_strap_pitch 2.16
set m5_macro_strap_spacing 0.96
set m6_strap_width 0.032
set m6_strap_pitch 1.536
set m6_macro_strap_pitch 0.768
set macro_region_bottom 42.0 ;# M6 straps above this line stand over the bank macros
set supply_pin_pitch 12.5
set supply_pin_length 0.8

# SCAN
set scan_enable_port scan_en
set scan_chains {
    core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}
             {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
    ring_clk {scan_in[9]} {scan_out[9]}
}

# PLACEMENT
set place_density 0.55
set setup_margin 20
set legalize_displacement {60 45} ;# um, see legalize in fences.tcl

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_gate_balance 12
set clock_gate_buffer BUFx2_ASAP7_75t_L
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_lead 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 6

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
# Global-route capacity per layer, as the share of each layer's tracks that the detailed router filled in the
# crossbar band of the last clean-routed bins (M2 53%, M3 65%, M4 89%, M5 69%). M2 loses the rest to pin access and
# M5 to the straps' vias. The M6 grid already lacks the free third and the strap tracks.
set routing_adjustments {M2 0.45 M3 0.35 M4 0.1 M5 0.3 M6 0}
# Routed detours cost 80 ps against the global-route estimate in the last run
set route_setup_margin 80
# At these capacities the crossbar band keeps a few overflowed edges, and each round of rip-up takes 25 to 40 s
set route_congestion_iterations 30
set repair_congestion_iterations 8
# Setup margin of the routed repair (ps), for the detours of the nets that it changes
set eco_setup_margin 20
# The routed repair leaves room for the second route's detours (in percent of the limits). While the resizer judged
# the routed nets by the wire-load model, 40% was needed and gave 1,088 to 1,141 new cells; at 40% on the extracted
# parasitics it still found 900 misses where the limits counted 196. It now reads the extraction, so the margin only
# covers the new nets' detours.
set eco_slew_margin 15
set eco_cap_margin 10
# Port registers are held to 50 ps from the mean clock arrival; leaves past this are made faster after routing
set eco_port_clock_limit 40
# A register that the routed repair leaves short of its setup margin may take this buffer on its clock pin (about 15 ps
# at the slow corner), and a net that it leaves over the slew limit this repeater
set capture_delay_buffer BUFx2_ASAP7_75t_L
set slew_repeater BUFx4f_ASAP7_75t_L
# Flavour swaps on the repaired route (ps): setup to this margin, hold to this margin while setup keeps the floor
set tune_setup_margin 5
set tune_hold_margin 2
set tune_hold_setup_floor 2

# FILL
# Filler cells carry no metal but the rails, so they go in after routing without touching a wire. Each threshold
# flavour has its own, because a gap takes the implant of the cells beside it.
set fill_cells {}
foreach flavor {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }
