# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# PORTS AND DERATES
# The ports get no driving cell, which the model would count into every arc. No derate is set either, because
# write_timing_model sets the SDC's derates aside while it writes the model, so the views carry none.
# The model's setup and hold arcs are scalars taken at this input slew, and the view limits every data input to it,
# so the top repairs the nets into the partitions to the slew that the arcs assume.
set view_input_slew 80
set_input_transition $view_input_slew [all_inputs -no_clocks]

# CROSSINGS
# The clocks are asynchronous and each crossing ends in a two-flop synchronizer.
set_false_path -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks core_clk]
