# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# MODE
set_case_analysis 0 [get_ports scan_en]

# PORTS AND DERATES
# The ports get no driving cell, which the model would count into every arc. No derate is set either, because
# write_timing_model sets the SDC's derates aside while it writes the model, so the views carry none.

# CROSSINGS
# Each crossing ends in a two-flop synchronizer and is bounded in the sign-off modes, so the model leaves it out.
set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]
