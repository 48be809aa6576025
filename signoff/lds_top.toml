include = "signoff/lds_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lds_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lds_top.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lds_top.bist.sdc"]

# PORT BUDGETS
# Ring chains' scan ports (the top's own and each partition's) run on the 10 ns ring clock
[[timing.port]]
name = ["scan_in[20]", "scan_in[30]", "scan_in[40]", "scan_in[50]", "scan_in[60]", "scan_out[20]", "scan_out[30]", "scan_out[40]", "scan_out[50]", "scan_out[60]"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The tester drives and reads the core chains only in shift, so at speed their ports keep 0.2 ns outside and the
# east partitions' pass-through chains can cross the die to the west edge
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# In scan shift every port carries 5 ns
[[timing.port]]
name = ["req_*", "pop_*", "opa_*", "opb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# POWER
# The workload's peak window (prefilled queues, conflict-free atomics on alternate banks, both queues popped every
# cycle) gives the activity. The top is fed at its bumps, each a 16 um pad on its net's M9 strap.
[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
sources.VDD = [["M9", 26.160, 21.600], ["M9", 26.160, 25.600], ["M9", 26.160, 29.600], ["M9", 26.160, 33.600], ["M9", 26.160, 37.600], ["M9", 26.160, 121.600], ["M9", 26.160, 125.600], ["M9", 26.160, 129.600], ["M9", 26.160, 133.600], ["M9", 26.160, 137.600], ["M9", 26.160, 221.600], ["M9", 26.160, 225.600], ["M9", 26.160, 229.600], ["M9", 26.160, 233.600], ["M9", 26.160, 237.600], ["M9", 76.160, 71.600], ["M9", 76.160, 75.600], ["M9", 76.160, 79.600], ["M9", 76.160, 83.600], ["M9", 76.160, 87.600], ["M9", 76.160, 171.600], ["M9", 76.160, 175.600], ["M9", 76.160, 179.600], ["M9", 76.160, 183.600], ["M9", 76.160, 187.600], ["M9", 126.160, 21.600], ["M9", 126.160, 25.600], ["M9", 126.160, 29.600], ["M9", 126.160, 33.600], ["M9", 126.160, 37.600], ["M9", 126.160, 121.600], ["M9", 126.160, 125.600], ["M9", 126.160, 129.600], ["M9", 126.160, 133.600], ["M9", 126.160, 137.600], ["M9", 126.160, 221.600], ["M9", 126.160, 225.600], ["M9", 126.160, 229.600], ["M9", 126.160, 233.600], ["M9", 126.160, 237.600], ["M9", 176.160, 71.600], ["M9", 176.160, 75.600], ["M9", 176.160, 79.600], ["M9", 176.160, 83.600], ["M9", 176.160, 87.600], ["M9", 176.160, 171.600], ["M9", 176.160, 175.600], ["M9", 176.160, 179.600], ["M9", 176.160, 183.600], ["M9", 176.160, 187.600], ["M9", 226.160, 21.600], ["M9", 226.160, 25.600], ["M9", 226.160, 29.600], ["M9", 226.160, 33.600], ["M9", 226.160, 37.600], ["M9", 226.160, 121.600], ["M9", 226.160, 125.600], ["M9", 226.160, 129.600], ["M9", 226.160, 133.600], ["M9", 226.160, 137.600], ["M9", 226.160, 221.600], ["M9", 226.160, 225.600], ["M9", 226.160, 229.600], ["M9", 226.160, 233.600], ["M9", 226.160, 237.600], ["M9", 276.160, 71.600], ["M9", 276.160, 75.600], ["M9", 276.160, 79.600], ["M9", 276.160, 83.600], ["M9", 276.160, 87.600], ["M9", 276.160, 171.600], ["M9", 276.160, 175.600], ["M9", 276.160, 179.600], ["M9", 276.160, 183.600], ["M9", 276.160, 187.600], ["M9", 326.160, 21.600], ["M9", 326.160, 25.600], ["M9", 326.160, 29.600], ["M9", 326.160, 33.600], ["M9", 326.160, 37.600], ["M9", 326.160, 121.600], ["M9", 326.160, 125.600], ["M9", 326.160, 129.600], ["M9", 326.160, 133.600], ["M9", 326.160, 137.600], ["M9", 326.160, 221.600], ["M9", 326.160, 225.600], ["M9", 326.160, 229.600], ["M9", 326.160, 233.600], ["M9", 326.160, 237.600]]
sources.VSS = [["M9", 29.160, 71.600], ["M9", 29.160, 75.600], ["M9", 29.160, 79.600], ["M9", 29.160, 83.600], ["M9", 29.160, 87.600], ["M9", 29.160, 171.600], ["M9", 29.160, 175.600], ["M9", 29.160, 179.600], ["M9", 29.160, 183.600], ["M9", 29.160, 187.600], ["M9", 79.160, 21.600], ["M9", 79.160, 25.600], ["M9", 79.160, 29.600], ["M9", 79.160, 33.600], ["M9", 79.160, 37.600], ["M9", 79.160, 121.600], ["M9", 79.160, 125.600], ["M9", 79.160, 129.600], ["M9", 79.160, 133.600], ["M9", 79.160, 137.600], ["M9", 79.160, 221.600], ["M9", 79.160, 225.600], ["M9", 79.160, 229.600], ["M9", 79.160, 233.600], ["M9", 79.160, 237.600], ["M9", 129.160, 71.600], ["M9", 129.160, 75.600], ["M9", 129.160, 79.600], ["M9", 129.160, 83.600], ["M9", 129.160, 87.600], ["M9", 129.160, 171.600], ["M9", 129.160, 175.600], ["M9", 129.160, 179.600], ["M9", 129.160, 183.600], ["M9", 129.160, 187.600], ["M9", 179.160, 21.600], ["M9", 179.160, 25.600], ["M9", 179.160, 29.600], ["M9", 179.160, 33.600], ["M9", 179.160, 37.600], ["M9", 179.160, 121.600], ["M9", 179.160, 125.600], ["M9", 179.160, 129.600], ["M9", 179.160, 133.600], ["M9", 179.160, 137.600], ["M9", 179.160, 221.600], ["M9", 179.160, 225.600], ["M9", 179.160, 229.600], ["M9", 179.160, 233.600], ["M9", 179.160, 237.600], ["M9", 229.160, 71.600], ["M9", 229.160, 75.600], ["M9", 229.160, 79.600], ["M9", 229.160, 83.600], ["M9", 229.160, 87.600], ["M9", 229.160, 171.600], ["M9", 229.160, 175.600], ["M9", 229.160, 179.600], ["M9", 229.160, 183.600], ["M9", 229.160, 187.600], ["M9", 279.160, 21.600], ["M9", 279.160, 25.600], ["M9", 279.160, 29.600], ["M9", 279.160, 33.600], ["M9", 279.160, 37.600], ["M9", 279.160, 121.600], ["M9", 279.160, 125.600], ["M9", 279.160, 129.600], ["M9", 279.160, 133.600], ["M9", 279.160, 137.600], ["M9", 279.160, 221.600], ["M9", 279.160, 225.600], ["M9", 279.160, 229.600], ["M9", 279.160, 233.600], ["M9", 279.160, 237.600], ["M9", 329.160, 71.600], ["M9", 329.160, 75.600], ["M9", 329.160, 79.600], ["M9", 329.160, 83.600], ["M9", 329.160, 87.600], ["M9", 329.160, 171.600], ["M9", 329.160, 175.600], ["M9", 329.160, 179.600], ["M9", 329.160, 183.600], ["M9", 329.160, 187.600]]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "lds_partition"
lef = "build/partition/views/lds_partition.lef"
gds = "build/partition/6_final.gds"
lib = { slow = "build/partition/views/lds_partition_slow.lib", fast = "build/partition/views/lds_partition_fast.lib", typical = "build/partition/views/lds_partition_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.meta"]
reason = "asynchronous core reset from a pin, into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.meta"]
reason = "asynchronous ring reset from a pin, into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.bist_done", "u_queue_bist.fail", "u_ring_head.bist_run_held", "u_ring_head.underflow_a", "u_ring_head.underflow_b", "u_ring_head.update_toggle", "u_ring_reset.u_sync.stable"]
reason = "BIST status, underflow flags and the ring reset cross to the other clock through two-flop synchronizers; bist_run and the update toggle cross as levels"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.mode_held", "u_ring_head.watermark_a_held", "u_ring_head.watermark_b_held", "u_ring_head.clear_held"]
reason = "held ring words, loaded into the core only after the synchronized update toggle has changed"
