source flow/top/settings.tcl
set_thread_count $threads
read_libraries
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set resolution [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron]) / 1500}]

# LAYOUT
# Supply nets are left out, or the M8 and M9 bump straps hide the rest.
proc draw {picture} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
    save_image -resolution $::resolution $picture
}
gui::show "draw $build_dir/lds_top_layout.png" false
