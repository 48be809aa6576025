# Malchin-LDS

Malchin-LDS is the 32 KB local data share of one VLIW compute engine of an inference GPU. It takes one LDS instruction of 16 lanes a cycle from the sequencer, spreads the lanes over 32 dword-interleaved banks, replays lanes that collide on a bank, runs loads, stores and atomics (add, min, max, logic, exchange and compare-swap, with packed 2x16 forms), and appends each instruction's results in lane order to result queue A or B, which the ALU slots pop as 512-bit operands. A register ring on its own clock sets the replay priority and the queue watermarks and runs memory BIST on all 48 macros.

It is built in ASAP7 at 1.0 GHz as four identical hardened partitions (`lds_partition`, eight 256x32 bank SRAMs each) under a top level (`lds_top`, the scheduler, issue stage, return merge and the two queues in sixteen 64x64 two-port SRAMs).

![Routed top level: four partitions, the spine with its row of 16 queue macros](runs/lds_top_layout.png)

The picture is the routed top without its supply nets (run record `runs/top_route.rst`): partitions 1 and 3 north of the spine at R0, 0 and 2 south of it mirrored, the spine with the row of 16 upright queue macros and a gap at the centre cut, and the request and operand wires on M7 crossing partitions 0 and 2 from the south pins.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) in `func` unless noted. Sign-off figures come from the full runs recorded in `runs/signoff.csv` (partition database from the scripts at cdd6ce5, recorded at 2e67400; top database and record at 4fb305d). The SRAM macros have typical-only views, so every timing, power and IR figure that involves them is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 1.0 ns, setup slack >= 0 | -58.7 ps (37 endpoints, atomic operand nets); +20.6 ps at global route | partition sign-off, `partition_route.rst`; 2e67400 |
| Core clock, top | 1.0 ns, setup slack >= 0 | -176.1 ps (771 endpoints, request valid into the pair enables); `bist` -866.1 ps | top sign-off, `top_route.rst`; 4fb305d |
| Hold | 8 ps uncertainty, slack >= 0 | partition -9.0 ps (FF); top -44.9 ps (SS), -56.6 ps (FF) | both sign-off runs |
| Read bandwidth | >= 16 dwords a cycle | 16.00 | bench `+test=workload`, both sign-off runs |
| Request latency | <= 10 cycles | 8 | bench `+test=workload` |
| Pop latency | <= 4 cycles | 2 | bench `+test=workload` |
| Partition size | 26,000 cells estimated, 52,000 ceiling | 31,329 cells synthesized | partition sign-off (size PASS) |
| Top size | 18,000 cells estimated, 36,000 ceiling | 27,541 cells synthesized (37,351 after placement, tree and hold repair) | top sign-off (size PASS) |
| Atomic units | 4 to 8 | 4 (peak 8 atomics a cycle) | `atomic_units.rst` |
| SLVT share | <= 25% of cells | partition 7.1%, top 7.8% (final databases) | `scripts/slvt_share.tcl` |
| Partition outline | near 2:1 at 48% | die 172.26 x 86.40 um (14,883 um2), core 170.10 x 84.24 um, 48.9% utilization at the end | floorplan check, final database |
| Top outline, channels | channels <= 12 um | die 355.428 x 259.2 um (92,127 um2), channel 10.908 um, spine 86.4 um | floorplan check, final database |
| Pin sides, chains, macros | as planned | PASS at both levels on the final databases | `scripts/check_floorplan.tcl` |
| Routing | no violation | partition 1,305 router markers in one column; top 30,698 after two passes | `partition_route.rst`, `top_route.rst` |
| Static IR drop | partition 0.6%, top 1.8%, sum 2.4% at workload power | partition 1.43% (VDD) and 1.51% (VSS); top 4.69% and 5.18%; sum at the partitions 2.41% to 3.48% | both sign-off runs, `scripts/ir_sum.py` |
| Power | (estimate) | partition 54.8 mW, top 369.6 mW in the workload's peak window | both sign-off runs |
| Scan shift | every chain shifts | partition 10 chains, top 61 chains PASS on the final netlists | `tests/scan` |
| Bench, gate-level, mutants, coverage | all pass, 85% / 70% mutants, 90% coverage | PASS at both levels (gatesim 22 of 22 on final netlists, coverage 100%) | both sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | **FAIL** at both levels; misses listed in `signoff/pending` | both sign-off runs |

## Status

Malchin-LDS is **not signed off**. Both levels reach GDS and have had one full sign-off run each, and both fail.

Closed:
- The specification, the review table, the protocol models and the reference model.
- The RTL of both levels, frozen at commit 20824f6.
- The self-checking bench with eleven runs, which passes on RTL and on both levels' final netlists, and whose figures meet the throughput and latency goals.
- The constraints by mode, scan chains, clock trees, power grids and GDS at both levels, and the hand-off views of the partition.

These pass on every landing through `make check` (11 min 26 s on a clean clone with an empty HOME): lock, design, bench, coverage and mutants at both levels, the four-state check, the partition through placement with its early sign-off, floorplan, scan and supply checks, and the top's early sign-off on its netlist.

Open (each miss has a row in `signoff/pending`):
- Partition routing: the router leaves 1,305 markers in one column south of the second macro pair, where the crossbars of all eight banks meet. LVS shorts, DRC markers and a slow clock leaf come from the same column. Padding the cells there made it worse (611 markers without). The flow keeps the padding, so that `make` rebuilds the database that was signed off, and dropping it is the next change.
- Partition timing after routing: setup -58.7 ps, hold -9.0 ps, 328 slew misses. A repair stage on the routed database repaired them on extracted parasitics, but the detailed router then stopped on guides it could not use, so the stage was withdrawn (`runs/partition_route.rst`).
- Top timing: repair after global route did not finish, so the top was routed with setup at -89.4 ps and hold at -46 ps and leaves sign-off at -176.1 ps and -56.6 ps, with 1,487 slew misses. The BIST write-data leg (-866.1 ps) was never repaired, because the flow repairs in `func` only.
- Top routing: two router passes leave 30,698 markers. The top also lands its supply vias on the partitions' M6 pins, which the abstract it was built with covered with its M6 bands, so the routing check reads 6,880 shorts. The partition's views now leave the pins open.
- IR drop at both levels is two to three times its share, with power about twice the plan's estimate.
- The top was built against the partition's clock-tree abstract, so its partition LEF differs from the routed partition's, and its tree is balanced to an insertion delay 14 ps short of the routed one.

Own checks on the final databases and netlists (not sign-off items, so not in `signoff/pending`):
- Flat timing across both netlists (`make flat-timing`) fails: func setup -396.2 ps (SS) and hold -68.7 ps (SS), worse than either level alone, on an unrepaired broadcast net from the issue stage into all four partitions (`runs/top_route.rst`).
- The IR sum at each partition's pins (`make ir-sum`) fails: 2.41% to 3.48% against 2.4%.
- The scan shift simulation passes through all 10 partition chains and all 61 top chains, and the floorplan and scan targets and the SLVT share pass at both levels. The supply pin and grid check passes on the partition's final database.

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
