source flow/top/settings.tcl
set views $build_dir/views
set corner $::env(VIEW_CORNER)
set_thread_count $threads

# ABSTRACT AND NETLIST
if {$corner eq ""} {
    read_db $build_dir/6_final.odb
    write_verilog $views/lds_top.v
    write_abstract_lef -bloat_occupied_layers $views/lds_top.lef
    exit
}

# TIMING MODEL
# One corner a session, so the model gets that corner's delays alone.
read_db $build_dir/6_final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [set ${corner}_libs] [list $queue_lib $::env(PARTITION_VIEWS)/${partition_master}_$corner.lib]] {
    read_liberty $lib
}
read_sdc $constraints_dir/$design.views.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef
write_timing_model -library_name lds_top_$corner -cell_name lds_top $views/lds_top_$corner.lib
