include = "signoff/lds_partition.limits.toml"
design = "designs/lds_partition.json"

[files]
synth = "build/partition/1_synth.v"
odb = "build/partition/6_final.odb"
gds = "build/partition/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lds_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lds_partition.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lds_partition.bist.sdc"]

# PORT BUDGETS
# In scan shift every port carries 5 ns
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Issue bus, BIST run and core reset from top registers: 600 ps top side, 370 ps here
[[timing.port]]
name = ["issue_*", "bist_run", "core_rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.6]

# Return bus and BIST done into top registers
[[timing.port]]
name = ["ret_*", "bist_done"]
modes = ["func", "bist"]
output_ns = [0.0, 0.6]

# Scan ports carry the core budget outside shift; the ring chain's own ports stay at 5 ns in the SDC
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# Ring and its reset on the 10 ns ring clock
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# POWER
# The top's workload window drives the partition too; the partition is fed at its short M6 supply pins.
[power]
workload = "test=workload"
from_ns = "power_window_start_ns"
to_ns = "power_window_end_ns"

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Queue macros of the surrounding top level, simulated in the bench
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bank_bist.bank_fail", "u_bank_bist.bist_done"]
reason = "BIST done and the bank fail bits reach the ring segment through two-flop synchronizers"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ring_update"]
reason = "the partition's ring segment holds only status, so an update changes nothing in it"
