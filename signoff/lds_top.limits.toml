kind = "block"
kit = "asap7"

# Top level's own cells (partitions are hardened blocks); estimate 18,000, ceiling twice that
cells = 36000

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

# PORT BUDGETS
# Request link from the sequencer, ready included
[[timing.port]]
name = ["req_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

# Pops from the ALU slots
[[timing.port]]
name = ["pop_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.40]

# Operand ports to the ALU slots across the engine
[[timing.port]]
name = ["opa_*", "opb_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.50]

# Register ring, in every mode
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# POWER AND IR DROP
# Static drop at most 3% per rail at 1.25 times peak power, at most 2% of it inside a
# partition. The drop scales with current, and the top's and the partition's drops add, so
# the 2.4% at workload power is shared as 1.8% for the top and 0.6% for a partition.
[limits]
ir_drop_pct = 1.8

# Queue SRAMs at 0.8 mW each for IR (an estimate, since the macro has a typical view only)
[power]
macro_mw.fakeregfile_64x64 = 0.8

# LAYERS
# Top signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND LATENCY
# Printed by the workload run of the testbench: dwords read per cycle over a sustained
# conflict-free load stream, the longest conflict-free request-to-queue latency and the
# longest pop-to-operand latency, both in core cycles
[[goal]]
figure = "bench_read_dwords_per_cycle"
min = 16.0

[[goal]]
figure = "bench_request_latency_cycles"
max = 10.0

[[goal]]
figure = "bench_pop_latency_cycles"
max = 4.0

# OUTLINE
# Fixed at RTL freeze: two partitions a side across a channel of at most 12 um, north and
# south of the spine, 355.43 x 259.20 um
[[goal]]
figure = "die_area_um2"
max = 92200.0
