# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_bist_control.bist_run*/QN]

# DERATES
# The views carry the top's own derates, because a user's cell derate does not reach the setup and hold arcs of a
# timing model. The ports get no driving cell, which the model would count into every arc.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# CROSSINGS
# Each crossing ends in a two-flop synchronizer and is bounded in the sign-off modes, so the model leaves it out.
set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]
