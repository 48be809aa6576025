# Malchin-LDS

Malchin-LDS is the 32 KB local data share of one VLIW compute engine of an inference GPU. It takes one LDS instruction of 16 lanes a cycle from the sequencer, spreads the lanes over 32 dword-interleaved banks, replays lanes that collide on a bank, runs loads, stores and atomics (add, min, max, logic, exchange and compare-swap, with packed 2x16 forms), and appends each instruction's results in lane order to result queue A or B, which the ALU slots pop as 512-bit operands. A register ring on its own clock sets the replay priority and the queue watermarks and runs memory BIST on all 48 macros.

It is built in ASAP7 at 1.0 GHz as four identical hardened partitions (`lds_partition`, eight 256x32 bank SRAMs each) under a top level (`lds_top`, the scheduler, issue stage, return merge and the two queues in sixteen 64x64 two-port SRAMs).

![Partition after global routing, congestion](runs/lds_partition_congestion.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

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
