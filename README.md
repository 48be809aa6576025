# Malchin-LDS

Malchin-LDS is the 32 KB local data share of one VLIW compute engine of an inference GPU. It takes one LDS instruction of 16 lanes a cycle from the sequencer, spreads the lanes over 32 dword-interleaved banks, replays lanes that collide on a bank, runs loads, stores and atomics (add, min, max, logic, exchange and compare-swap, with packed 2x16 forms), and appends each instruction's results in lane order to result queue A or B, which the ALU slots pop as 512-bit operands. A register ring on its own clock sets the replay priority and the queue watermarks and runs memory BIST on all 48 macros.

It is built in ASAP7 at 1.0 GHz as four identical hardened partitions (`lds_partition`, eight 256x32 bank SRAMs each) under a top level (`lds_top`, the scheduler, issue stage, return merge and the two queues in sixteen 64x64 two-port SRAMs).

![Routed top level: four partitions, the spine with its row of 16 queue macros](runs/lds_top_layout.png)

The picture is the routed top without its supply nets, after the repair stage's second route on the present machine (scripts at c3998f6; run record `runs/top_closure.rst`, section Repair stage, second route and swaps on this build): partitions 1 and 3 north of the spine at R0, 0 and 2 south of it mirrored, the spine with the row of 16 upright queue macros and a gap at the centre cut, and the request and operand wires on M7 crossing partitions 0 and 2 from the south pins.

## Targets and results

Figures are at the slow corner (SS, 0.63 V, 100 C) in `func` unless noted. Sign-off figures come from the full runs recorded in `runs/signoff.csv`: the partition's from its signed-off database on the present machine, built by `make partition-all` from the scripts at c3998f6 (`runs/partition_closure.rst`, section Rebuild on a new machine at b2dc331 and the patch stage after it), the top's from the first pass (database and record at 4fb305d). The top's current figures come from a sign-off run, not recorded, on its first detailed route at the detailed router's measured layer capacities, which the stage ends after iteration 15 as the repair's source of parasitics, repaired by flavour swaps only (scripts at fafc216, `runs/top_closure.rst`, section Sign-off on the first route at the measured capacities); the repair with new cells and the second route that follow it are new and not yet measured to sign-off. The SRAM macros have typical-only views, so every timing, power and IR figure that involves them is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, partition | 1.0 ns, setup slack >= 0 | **+1.01 ps** (the reset input core_rst_n into u_return_xbar.ret_mask[0], behind the patch stage's repeater; -18.7 ps without it), the same in `bist` | partition sign-off, recorded, scripts at c3998f6, `partition_closure.rst` |
| Core clock, top | 1.0 ns, setup slack >= 0 | -93.5 ps (5 endpoints, the port input req_op[62] into u_req_buffer.slot0_op[62]); `bist` -92.2 ps (19 endpoints) on the first route at the measured capacities with the flavour-swap repair; -40.0 ps on the route at full capacity (7f35227); -176.1 ps and `bist` -866.1 ps in the recorded run | top sign-off on the first route, `top_closure.rst`, scripts at fafc216; recorded run 4fb305d |
| Hold | 8 ps uncertainty, slack >= 0 | partition +5.2 ps (FF), +10.9 (TT), +21.2 (SS) in every mode (scripts at c3998f6); top `func` -24.7 ps (FF, 83 endpoints), -12.5 (SS), `bist` -19.3 ps (FF) on the first route at the measured capacities (-15.3 FF and -57.7 shift and `bist` at 7f35227; -44.9 SS / -56.6 FF in the recorded run) | partition sign-off, scripts at c3998f6; top as above |
| Read bandwidth | >= 16 dwords a cycle | 16.00 | bench `+test=workload`, both sign-off runs |
| Request latency | <= 10 cycles | 9 on the current RTL (8 in the first pass) | bench `+test=workload`, `--only bench` at 3a3d183 |
| Pop latency | <= 4 cycles | 2 | bench `+test=workload` |
| Partition size | 26,000 cells estimated, 52,000 ceiling | 31,329 cells synthesized (the sign-off's count; the synthesis report gives 31,337) | partition sign-off (size PASS), 53a8830 |
| Top size | 18,000 cells estimated, 36,000 ceiling | 27,541 cells synthesized (37,351 after placement, tree and hold repair) in the recorded run; 28,776 synthesized on the current RTL (DR-29) | top sign-off (size PASS) at 4fb305d; synthesis at 16ccafc |
| Atomic units | 4 to 8 | 4 (peak 16 atomics a cycle when each pair's atomics alternate between its banks; bench 16.00) | `atomic_units.rst`, bench `+test=workload` |
| SLVT share | <= 25% of cells | partition 8.8% (final database of record), top 2.9% (final database of the unfinished route) | `scripts/slvt_share.tcl`; partition from the scripts at c3998f6, top at 7f35227 |
| Partition outline | near 2:1 at 48% | die 172.26 x 86.40 um (14,883 um2), core 170.10 x 84.24 um, 49.4% utilization at the end (cells 4,190.2 um2) | partition sign-off and floorplan check, scripts at c3998f6 |
| Top outline, channels | channels <= 12 um | die 355.428 x 259.2 um (92,127 um2), channel 10.908 um, spine 86.4 um | floorplan check, final database |
| Pin sides, chains, macros | as planned | Partition **PASS** on the final database of record (utilization 49.4%, 10 chains, pins, macros). Top **FAIL**: its 20 core chains hold 420 or 421 flops against the plan's 400 (8,417 core flops on the 20 chains that the port list fixes), and chain 20 ends on a synchroniser's first stage (found once the check followed a first stage's D pin through the logic ahead of it; the stitching now keeps such a flop off a chain's end, not yet measured on a new final top) | `scripts/check_floorplan.tcl`; partition from the scripts at c3998f6, top at 7f35227 |
| Routing | no violation | partition 0 markers, 0 shorts, LVS and DRC pass (the repair's second route converged in 15 iterations, the patch stage's route in 2); top 30,698 after two passes (recorded run); at the detailed router's measured capacities the top's first route leaves 149 markers after iteration 15, none in the spine (all on the port nets over the south partitions), and 1 LVS short, against 3,451 markers and 292 shorts in the spine's centre at full capacity (7f35227); sign-off also finds 34 shorts between the grid's lowest M6 strap pair and the partitions' own M6; on the present machine's build the first route leaves 9 markers after iteration 15 and no short (scripts at c3998f6) | partition sign-off, scripts at c3998f6, `partition_closure.rst`; `top_route.rst`; `top_closure.rst` (scripts at fafc216 and 7f35227) |
| Static IR drop | partition 0.6%, top 1.8%, sum 2.4% at workload power | partition 0.519% (the worse rail); top VSS 2.175% with VDD within 1.8% at 7f35227; the last run's VDD 2.051% and VSS 1.885% leave the partitions' currents out (see Power) and understate the drop ( 4.69% and 5.18% in the first pass); sum at the partitions at most 0.863% (VSS, partition 2; PASS) on the unfinished route, 2.41% to 3.48% in the first pass | partition sign-off, scripts at c3998f6; top on the unfinished route (scripts at 7f35227) and at 4fb305d; `scripts/ir_sum.py` (its sum read the earlier machine's partition) |
| Power | (estimate) | partition 54.83 mW (bank macros from their typical-only views, 30.0 mW), top 380.9 mW on the route at full capacity with the four partitions at 55.45 mW each (7f35227; 369.6 mW in the first pass); the last run's 160.13 mW counts the partitions as 0 (its scratch checkout held no partition sign-off run to take their power from: top cells 58.3 mW, queue macros 89.0 mW) and is no figure of the design in the workload's peak window | partition sign-off, scripts at c3998f6; top on the unfinished route (scripts at 7f35227) |
| Scan shift | every chain shifts | partition 10 chains PASS on the final netlist of record (zero delay, scripts at c3998f6); top 61 chains PASS on the unfinished route's final netlist | `tests/scan`, `make scan-check-partition` on the partition of record (scripts at c3998f6); top at 7f35227 |
| Bench, gate-level, mutants, coverage | all pass, 85% / 70% mutants, 90% coverage | PASS at both levels (gatesim 22 of 22 on final netlists, coverage 100%) | both sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | partition **PASS** (29 checks; no pending row; rebuilt on the present machine); top **FAIL** (20 checks pass on this machine's build, LVS, DRC and levels among them; its misses are listed in `signoff/pending`; first pass recorded at 4fb305d) | partition recorded (scripts at c3998f6), top at c3998f6 (not recorded) and 4fb305d |

## Status

Malchin-LDS is **not signed off**: the partition is, the top is not. The machine was replaced, and `make partition-all` rebuilt the partition in 1 h 44 min (eight threads). The rebuild did not repeat the earlier signed-off route: its sign-off missed setup by 18.7 ps on the reset input's path into u_return_xbar.ret_mask[0], whose last net ran 134 um. A new stage after the flavour swaps (`flow/partition/patch.tcl`) puts a repeater halfway along such a net and routes only the changed nets. With it the partition gives **SIGNOFF PASS** with 29 checks passed and no pending row (scripts at c3998f6, recorded): setup +1.01 ps at SS in `func` and `bist`, hold +5.2 ps at FF, 0 router markers, LVS and DRC pass, 54.83 mW (`runs/partition_closure.rst`, section Rebuild on a new machine at b2dc331, layout picture `runs/lds_partition_patch_layout.png`). The top's recorded figures are still the first pass's (SIGNOFF FAIL at 4fb305d). The current top, built by `make` against the signed-off partition's views, now routes globally at the layer capacities that the detailed router was measured to fill (the partition's figures): its first detailed route falls to 149 markers after iteration 15, none of them in the spine's centre, where 3,451 stood at full capacity. Taken through the flavour-swap repair and sign-off without recording (scripts at fafc216): SIGNOFF FAIL with 19 checks passed, setup -93.5 ps (`func`) and -92.2 ps (`bist`) on one port input path, hold -24.7 ps (FF), 717 slew pins, clock slew 85 ps on 16 pins at TT, IR 2.051% VDD and 1.885% VSS without the partitions' currents (the scratch checkout it ran in held no partition sign-off run), 1 LVS short, and 34 shorts between the grid's lowest M6 strap pair and the partitions' own M6. Rebuilt on the present machine against the re-signed partition (scripts at c3998f6), with the south pins at the straps' wide-metal spacing and no grid M6 over the partitions, the top's first detailed route falls to 9 markers after iteration 15 (against 149), none of them shorts; setup after the global route's repair is -8.3 ps. Taken through the repair stage (second route 2 markers), the swaps and sign-off (not recorded): SIGNOFF FAIL with 20 checks passed; LVS, DRC and levels pass and no short is left; setup -148.1 ps (`func`, the pop port into a queue macro's read enable through delay cells that the hold repair put after the read mux) and -51.2 ps (`bist`), hold -8.5 ps (FF), 92 slew pins, port skew 74.3 ps, IR 2.047% VDD and 1.996% VSS, and a crossings miss that the `bist` read-leg exclusion causes (`runs/top_closure.rst`, section Sign-off of this build; `signoff/pending`). Records: `runs/partition_closure.rst` and `runs/top_closure.rst`.

Closed:
- The specification, the review table, the protocol models and the reference model.
- The RTL of the partition, frozen at 20824f6, and of the top with three changes that the sign-off reports and the top's route called for (DR-24, DR-25, DR-29): the request ports feed plain registers (request latency 9 cycles), each queue macro pair makes its own BIST pattern, and the return merge keeps its per-side merges as nets of their own, so each return bit crosses the spine's centre once. Bench, coverage and mutants pass on the current RTL (`signoff run --only lock,design,bench,coverage,mutants`, 16 of 16 bench items).
- The self-checking bench with twelve runs. On the current RTL it passes 12 of 12, with 100% line and branch coverage and 29 of 30 mutants (the survivor delays BIST entry after a core reset by a timing that the specification leaves free); `signoff run --only lock,design,bench,coverage,mutants` at 3a3d183.
- The constraints by mode, scan chains, clock trees, power grids and GDS at both levels (first pass), and the hand-off view scripts of both levels with their Liberty-against-layout check.

These pass on every landing through `make check`: lock, design, bench, coverage and mutants at both levels, the four-state check, the reload check, the partition through placement with its early sign-off, floorplan, scan and supply checks, and the top's early sign-off on its netlist.

Done in the closure round, and measured at the stage named:
- Partition floorplan: banks 2j and 2j+1 face each other across the channel that holds their atomic unit (DR-20). Global route at the new capacities: 368 overflowed edges, setup -4.7 ps and hold +6.0 ps after repair, against +20.6 ps and 0 overflow at the old, optimistic capacities.
- Partition power grid: M5 straps under every supply pin column and denser M6 straps and pins over the bank macros. On the first pass's final database with its activity the drop falls from 1.43% to 0.48% (VDD) and 0.55% (VSS); on the new floorplan's clock-tree database, 0.52% (VSS).
- Partition detailed route before the fences: the router falls from 21,270 to 28 markers by iteration 27 (1,305 after 12 in the first pass), all of them M6 and V5 misses over the middle macros, then rises again to 69 at iteration 35, where it was stopped without a database. It has not converged.
- Partition sign-off trial on that second route, without the repair stage (not recorded, since `make` does not rebuild a capped route): IR drop 0.46% (VDD) and 0.54% (VSS) against 0.6%, DRC clean in the windows checked, hold met at every corner (+1.6 ps at FF), setup -61.6 ps at 2 endpoints, 74 routing shorts on M6 over macro 3, 96 slew pins, clock slew 75 ps on 4 pins (`runs/partition_closure.rst`).
- Top grid: M8 and M9 pairs every 6.25 um, queue macros fed by their own M5 straps, spine M6 every 2.7 um. On the first pass's final database with its activity the drop falls from 4.69% to 1.61% (VDD).
- Top flow: built only from the routed partition's views (make enforces it), ports buffered, repair in `func` and `bist` after placement, the tree and global route, far clock sinks buffered, a repair stage on the routed database, thread counts fixed per stage. A trial through global route against the first pass's partition views met setup at placement (+41.3 ps in both modes) and after the tree.
- Partition pair fences: each channel is an exclusive placement region holding its pair's registers, atomic unit and the logic between them, with owners from the registers' names, the fan-in and a cut-reducing pass (`flow/partition/fences.tcl`). Global route: 95 overflowed edges against 368 (M6 25 against 149). Detailed route: converged to 0 markers in 21 iterations and 84 minutes on eight threads (not converged after 35 iterations and 3 h 40 min without fences).
- Partition repair stage: setup misses go to faster threshold flavours of the same footprint, which changes no wire. Parasitic extraction runs in a session of its own: a database written after it had lost the router's 71,927 patches. A routed database does not take an incremental route in a new session (8,865 nets taken as unconnected, then 682,181 violations in the first pass), so a repair with new cells routes the whole database again from the guides.
- Partition sign-off run of the fenced route (recorded then): SIGNOFF OPEN with 25 checks passed (output setup -16.6 ps on one port, 155 slew pins, port skew 50.8 ps), layout picture `runs/lds_partition_fenced_layout.png`.
- Partition repair with new cells: 1,088 buffers at a 40% slew margin (the resizer's wire estimate left 9 of 165 slew misses at 15%), setup and hold repair, then a second full route, converged in 23 passes and 69 minutes. A stage of flavour swaps follows (`flow/partition/tune.tcl`): 96 cells faster for setup, the leaf buffer of bank 4's lane registers faster for port skew, and 13 launching registers and clock buffers slower for hold on scan-shift paths that the new route's clock wires had moved apart.
- Partition sign-off run of the repaired route (recorded): **SIGNOFF PASS**, 28 checks passed, layout picture `runs/lds_partition_signoff_layout.png` (`runs/partition_closure.rst`).
- Top trial against the capped route's partition views (not a figure of record): setup met after placement and the tree; after global route -132.3 ps on the issue broadcast, overflow 276 in the south port rows, and 110,717 router violations after a first iteration of 32.5 minutes on six threads (`runs/top_closure.rst`).
- Top global route at the partitions' true M6 capacity (DR-26): the region adjustment that stood for the partitions' M6 bands had underflowed on 903 gcell edges to 65,531 tracks each (GRT-0113), so the global router saw M6 over the partitions as free and the detailed router met the bands. The bands now stand as the top's own obstructions during global routing. With them the same database overflows on 1,362 edges; with the south pins kept off the partition grid's M7 strap columns (DR-27), on 292 (trial against the capped route's views, `runs/top_closure.rst`). The abstract's M6 bands now carry DESIGNRULEWIDTH 0.032, without which a detailed router spaces them as wide metal and the free tracks between them are unusable (DR-28), and the south pins keep 1 um from the die's corners, where a detailed-route probe found no path from the first pin (DRT-0255).
- Top placement at the detailed router's capacities (trial, not kept): with the partition's measured layer adjustments before placement and global route, the top overflows by 66,988 units (97,322 with one site of padding a cell), nearly all horizontal in the spine's centre or detouring over the partitions on M6; spreading the cells does not lower the centre cut, which the logic sets (`runs/top_closure.rst`).
- Centre cut by source: of the 3,150 nets with pins on both sides of the spine's centre line, 1,193 are the issue stage's broadcast and 1,019 came straight from the partitions' return pins, because synthesis folded the return merge's per-side ORs into one gate a bit. With the side merges kept (DR-29) 19 return nets cross, the centre cut falls from 74% to 61% of the free tracks at the global route, and a trial global route at the measured capacities from 25,566 to 8,641 units of overflow.
- Top repair on the routed database by flavour swaps (setup in `func` and `bist`, the port registers' clock buffers both ways, hold), now the stage after the repair with new cells (`flow/top/tune.tcl`; run end to end on the first pass's routed top and on the first route at the measured capacities).
- Top scan stitching and hold: a chain's end is kept off a synchroniser's first stage also where the D pin is reached through logic (chain 20 ended on `u_ring_head.g_status[17].u_sync.meta` behind its reset gate; the floorplan check now finds it too), hold is repaired after the tree in `func`, shift and `bist` with a hold guard on the queue macros' clock pins by mode (25 ps in `func`, 65 in shift and `bist`), and the routed repair's hold swaps run in every mode. A trial that stitched each strip one clock gate at a time cut the hold buffers on scan inputs from 3,109 to 557 but doubled the scan wire (50.5 mm against 23.2) and left half as many router markers again after six iterations, so the top stitches by place (`runs/top_closure.rst`).
- Top queue row: the gap at the centre widened from 44.4 to 88.8 um, so the innermost macro columns stand where 1,705 to 1,756 nets cross instead of 2,224 to 2,378, and the row moved 8.64 um north of the spine's centre, since the router's markers lay in the south channel where the ports, the south partitions' pins and the spine's logic meet. In a trial on a pre-route abstract of the partition, the trial global route's overflow fell from 7,309 to 4,114 and then 1,206 units, and, taken through the tree, global route and the detailed router's first iteration at six threads, the northern row left 1,823 hold buffers against 4,110, 6 units of global-route overflow against 23 and 51,258 and 21,513 router violations after iterations 0 and 1 against 78,086 and 45,070 (trial abstract; not yet routed on the partition's real views) (`runs/top_closure.rst`, sections Queue row gap and Queue row north of the spine's centre). Mirroring the east macros (pins away from the gap) had raised it (5,299 against 4,019, not kept).
- Top on the rebuilt partition's routed views (trial: views of the partition's first detailed route, before its repair; six threads): global route setup -6.3 ps after repair (TNS -15.3 ps), 286 units of overflow, all on capacity-0 M6 edges where the south pins' nets jog over the south partitions; the detailed router counted 46,266, 19,033, 17,118, 6,045 and 1,924 violations after iterations 0, 1, 2, 3 and 9, when it was stopped (the last build at 44.4 um on the earlier partition: 56,196, 28,447, 25,903, 13,985 and 6,797 at twelve threads). The tree put 6,500 hold buffers in, because the queue macros at the row's ends are clocked after every register (705 ps against at most 672 at SS), which is the next cause to mend (`runs/top_closure.rst`, section The queue row on the routed partition's views).
- Partition repair on the extraction and global route legalization of new and resized cells only (see the first open item; `runs/partition_closure.rst`). The new global route's detailed route converged in 12 iterations (27 before) with extracted setup -70.8 ps (-246.9 before), not yet taken through repair and sign-off.
- Top clock tree with a buffer every 60 um at most along its nets: on the same trial, 2,510 hold buffers after the tree (6,500), register spread 130 ps (153), port registers within -40.6 / +44.4 ps of the mean (-65.5 / +60.6), global route overflow 175 (286). The queue macros at the row's ends are still the latest sinks, and hold cells on pop_b's path into the read enable still cost it setup (-179.8 ps before the global route's repair) (`runs/top_closure.rst`, section Buffers along the tree's long nets).
- Partition closed: the routed repair's capture-clock buffers (bank 6 and 7 grant registers, the bank BIST's state) and slew repeaters took the last setup endpoint from -0.556 to +5.66 ps and the slew pins from 2 to 0; SIGNOFF PASS, 28 checks, recorded (scripts at ff0ab2c; `runs/partition_closure.rst`, layout picture `runs/lds_partition_passed_layout.png`).
- Top scan chains reordered leaf by leaf once the tree is built (`flow/common/scan_reorder.tcl`): on a trial from the last build's placement, hold cells after the tree 6,194 -> 3,931, chain wire +11%, hold at global route -13.5 ps FF (-16.4) (`runs/top_closure.rst`, section Scan chains reordered by leaf after the tree).
- Partition repair on the routed database with the first route's guides: the nets that the repair leaves alone take back the guides that their first detailed route followed, so only changed nets take new ones (123 new or resized cells, 35,552 of 35,677 nets on their old guides, the second route converged to 0 markers in 32 iterations and lost 17 ps against the repair's estimate, not 180). The flavour-swap stage then also slows capture clock buffers for setup and speeds slew-failing nets' drivers. Sign-off went from -42.2 ps and 62 slew pins to -0.556 ps on one endpoint and 2 slew pins at SS (`runs/partition_closure.rst`, section The repair with the first route's guides).
- Top tree: each queue macro's clock buffer is retapped to the tree pin of its own branch whose arrival meets the register mean; on a trial the macros' write-data hold cells fell from 672 to 384. Counted in the database, the tree's hold cells are about 6,000 (the resizer's lines had given 2,510), and every register endpoint among them is a scan input on a chain link between clock gates' branches (`runs/top_closure.rst`, section Queue macro taps by arrival). The top built by `make` on the repaired partition's views reached global route with 171 units of overflow and -6.2 ps after repair, port registers at +55.5 ps of the mean (section The top on the repaired partition's views).
- Top synthesis takes the partition abstract as an order-only prerequisite, so that the final views, which rewrite it, no longer make a second `make` call synthesise the top again and rebuild every stage.

Open (each miss of the recorded runs has a row in `signoff/pending`):
- Top routing: at full layer capacity the global route showed no overflow in the spine while its guides filled nine tenths of M2 and M4 there, and the detailed route stalled in the spine's centre (3,451 markers after 13 iterations; 12,061 after 5 on the latest build). The global route now takes the detailed router's measured capacities (`flow/top/routing.tcl`); on the same build the first route fell to 29,708, 6,733, 5,327, 718 and 361 markers after iterations 0 to 4 and to 149 after 15, all on the request and operand port nets over the south partitions (the south pin row, V6 cut spacing, the partition grid's M7 strap ends). The grid's lowest M6 strap pair (y 0.37 to 1.04 um) lies over the partitions' own M6 along their edges (34 shorts in sign-off) and is where the south pin row's markers sit: the grid stage must keep the top's M6 straps over a partition on its free tracks (not yet changed). The wire grew 11% and the first route's detours cost setup (-151.2 ps before the global route's repair, -36.8 ps after it, 316 slew pins) (`runs/top_closure.rst`, section Global route at the detailed router's capacities).
- Top timing and electrical on that first route after the flavour-swap repair: setup -93.5 ps (`func`) and -92.2 ps (`bist`) at SS into u_req_buffer.slot0_op[62] from the port req_op[62], hold -24.7 ps (`func`, FF, 83 endpoints) and -19.3 ps (`bist`, FF), 717 slew pins (worst 791 ps), clock slew 85 ps at TT on 16 return-merge clock pins, 1 LVS short. Port skew and the synchroniser at the end of chain 20 pass now, and their rows are gone. `levels` still counts the partition as changed since the top's last recorded run.
- Top repair with new cells (`flow/top/eco.tcl`, new): the partition's sequence on the top, from the global route's database with the first route's extraction (the detailed route stage puts the partitions' M6 bands on their master, where a box can't be removed again, and the global router would take them as one block over the whole partition, as a first attempt showed: 20,000 congested gcells in its report against 259 from the global route database): a new global route with an M6 keep-out over the south pin row, slew, setup and hold repair in every mode, legalization of the changed cells, then the second detailed route on the first global route's guides for unchanged nets, which is the route of record. A flavour-swap stage (`flow/top/tune.tcl`) follows. On its first run the repair found 848 slew misses (897 buffers in 847 nets) and 365 hold endpoints in `func`, legalized 1,495 new or resized cells and lost its setup gain on the new global route (+15.4 ps at the resizer's estimate, -119.6 ps after); its second route fell to 133 markers after iteration 12 and stopped falling, all on the port nets over the south partitions (V6 cut spacing, M7 spacing to the partition grid's M7 straps at the south edge, M6 shorts), and was stopped by hand without a database. The next build has to move the south pins a V6 enclosure further from the M7 strap columns and keep the top's M6 straps over the partitions on their free tracks (floorplan and grid stages); tune, final and sign-off have not run on a second route.
- IR drop: the partition meets its share in the recorded run (0.519%); the top meets it on VDD and misses on VSS (2.175%) on the unfinished route.
- Flat timing across both netlists (`make flat-timing`, each partition copy with its own SPEF) on the unfinished route: `func` setup -37.1 ps at SS (TNS -184.2 ps), hold -9.6 ps SS and -15.3 ps FF; `bist` setup -52.9 ps; shift and `bist` hold -57.7 ps at FF. FAIL, but it now agrees with the top's own figures (-40.0 ps), where the first pass read -396.2 ps against -176.1 on an unbuffered broadcast whose slew lay outside the partition's tables.
- `make signoff` has not run from a clean checkout, and release 1.0 is not made. The partition alone took about 3 h 40 min to its GDS on the present machine (global route 36 min, detailed route 75 min, repair with its second route 92 min, tune 3 min, final 3 min, with shared cores), and the top's detailed route and repair are not yet measured, so the run does not yet fit the five hours aimed at.

Own checks (not sign-off items, so not in `signoff/pending`). On the partition of record (scripts at c3998f6, rebuilt on the present machine): the scan shift simulation passes through all 10 chains of its final netlist (`make scan-check-partition`, zero delay), the Liberty check passes on its three views, each written in a session of its own (40 arcs a corner; run by hand with the partition's half of `make liberty-check`, since the other half needs a final top), the floorplan check passes on its final database (utilization 49.4%), and the SLVT share is 8.8%. The same checks passed on the earlier machines' signed-off partitions (ff0ab2c, 2eeb1f2). From the first pass's final databases:
- Flat timing fails as above. The IR sum at the partitions' pins (`make ir-sum`) passes on the unfinished route: at most 0.863% (top 0.344% plus the partition's 0.519%, VSS) against 2.4%; it failed at 2.41% to 3.48% in the first pass.
- The scan shift simulation passes through all 61 top chains of the unfinished route's final netlist (`make scan-check-top`, zero delay).
- The scan shift simulation passes through all 10 partition chains and all 61 top chains, and the SLVT share passes at both levels. The floorplan and scan targets fail at both levels on the final databases (partition utilization 50.2% against 48 +- 2%; the top's chains of 420 and 421 flops against 400, and chain 20's end on a synchroniser's first stage), and pass on the placed partition of every landing with its supply check.
- The Liberty check (`make liberty-check`) passes on the partition's views at all three corners (setup arcs exact, clock-to-output within 4.4 ps of the layout at 10 fF) and fails on the top's: their clock-to-output arcs are 28 to 96 ps short at SS, because the top's outputs drive 9 to 29 fF of their own net without a port buffer, which the model leaves out. The top now buffers its ports.

## Using the repository

The tools are those installed on the build machine: `signoff` (the project's sign-off command, which every level must pass), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, and rumur for the protocol models.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: lock, design, bench and mutants at both levels, the four-state check, the reload check, the partition through placement with its early sign-off and floorplan check, and the top's early sign-off on its netlist |
| `make model` | the two Murphi models and the reference model's self-test (outside CI, about six minutes) |
| `make partition-all` | the partition from synthesis to GDS and its views for the top (about 3 h 40 min to the GDS at eight threads on the present machine, two detailed routes of it) |
| `make top` | the top from synthesis to GDS |
| `make views` | GDS, LEF, Liberty, netlist, SPEF, SDC and IR reports of both levels in `build/handoff`, listed in `runs/views.rst` |
| `make signoff` | both levels from a clean build, the sign-off command at each level, and the project's own checks |

`build/` holds every product and is never committed. The specification is `doc/interface.rst`, the plan with floorplan and clocking is `doc/plan.rst`, the review table is `doc/design_review.rst` and the integration notes are `doc/integration.rst`. Run records are in `runs/`.
