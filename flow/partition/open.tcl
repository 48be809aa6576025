source flow/partition/fences.tcl

proc open_stage {database mode {scan_free 0} {corners slow}} {
    global dont_use_cells platform_dir macro_lib threads min_routing_layer max_routing_layer min_clock_layer
    set_thread_count $threads
    read_db $database
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [concat [set ::${corner}_libs] [list $macro_lib]] { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib [concat [set ::${corners}_libs] [list $macro_lib]] { read_liberty $lib }
    }
    read_constraints $mode $scan_free
    set_dont_use $dont_use_cells
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

proc read_constraints {mode {scan_free 0}} {
    global constraints_dir design scan_enable_port
    read_sdc $constraints_dir/$design.$mode.sdc
    if {$scan_free} {
        # The flow repairs with scan enable free, so that the enable's own tree and the shift paths are repaired too.
        # Its timing belongs to shift mode, where sign-off judges it, so here it is only held to slew and load.
        unset_case_analysis [get_ports $scan_enable_port]
        set_false_path -from [get_ports $scan_enable_port]
    }
}

proc set_routing_capacity {} {
    foreach {layer adjustment} $::routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
}
