source flow/partition/settings.tcl
set_thread_count $threads
set stage $::env(PICTURE_STAGE)
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set resolution [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) / 2000}]

proc draw {picture congestion} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$congestion} {
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
    } else {
        gui::set_display_controls "Layers/*" visible true
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible true
    }
    save_image -resolution $::resolution $picture
}

if {$stage eq "5_1_grt"} {
    # CONGESTION MAP
    # The map needs the router's own grid, which the database does not keep, so the same global route runs again.
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    foreach {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
    global_route -allow_congestion -congestion_iterations $route_congestion_iterations
    gui::show "draw $build_dir/lds_partition_congestion.png 1" false
} else {
    # LAYOUT
    gui::show "draw $build_dir/lds_partition_layout.png 0" false
}
