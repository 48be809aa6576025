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

# Core chains' scan ports hold the at-speed budget of the other core ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In scan shift every port carries 5 ns
[[timing.port]]
name = ["req_*", "pop_*", "opa_*", "opb_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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
