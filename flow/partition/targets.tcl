set target(utilization) {48 2}
set target(aspect) {2.0 0.15}
set target(macro_master) fakeram7_256x32
set target(macro_count) 8
set target(macro_edge) north
set target(macro_halo) 2.0
set target(orientations) {R0 MX MY R180}
set target(pin_edge) south
set target(pin_layers) {M3 M5}
set target(supply_pin_layer) M6
set target(scan_chains) {core_clk 9 ring_clk 1}
set target(chain_max) 400
set target(settings) flow/partition/settings.tcl
set target(max_routing_layer) M6
