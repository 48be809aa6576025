kind = "block"
kit = "asap7"

# Partition estimate 26,000 cells with eight atomic units; ceiling twice that
cells = 52000

# CLOCKS
# Core clock 1.0 GHz in the functional and at-speed BIST modes, 100 MHz in scan shift
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ring clock 100 MHz, asynchronous to the core, in every mode
[[timing.clock]]
name = ["ring_clk"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# POWER AND IR DROP
# Static drop at most 3% per rail at 1.25 times peak power, at most 2% of it inside a
# partition. The drop scales with current, and the top's and the partition's drops add, so
# the 2.4% at workload power is shared as 1.8% for the top and 0.6% for a partition.
[limits]
ir_drop_pct = 0.6

# Bank SRAMs at 0.9 mW each for IR (an estimate, since the macro has a typical view only)
[power]
macro_mw.fakeram7_256x32 = 0.9

# LAYERS
# Partitions route and carry their grid on M1 to M6; the top owns M7 to M9
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# OUTLINE
# Fixed at RTL freeze: a rectangle near 2:1 at 48% utilization, 172.26 x 86.40 um
[[goal]]
figure = "die_area_um2"
max = 14900.0
