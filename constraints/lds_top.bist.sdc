source constraints/lds_top.func.sdc

# MODE
# The BIST state register is set while the engines run, so the queue macros take the BIST legs of their input muxes
# at speed. Its flop holds the inverse on QN.
set_case_analysis 0 [get_pins u_bist_control.bist_run*/QN]
