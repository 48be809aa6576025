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
# cycle) gives the activity. The top is fed at its bumps, each a 16 um pad on the three M9 straps of its net
# under it. The sources are written by flow/top/bump_sources.py from the power grid stage's bumps.csv.
[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"
sources.VDD = [["M9", 19.964, 21.600], ["M9", 19.964, 25.600], ["M9", 19.964, 29.600], ["M9", 19.964, 33.600], ["M9", 19.964, 37.600], ["M9", 26.214, 21.600], ["M9", 26.214, 25.600], ["M9", 26.214, 29.600], ["M9", 26.214, 33.600], ["M9", 26.214, 37.600], ["M9", 32.464, 21.600], ["M9", 32.464, 25.600], ["M9", 32.464, 29.600], ["M9", 32.464, 33.600], ["M9", 32.464, 37.600], ["M9", 19.964, 121.600], ["M9", 19.964, 125.600], ["M9", 19.964, 129.600], ["M9", 19.964, 133.600], ["M9", 19.964, 137.600], ["M9", 26.214, 121.600], ["M9", 26.214, 125.600], ["M9", 26.214, 129.600], ["M9", 26.214, 133.600], ["M9", 26.214, 137.600], ["M9", 32.464, 121.600], ["M9", 32.464, 125.600], ["M9", 32.464, 129.600], ["M9", 32.464, 133.600], ["M9", 32.464, 137.600], ["M9", 19.964, 221.600], ["M9", 19.964, 225.600], ["M9", 19.964, 229.600], ["M9", 19.964, 233.600], ["M9", 19.964, 237.600], ["M9", 26.214, 221.600], ["M9", 26.214, 225.600], ["M9", 26.214, 229.600], ["M9", 26.214, 233.600], ["M9", 26.214, 237.600], ["M9", 32.464, 221.600], ["M9", 32.464, 225.600], ["M9", 32.464, 229.600], ["M9", 32.464, 233.600], ["M9", 32.464, 237.600], ["M9", 69.964, 71.600], ["M9", 69.964, 75.600], ["M9", 69.964, 79.600], ["M9", 69.964, 83.600], ["M9", 69.964, 87.600], ["M9", 76.214, 71.600], ["M9", 76.214, 75.600], ["M9", 76.214, 79.600], ["M9", 76.214, 83.600], ["M9", 76.214, 87.600], ["M9", 82.464, 71.600], ["M9", 82.464, 75.600], ["M9", 82.464, 79.600], ["M9", 82.464, 83.600], ["M9", 82.464, 87.600], ["M9", 69.964, 171.600], ["M9", 69.964, 175.600], ["M9", 69.964, 179.600], ["M9", 69.964, 183.600], ["M9", 69.964, 187.600], ["M9", 76.214, 171.600], ["M9", 76.214, 175.600], ["M9", 76.214, 179.600], ["M9", 76.214, 183.600], ["M9", 76.214, 187.600], ["M9", 82.464, 171.600], ["M9", 82.464, 175.600], ["M9", 82.464, 179.600], ["M9", 82.464, 183.600], ["M9", 82.464, 187.600], ["M9", 119.964, 21.600], ["M9", 119.964, 25.600], ["M9", 119.964, 29.600], ["M9", 119.964, 33.600], ["M9", 119.964, 37.600], ["M9", 126.214, 21.600], ["M9", 126.214, 25.600], ["M9", 126.214, 29.600], ["M9", 126.214, 33.600], ["M9", 126.214, 37.600], ["M9", 132.464, 21.600], ["M9", 132.464, 25.600], ["M9", 132.464, 29.600], ["M9", 132.464, 33.600], ["M9", 132.464, 37.600], ["M9", 119.964, 121.600], ["M9", 119.964, 125.600], ["M9", 119.964, 129.600], ["M9", 119.964, 133.600], ["M9", 119.964, 137.600], ["M9", 126.214, 121.600], ["M9", 126.214, 125.600], ["M9", 126.214, 129.600], ["M9", 126.214, 133.600], ["M9", 126.214, 137.600], ["M9", 132.464, 121.600], ["M9", 132.464, 125.600], ["M9", 132.464, 129.600], ["M9", 132.464, 133.600], ["M9", 132.464, 137.600], ["M9", 119.964, 221.600], ["M9", 119.964, 225.600], ["M9", 119.964, 229.600], ["M9", 119.964, 233.600], ["M9", 119.964, 237.600], ["M9", 126.214, 221.600], ["M9", 126.214, 225.600], ["M9", 126.214, 229.600], ["M9", 126.214, 233.600], ["M9", 126.214, 237.600], ["M9", 132.464, 221.600], ["M9", 132.464, 225.600], ["M9", 132.464, 229.600], ["M9", 132.464, 233.600], ["M9", 132.464, 237.600], ["M9", 169.964, 71.600], ["M9", 169.964, 75.600], ["M9", 169.964, 79.600], ["M9", 169.964, 83.600], ["M9", 169.964, 87.600], ["M9", 176.214, 71.600], ["M9", 176.214, 75.600], ["M9", 176.214, 79.600], ["M9", 176.214, 83.600], ["M9", 176.214, 87.600], ["M9", 182.464, 71.600], ["M9", 182.464, 75.600], ["M9", 182.464, 79.600], ["M9", 182.464, 83.600], ["M9", 182.464, 87.600], ["M9", 169.964, 171.600], ["M9", 169.964, 175.600], ["M9", 169.964, 179.600], ["M9", 169.964, 183.600], ["M9", 169.964, 187.600], ["M9", 176.214, 171.600], ["M9", 176.214, 175.600], ["M9", 176.214, 179.600], ["M9", 176.214, 183.600], ["M9", 176.214, 187.600], ["M9", 182.464, 171.600], ["M9", 182.464, 175.600], ["M9", 182.464, 179.600], ["M9", 182.464, 183.600], ["M9", 182.464, 187.600], ["M9", 219.964, 21.600], ["M9", 219.964, 25.600], ["M9", 219.964, 29.600], ["M9", 219.964, 33.600], ["M9", 219.964, 37.600], ["M9", 226.214, 21.600], ["M9", 226.214, 25.600], ["M9", 226.214, 29.600], ["M9", 226.214, 33.600], ["M9", 226.214, 37.600], ["M9", 232.464, 21.600], ["M9", 232.464, 25.600], ["M9", 232.464, 29.600], ["M9", 232.464, 33.600], ["M9", 232.464, 37.600], ["M9", 219.964, 121.600], ["M9", 219.964, 125.600], ["M9", 219.964, 129.600], ["M9", 219.964, 133.600], ["M9", 219.964, 137.600], ["M9", 226.214, 121.600], ["M9", 226.214, 125.600], ["M9", 226.214, 129.600], ["M9", 226.214, 133.600], ["M9", 226.214, 137.600], ["M9", 232.464, 121.600], ["M9", 232.464, 125.600], ["M9", 232.464, 129.600], ["M9", 232.464, 133.600], ["M9", 232.464, 137.600], ["M9", 219.964, 221.600], ["M9", 219.964, 225.600], ["M9", 219.964, 229.600], ["M9", 219.964, 233.600], ["M9", 219.964, 237.600], ["M9", 226.214, 221.600], ["M9", 226.214, 225.600], ["M9", 226.214, 229.600], ["M9", 226.214, 233.600], ["M9", 226.214, 237.600], ["M9", 232.464, 221.600], ["M9", 232.464, 225.600], ["M9", 232.464, 229.600], ["M9", 232.464, 233.600], ["M9", 232.464, 237.600], ["M9", 269.964, 71.600], ["M9", 269.964, 75.600], ["M9", 269.964, 79.600], ["M9", 269.964, 83.600], ["M9", 269.964, 87.600], ["M9", 276.214, 71.600], ["M9", 276.214, 75.600], ["M9", 276.214, 79.600], ["M9", 276.214, 83.600], ["M9", 276.214, 87.600], ["M9", 282.464, 71.600], ["M9", 282.464, 75.600], ["M9", 282.464, 79.600], ["M9", 282.464, 83.600], ["M9", 282.464, 87.600], ["M9", 269.964, 171.600], ["M9", 269.964, 175.600], ["M9", 269.964, 179.600], ["M9", 269.964, 183.600], ["M9", 269.964, 187.600], ["M9", 276.214, 171.600], ["M9", 276.214, 175.600], ["M9", 276.214, 179.600], ["M9", 276.214, 183.600], ["M9", 276.214, 187.600], ["M9", 282.464, 171.600], ["M9", 282.464, 175.600], ["M9", 282.464, 179.600], ["M9", 282.464, 183.600], ["M9", 282.464, 187.600], ["M9", 319.964, 21.600], ["M9", 319.964, 25.600], ["M9", 319.964, 29.600], ["M9", 319.964, 33.600], ["M9", 319.964, 37.600], ["M9", 326.214, 21.600], ["M9", 326.214, 25.600], ["M9", 326.214, 29.600], ["M9", 326.214, 33.600], ["M9", 326.214, 37.600], ["M9", 332.464, 21.600], ["M9", 332.464, 25.600], ["M9", 332.464, 29.600], ["M9", 332.464, 33.600], ["M9", 332.464, 37.600], ["M9", 319.964, 121.600], ["M9", 319.964, 125.600], ["M9", 319.964, 129.600], ["M9", 319.964, 133.600], ["M9", 319.964, 137.600], ["M9", 326.214, 121.600], ["M9", 326.214, 125.600], ["M9", 326.214, 129.600], ["M9", 326.214, 133.600], ["M9", 326.214, 137.600], ["M9", 332.464, 121.600], ["M9", 332.464, 125.600], ["M9", 332.464, 129.600], ["M9", 332.464, 133.600], ["M9", 332.464, 137.600], ["M9", 319.964, 221.600], ["M9", 319.964, 225.600], ["M9", 319.964, 229.600], ["M9", 319.964, 233.600], ["M9", 319.964, 237.600], ["M9", 326.214, 221.600], ["M9", 326.214, 225.600], ["M9", 326.214, 229.600], ["M9", 326.214, 233.600], ["M9", 326.214, 237.600], ["M9", 332.464, 221.600], ["M9", 332.464, 225.600], ["M9", 332.464, 229.600], ["M9", 332.464, 233.600], ["M9", 332.464, 237.600]]
sources.VSS = [["M9", 22.964, 71.600], ["M9", 22.964, 75.600], ["M9", 22.964, 79.600], ["M9", 22.964, 83.600], ["M9", 22.964, 87.600], ["M9", 29.214, 71.600], ["M9", 29.214, 75.600], ["M9", 29.214, 79.600], ["M9", 29.214, 83.600], ["M9", 29.214, 87.600], ["M9", 35.464, 71.600], ["M9", 35.464, 75.600], ["M9", 35.464, 79.600], ["M9", 35.464, 83.600], ["M9", 35.464, 87.600], ["M9", 22.964, 171.600], ["M9", 22.964, 175.600], ["M9", 22.964, 179.600], ["M9", 22.964, 183.600], ["M9", 22.964, 187.600], ["M9", 29.214, 171.600], ["M9", 29.214, 175.600], ["M9", 29.214, 179.600], ["M9", 29.214, 183.600], ["M9", 29.214, 187.600], ["M9", 35.464, 171.600], ["M9", 35.464, 175.600], ["M9", 35.464, 179.600], ["M9", 35.464, 183.600], ["M9", 35.464, 187.600], ["M9", 72.964, 21.600], ["M9", 72.964, 25.600], ["M9", 72.964, 29.600], ["M9", 72.964, 33.600], ["M9", 72.964, 37.600], ["M9", 79.214, 21.600], ["M9", 79.214, 25.600], ["M9", 79.214, 29.600], ["M9", 79.214, 33.600], ["M9", 79.214, 37.600], ["M9", 85.464, 21.600], ["M9", 85.464, 25.600], ["M9", 85.464, 29.600], ["M9", 85.464, 33.600], ["M9", 85.464, 37.600], ["M9", 72.964, 121.600], ["M9", 72.964, 125.600], ["M9", 72.964, 129.600], ["M9", 72.964, 133.600], ["M9", 72.964, 137.600], ["M9", 79.214, 121.600], ["M9", 79.214, 125.600], ["M9", 79.214, 129.600], ["M9", 79.214, 133.600], ["M9", 79.214, 137.600], ["M9", 85.464, 121.600], ["M9", 85.464, 125.600], ["M9", 85.464, 129.600], ["M9", 85.464, 133.600], ["M9", 85.464, 137.600], ["M9", 72.964, 221.600], ["M9", 72.964, 225.600], ["M9", 72.964, 229.600], ["M9", 72.964, 233.600], ["M9", 72.964, 237.600], ["M9", 79.214, 221.600], ["M9", 79.214, 225.600], ["M9", 79.214, 229.600], ["M9", 79.214, 233.600], ["M9", 79.214, 237.600], ["M9", 85.464, 221.600], ["M9", 85.464, 225.600], ["M9", 85.464, 229.600], ["M9", 85.464, 233.600], ["M9", 85.464, 237.600], ["M9", 122.964, 71.600], ["M9", 122.964, 75.600], ["M9", 122.964, 79.600], ["M9", 122.964, 83.600], ["M9", 122.964, 87.600], ["M9", 129.214, 71.600], ["M9", 129.214, 75.600], ["M9", 129.214, 79.600], ["M9", 129.214, 83.600], ["M9", 129.214, 87.600], ["M9", 135.464, 71.600], ["M9", 135.464, 75.600], ["M9", 135.464, 79.600], ["M9", 135.464, 83.600], ["M9", 135.464, 87.600], ["M9", 122.964, 171.600], ["M9", 122.964, 175.600], ["M9", 122.964, 179.600], ["M9", 122.964, 183.600], ["M9", 122.964, 187.600], ["M9", 129.214, 171.600], ["M9", 129.214, 175.600], ["M9", 129.214, 179.600], ["M9", 129.214, 183.600], ["M9", 129.214, 187.600], ["M9", 135.464, 171.600], ["M9", 135.464, 175.600], ["M9", 135.464, 179.600], ["M9", 135.464, 183.600], ["M9", 135.464, 187.600], ["M9", 172.964, 21.600], ["M9", 172.964, 25.600], ["M9", 172.964, 29.600], ["M9", 172.964, 33.600], ["M9", 172.964, 37.600], ["M9", 179.214, 21.600], ["M9", 179.214, 25.600], ["M9", 179.214, 29.600], ["M9", 179.214, 33.600], ["M9", 179.214, 37.600], ["M9", 185.464, 21.600], ["M9", 185.464, 25.600], ["M9", 185.464, 29.600], ["M9", 185.464, 33.600], ["M9", 185.464, 37.600], ["M9", 172.964, 121.600], ["M9", 172.964, 125.600], ["M9", 172.964, 129.600], ["M9", 172.964, 133.600], ["M9", 172.964, 137.600], ["M9", 179.214, 121.600], ["M9", 179.214, 125.600], ["M9", 179.214, 129.600], ["M9", 179.214, 133.600], ["M9", 179.214, 137.600], ["M9", 185.464, 121.600], ["M9", 185.464, 125.600], ["M9", 185.464, 129.600], ["M9", 185.464, 133.600], ["M9", 185.464, 137.600], ["M9", 172.964, 221.600], ["M9", 172.964, 225.600], ["M9", 172.964, 229.600], ["M9", 172.964, 233.600], ["M9", 172.964, 237.600], ["M9", 179.214, 221.600], ["M9", 179.214, 225.600], ["M9", 179.214, 229.600], ["M9", 179.214, 233.600], ["M9", 179.214, 237.600], ["M9", 185.464, 221.600], ["M9", 185.464, 225.600], ["M9", 185.464, 229.600], ["M9", 185.464, 233.600], ["M9", 185.464, 237.600], ["M9", 222.964, 71.600], ["M9", 222.964, 75.600], ["M9", 222.964, 79.600], ["M9", 222.964, 83.600], ["M9", 222.964, 87.600], ["M9", 229.214, 71.600], ["M9", 229.214, 75.600], ["M9", 229.214, 79.600], ["M9", 229.214, 83.600], ["M9", 229.214, 87.600], ["M9", 235.464, 71.600], ["M9", 235.464, 75.600], ["M9", 235.464, 79.600], ["M9", 235.464, 83.600], ["M9", 235.464, 87.600], ["M9", 222.964, 171.600], ["M9", 222.964, 175.600], ["M9", 222.964, 179.600], ["M9", 222.964, 183.600], ["M9", 222.964, 187.600], ["M9", 229.214, 171.600], ["M9", 229.214, 175.600], ["M9", 229.214, 179.600], ["M9", 229.214, 183.600], ["M9", 229.214, 187.600], ["M9", 235.464, 171.600], ["M9", 235.464, 175.600], ["M9", 235.464, 179.600], ["M9", 235.464, 183.600], ["M9", 235.464, 187.600], ["M9", 272.964, 21.600], ["M9", 272.964, 25.600], ["M9", 272.964, 29.600], ["M9", 272.964, 33.600], ["M9", 272.964, 37.600], ["M9", 279.214, 21.600], ["M9", 279.214, 25.600], ["M9", 279.214, 29.600], ["M9", 279.214, 33.600], ["M9", 279.214, 37.600], ["M9", 285.464, 21.600], ["M9", 285.464, 25.600], ["M9", 285.464, 29.600], ["M9", 285.464, 33.600], ["M9", 285.464, 37.600], ["M9", 272.964, 121.600], ["M9", 272.964, 125.600], ["M9", 272.964, 129.600], ["M9", 272.964, 133.600], ["M9", 272.964, 137.600], ["M9", 279.214, 121.600], ["M9", 279.214, 125.600], ["M9", 279.214, 129.600], ["M9", 279.214, 133.600], ["M9", 279.214, 137.600], ["M9", 285.464, 121.600], ["M9", 285.464, 125.600], ["M9", 285.464, 129.600], ["M9", 285.464, 133.600], ["M9", 285.464, 137.600], ["M9", 272.964, 221.600], ["M9", 272.964, 225.600], ["M9", 272.964, 229.600], ["M9", 272.964, 233.600], ["M9", 272.964, 237.600], ["M9", 279.214, 221.600], ["M9", 279.214, 225.600], ["M9", 279.214, 229.600], ["M9", 279.214, 233.600], ["M9", 279.214, 237.600], ["M9", 285.464, 221.600], ["M9", 285.464, 225.600], ["M9", 285.464, 229.600], ["M9", 285.464, 233.600], ["M9", 285.464, 237.600], ["M9", 322.964, 71.600], ["M9", 322.964, 75.600], ["M9", 322.964, 79.600], ["M9", 322.964, 83.600], ["M9", 322.964, 87.600], ["M9", 329.214, 71.600], ["M9", 329.214, 75.600], ["M9", 329.214, 79.600], ["M9", 329.214, 83.600], ["M9", 329.214, 87.600], ["M9", 335.464, 71.600], ["M9", 335.464, 75.600], ["M9", 335.464, 79.600], ["M9", 335.464, 83.600], ["M9", 335.464, 87.600], ["M9", 322.964, 171.600], ["M9", 322.964, 175.600], ["M9", 322.964, 179.600], ["M9", 322.964, 183.600], ["M9", 322.964, 187.600], ["M9", 329.214, 171.600], ["M9", 329.214, 175.600], ["M9", 329.214, 179.600], ["M9", 329.214, 183.600], ["M9", 329.214, 187.600], ["M9", 335.464, 171.600], ["M9", 335.464, 175.600], ["M9", 335.464, 179.600], ["M9", 335.464, 183.600], ["M9", 335.464, 187.600]]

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
from = ["u_bist_control.bist_done", "u_queue_bist.fail", "u_ring_head.bist_run_held", "u_ring_head.underflow_a", "u_ring_head.underflow_b", "u_ring_head.update_toggle", "u_ring_reset.partition_rst_n"]
reason = "BIST status, underflow flags and the partitions' copy of the ring reset cross to the other clock through two-flop synchronizers; bist_run and the update toggle cross as levels"

[[crossing]]
scheme = "qualified"
from = ["u_ring_head.mode_held", "u_ring_head.watermark_a_held", "u_ring_head.watermark_b_held", "u_ring_head.clear_held"]
reason = "held ring words, loaded in core reset up to edge H+1 and otherwise only after the synchronized update toggle or ring reset has changed. A change near a load in reset is followed by such a reload by edge H+4, before the first start"
