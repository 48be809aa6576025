set target(utilization) {77 3}
set target(aspect) {1.4 0.1}
set target(macro_master) fakeregfile_64x64
set target(macro_count) 16
set target(macro_edge) none
set target(macro_halo) 1.0
set target(orientations) {R0 MX}
set target(pin_edge) south
set target(pin_layers) {M7}
set target(supply_pin_layer) M9
set target(scan_chains) {core_clk 20 ring_clk 1}
set target(chain_max) 400
set target(settings) flow/top/settings.tcl
set target(max_routing_layer) M7
set target(side_pins) {ring_* scan_*}
set target(side_pin_edge) west
set target(side_pin_layers) {M4}
set target(partition_master) lds_partition
set target(partition_count) 4
