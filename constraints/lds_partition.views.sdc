# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# DERATES
# The views carry the partition's own derates, because the top's cell derate does not reach the setup and hold
# arcs of a timing model. The ports get no driving cell, which the model would count into every arc.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# CROSSINGS
# The clocks are asynchronous and each crossing ends in a two-flop synchronizer.
set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]
