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
