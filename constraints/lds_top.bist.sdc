# MODE
# The BIST state register is set while the engines run, so the queue macros take the BIST legs of their input muxes
# at speed. Its flop holds the inverse on QN, which the functional file's case analysis takes from here.
set bist_run_qn 0
source constraints/lds_top.func.sdc
unset bist_run_qn
