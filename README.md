# Malchin-LDS

Malchin-LDS is the 32 KB local data share of one VLIW compute engine of an inference GPU. It takes one LDS instruction of 16 lanes a cycle from the sequencer, spreads the lanes over 32 dword-interleaved banks, replays lanes that collide on a bank, runs loads, stores and atomics (add, min, max, logic, exchange and compare-swap, with packed 2x16 forms), and appends each instruction's results in lane order to result queue A or B, which the ALU slots pop as 512-bit operands. A register ring on its own clock sets the replay priority and the queue watermarks and runs memory BIST on all 48 macros.

It is built in ASAP7 at 1.0 GHz as four identical hardened partitions (`lds_partition`, eight 256x32 bank SRAMs each) under a top level (`lds_top`, the scheduler, issue stage, return merge and the two queues in sixteen 64x64 two-port SRAMs).

![Top level at global route: four partitions, the spine with its row of 16 queue macros, routing congestion](runs/lds_top_congestion.png)

The picture is the top's routing congestion at global route (run record `runs/top_route.rst`): partitions 1 and 3 north of the spine at R0, 0 and 2 south of it mirrored, the 16 upright queue macros in one row with a gap at the centre cut, and the 10.8 um channel between west and east.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) in `func` unless noted, and name the run record in `runs/` and the commit of the scripts that made them. The SRAM macros have typical-only views, so every timing and power figure that involves them is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 1.0 ns, setup slack >= 0 | +28.3 ps placed (ideal clocks), +21.0 ps after the tree, +20.9 ps at global route; not yet routed | `partition_place.rst`, `partition_route.rst`; 3626089, d0a108b |
| Core clock, top | 1.0 ns, setup slack >= 0 | +3.0 ps placed (ideal clocks), -32.1 ps after the tree, -95.8 ps at global route without repair; not yet routed | `top_place.rst`, `top_route.rst`; b937f6c, ab14054 |
| Hold | 8 ps uncertainty, slack >= 0 | partition +6.1 ps at global route; top -48.8 ps at global route without repair | same |
| Read bandwidth | >= 16 dwords a cycle | 16.00 | bench `+test=workload`, 580c49b |
| Request latency | <= 10 cycles | 8 | bench `+test=workload`, 580c49b |
| Pop latency | <= 4 cycles | 2 | bench `+test=workload`, 580c49b |
| Partition size | 26,000 cells estimated, 52,000 ceiling | 31,329 cells with 4 atomic units (33,403 with 8) | `atomic_units.rst`, 20824f6 |
| Top size | 18,000 cells estimated, 36,000 ceiling | 27,541 cells | `top_place.rst`, b937f6c |
| Atomic units | 4 to 8 | 4 (peak 8 atomics a cycle) | `atomic_units.rst` |
| SLVT share | <= 25% of cells | partition 7.5%, top 3.4% (placed) | `scripts/slvt_share.tcl` |
| Partition outline | near 2:1 at 48% | core 170.10 x 84.24 um (2.02), die 172.26 x 86.40 um, 46.8% placed | `partition_place.rst` |
| Top outline, channels | channels <= 12 um | die 355.32 x 259.20 um, channel 10.8 um, spine 86.4 um in the database being routed; the floorplan script now gives 355.428 x 259.2 um and a 10.908 um channel | `top_route.rst`, 46ef6ef |
| Pin sides | partition ports on the spine edge; top request and operand ports south, ring west | as required (floorplan check) | `make floorplan-check` |
| Routing layers | partition M1 to M6 with a third of M6 free; top to M7; M8 and M9 power | as built; the free M6 third is left out of the partition's track grid | `partition_place.rst`, `top_route.rst` |
| Static IR drop | partition 0.6%, top 1.8% at workload power | not measured yet (no full sign-off run) | |
| Bench, mutants, coverage | 85% / 70% mutants, 90% coverage | top 28/30 and 20/20, partition 30/30 and 20/20; 100% lines and branches at both levels | 580c49b |
| Sign-off | SIGNOFF PASS at both levels | not yet run in full at either level | |

## Status

Malchin-LDS is **not signed off**. No full sign-off run has been made at either level yet.

Closed:
- The specification, the review table, the protocol models and the reference model.
- The RTL of both levels, frozen at commit 20824f6.
- The self-checking bench with eleven runs, whose figures meet the throughput and latency goals.
- The constraints by mode, and both levels placed at full size with the scan chains stitched.

These pass on every landing through `make check`: lock, design, bench, coverage and mutants at both levels, the four-state check, the partition through placement with its early sign-off, floorplan, scan and supply checks, and the top's early sign-off on its netlist.

Open:
- The partition's detailed route reached 611 router violations after eleven iterations. The stage now stops after twelve iterations, and its first run with that cap had not finished at this commit, so there is no partition GDS yet.
- The top's detailed route has started, from a global route with 31 overflow and with setup and hold still unrepaired. The database being routed predates two script fixes (clock buffers named like their nets, and the east column 36 nm off the M5 tracks), so the top's next run starts again from its floorplan.
- The full sign-off runs, IR drop, flat timing, the scan shift simulation on final netlists, and the hand-off views from routed databases all wait on those routes.
- In `func` mode, the top's scan outputs carry the at-speed budget of the idle scan ports. The path from partition 3's last chain flop to the west edge misses it by 95.8 ps at global route.
- `check_floorplan.tcl` on the top fails 42 items. The check cannot yet follow chains that pass through the top into the partitions, and it counts the partitions as queue macros.

## Using the repository

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which every level must pass), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench and mutants at both levels, the four-state check, the partition through placement with its early sign-off and floorplan check, and the top's early sign-off on its netlist |
| `make model` | the two Murphi models and the reference model's self-test (outside CI, about six minutes) |
| `make partition-all` | the partition from synthesis to GDS and its views for the top |
| `make top` | the top from synthesis to GDS |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | both levels from a clean build, the sign-off command at each level, and the project's own checks |

`build/` holds every product and is never committed. The specification is `doc/interface.rst`, the plan with floorplan and clocking is `doc/plan.rst`, the review table is `doc/design_review.rst` and the integration notes are `doc/integration.rst`. Run records are in `runs/`.
