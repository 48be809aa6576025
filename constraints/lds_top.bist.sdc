# MODE
# The BIST run register is set while the engines run, so the queue macros read through the BIST leg of their read
# muxes. The functional file leaves out the leg that this mode does not select.
set read_leg bist
source constraints/lds_top.func.sdc
unset read_leg
