Top closure
===========

The first full pass left the top at SIGNOFF FAIL with setup -176.1 ps (func)
and -866.1 ps (bist), 1,487 slew pins, 168 unbuffered ports and 4.69% VDD drop
against 1.8%. This record covers the changes made for each class.

Power and IR drop
-----------------

The sign-off power run of the first pass (window 2477.8 to 2585 ns of the
workload run) gave 369.6 mW:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Power (mW)
     - Note
   * - four partitions
     - 219.3
     - 54.8 each, from the partition's own run; 30.0 of it in the bank macros
   * - 16 queue macros
     - 101.7
     - 5.6 each, the internal power of the macro's Liberty view (estimate)
   * - top cells
     - 48.6
     - clock 8.2, sequential 12.0, combinational 28.4
   * - total
     - 369.6
     - 4.0 W/mm2 over 0.092 mm2

The plan had assumed 0.8 mW a queue macro and 2 W/mm2. The drop was broken down
by layer from sign-off's current file as current times segment resistance. The
largest wire drops were on M9 (4.7 mA over 10.7 um of a 2 um strap next to a
bump, 10.1 mV), M8 (8.9 mV), M5 over the queue macros (8.8 mV, one or two
0.12 um straps feeding each 5.6 mW macro) and M6 in the spine (7.2 mV). The
average drop, 1.9%, already exceeded the limit, so the bump mesh itself was too
thin for the measured power.

M8 and M9 cannot be wider than 2 um, so the mesh doubles instead: a VDD and VSS
pair every 6.25 um in place of 12.5 um, which puts three straps of a bump's own
rail under its 16 um pad. Each queue macro gets its own M5 straps every 1.08 um,
joined to every supply bar and to M6, and the spine's M6 straps stand every
2.7 um in place of 5.4 um. Rebuilt on a copy of the first pass's final database
and run through sign-off's own drop script with the same activity:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - VDD drop
     - Average
   * - first pass
     - 4.69%
     - 1.87%
   * - M8 and M9 pairs every 6.25 um, queue macro M5 every 1.08 um, spine M6
       every 2.7 um, one strap fed under each pad
     - 2.04%
     - 0.89%
   * - the same, each pad feeding the three straps of its rail under it
     - 1.61%
     - 0.43%

The pad of a bump covers all straps of its rail beneath it, so the sources in
the top's sign-off configuration now name each of them (written by
``flow/top/bump_sources.py`` from the power grid stage's ``bumps.csv``).

Timing and electrical repair (trial against the first pass's partition views)
-----------------------------------------------------------------------------

With the new request stage and BIST pattern registers the top was taken through
global route against the partition views of the first pass, on five threads,
to try the new stages before the routed partition's views exist. Its figures
are not the design's, because the partition views change.

.. code-block:: text

   synthesis            35,444 um2 (the request port registers add 1,491 flops)
   global placement     func +40.7 ps after repair in func and bist (margin 40 ps)
   detailed placement   func +41.3 ps, TNS 0
   clock tree           port registers -33.5 / +42.5 ps of the mean (slow)
                        7 far clock sinks got a buffer of their own, among them
                        the ring reset synchronizer's
   global route         overflow 326 (M6 213, M7 112, M4 1)
                        func -74.4 ps before repair, +0.4 ps after; bist met
                        after the incremental route: -112.7 ps into
                        u_partition0/issue_data0[403], hold -20.3 ps (fast),
                        259 pins over the slew limit

The stage times were 4.8 minutes for global placement, 10.6 for the tree and
27.6 for global route. Hold repair at global route on 2,008 endpoints had not
finished its first pass after 15 minutes and was stopped; hold now waits for the
repair stage on the routed database, where the parasitics are fixed. The first
detailed-route iteration had not finished after 30 minutes on five threads.

The worst slew pins, up to 1.22 ns, sit on the BIST run level's fanout tree.
Case analysis holds that level constant in every mode, so repair_design left it
alone. The flow now frees it for each repair_design. The broadcast nets from the
issue stage into the four partitions are the worst setup paths after the route,
and the partition's new views give each data input an 80 ps slew limit, so those
nets are buffered to the slew at which the partition's arcs were written.

Not run in this round
---------------------

The top was not built against the routed partition's views, which the make
rules now require, because the partition's route had not converged. The grid,
ports, repair and clock changes above therefore have no routed or signed-off
figures yet; flat timing, the IR sum and the top's Liberty check wait for them
too. The stage times at the pinned eight threads (twelve for the routing stages)
are not yet measured; the trial ran on five.

Trial against the capped route's partition views
------------------------------------------------

The top was built once more, in a separate build folder, against the views that
the partition's capped route gave (the closure round's sign-off trial database:
abstract LEF, slow and fast Liberty, GDS and clock report), at six threads on six
cores, beside the partition's own route. ``make`` was told with ``-o`` to take
those views as they are; the make rules otherwise rebuild the partition first.
Figures of this trial are not figures of record:

.. code-block:: text

   global place   +40.9 ps after repair (3,479 slew and 79 setup misses repaired)
   detail place   +43.6 ps
   clock tree     setup +7.2 ps, hold met (78 hold buffers for 6,694 endpoints)
   global route   overflow 276 (M6 163, M7 109, M4 4), 38 min for the stage
                  before repair: TNS -30,954 ps; after repair and the incremental
                  route: -132.3 ps into u_partition1/issue_data0[392],
                  TNS -5,092 ps, 283 electrical misses (worst slew 1.09 ns on
                  placement buffers), hold -76.6 ps at u_scheduler.current_bank
                  (hold waits for the routed repair stage by design)
   detail route   iteration 0: 110,717 violations in 32.5 min at six threads;
                  stopped in iteration 1

The overflow sits in the south edge's first two rows of routing cells, one or two
wires over on each, among the request and operand port nets (req_data0,
req_addr, opa_data, opb_data), and no longer on the partitions' M6 supply pins.
The centre cut carries 3,911 nets on 5,330 tracks (73%). The issue stage's
broadcast into the partitions is again the worst setup path after the route.
At this rate the top's detailed route does not fit a working period; its first
iteration's violations have to come down at their cause (the port rows and the
broadcast) before the top is routed for the record.

Global route at the partitions' true M6 capacity
------------------------------------------------

The trial's detailed router met 110,717 violations in its first iteration, where
its global route had left 276 overflowed edges. The global route's log gives
the reason: 903 ``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65531``
lines, and a resource table in which M6 had 40,152,846 tracks of capacity after
the region adjustment against 1,257,473 before it (-3,093%). The adjustment that
stood for the partitions' M6 bands (one track in three free) was subtracted from
gcell edges whose capacity the grid's own M6 shapes had already taken, and each
of those edges wrapped round to 65,531 tracks. The global router therefore
routed over the partitions on M6 freely, and the detailed router met the bands.

The bands now stand as the top's own M6 obstructions during global routing
(10,708 rectangles, transformed by each partition's orientation), where the
router counts each band's tracks, and move to the partition master before
detailed routing (``partition_m6_obstructions`` and ``partition_m6_to_master``
in ``flow/top/settings.tcl``). The same clock-tree database then gave (global
route stage, six threads, against the capped route's partition views, not a
figure of record):

.. code-block:: text

   M6 capacity        691,735 (no underflow line)
   overflow           1,362 (M6 1,238, M7 120), all in the south port rows
   after repair       -110.2 ps into u_partition1/issue_data1[362], TNS -976.4 ps

The overflow is the south edge's port nets weaving between M7 columns within
40 um of the die edge (``opa_data[84]``: M7 up to 1.7 um, M6 west, M7 up to
39.9 um, M6 east, M7 into the spine, while its buffer stands 0.15 um from the
pin's column). The vertical edges that overflow lie 0.57 to 1.71 um above the
edge with one to five tracks: the partition grid's M7 straps (0.544 um every
6.25 um) start 0.75 um above the die edge, and 240 of the 2,392 south pins stood
under one. Those pins had to jog below the strap, where the partition leaves
one M6 track in three.

The south pins now keep off each strap column widened by the M7 spacing, and
are spread evenly over the lane span's free tracks (a whole-track stride put
them on neighbouring tracks wherever a lane lost a strap's tracks, and the trial
route's overflow then rose to 10,755). Placed and routed again from the
floorplan, same views and threads:

.. code-block:: text

   trial global route after placement (2 rounds)   2,541 -> 908 edges
   global route stage (20 rounds)                   1,362 -> 292 (M6 285, M7 1)
   after repair      -74.0 ps into u_partition1/issue_op[55], TNS -421.5 ps,
                     313 electrical misses; hold -112.5 ps (repaired in the
                     routed repair stage by design)
   clock             port registers -85.2 / +152.0 ps of the mean (slow)
   stage times       global place 265 s (4 threads), tree 589 s, global
                     route 1,339 s (6 threads)

What is left in the global route is one wire over on edges spread along the
whole south edge below 10 um, most of them on ``opb_data``, whose output
buffers stand beside the queue macros above their lane's pins. The issue
broadcast into the four partitions stays the worst setup path, and the port
registers' spread (up to 152 ps after the mean) is far outside the 50 ps that
sign-off allows; neither is mended yet.

Top against the signed-off partition's views
---------------------------------------------

The top was built once more from its floorplan against the views of the
signed-off partition (abstract LEF, slow and fast Liberty, GDS and final clock
report, checked by ``build/top/abstract/final_views.txt``), at the pinned eight
threads, through global route (``make build/top/8_global_route.odb``, with the
partition's routed databases taken as they are):

.. code-block:: text

   stage times     floorplan 12 s, power grid 13 s, scan 11 s, global place 266 s,
                   detail place 33 s, clock tree 722 s, global route 1,991 s
   clock tree      port registers -58.1 / +66.2 ps of the mean (slow, placement
                   parasitics)
   global route    overflow 288 (M6 280, M4 7, M7 1); centre cut 3,751 nets on
                   5,330 tracks (70%)
                   before repair: -40.1 ps, TNS -1,117.5 ps
                   repair: 223 slew misses, 317 buffers; 61 setup endpoints
                   after repair: -40.7 ps into u_issue.issue_grant[22],
                   TNS -1,568.9 ps, 276 electrical misses, hold -23.3 ps (fast,
                   left to the routed repair stage); port registers -66.3 /
                   +95.6 ps of the mean (slow)

The latest port registers are the operand output registers of queue A
(``u_queue_a.op_data``), behind a copy of the output clock gate and four delay
buffers that the partition clock balance put on the register tree's root; the
earliest are the issue stage's. Both stay open, with the overflow in the south
port rows.

Abstract bands as minimum-width wires, pins off the die's corners
------------------------------------------------------------------

A detailed-route probe (one iteration, six threads, not the stage) on that global
route stopped in its first pass with ``DRT-0255 Maze Route cannot find path of
net req_addr[0]``: the even spreading had put the first south pin on the die's
first M7 track (x 0.016 um), and the router found no path from it. The south
pins now keep 1 um from the die's west and east edges.

Reading the layer rules for the probe showed a second fault. The partition
abstract's M6 bands are 0.096 um tall, and M6's spacing table asks 0.072 um from
metal wider than 0.033 um, so a detailed router spaces each band as wide metal:
a top wire on a free track, 0.032 um from the bands on either side, breaks it.
The partition's own wires under each band are minimum-width, so the bands now
carry ``DESIGNRULEWIDTH 0.032`` in the abstract (``flow/partition/views.tcl``)
and on the master's boxes before the top's detailed route (DR-28). The global
router does not read that width: its M6 capacity and overflow were the same with
and without it in a two-round trial (691,735 tracks, 876 overflowed edges).

The top built again from its floorplan with both changes, against the
signed-off partition's views, eight threads:

.. code-block:: text

   stage times     global place 191 s, detail place 40 s, clock tree 590 s,
                   global route 1,567 s
   global route    overflow 170 (M6 162, M4 7, M5 1); centre cut 74%
                   before repair TNS -536.2 ps
                   after repair: -36.7 ps into u_issue.issue_grant[18],
                   TNS -448.1 ps, 141 electrical misses, hold -39.6 ps (fast,
                   left to the routed repair stage); port registers -40.1 /
                   +48.1 ps of the mean (slow)

A detailed-route probe on this global route (one iteration, twelve threads, not
the stage; the master's M6 bands at minimum-width spacing) passed the corner pin
and ended its first iteration with 105,499 violations after 20.5 minutes
(110,717 in the first trial, at six threads and the false M6 capacities):

.. code-block:: text

   layer            M2      M3      M4     M5     M6     M7    vias
   short         15,369   6,634   7,126  1,372  2,641    134   1,854
   eolKeepOut    16,627   8,546  10,886  2,377    727    119       -
   spacing, EOL   8,970   8,936   5,478  1,763  1,056    275   4,569

Four in five violations lie on M2 to M4, where the spine's cells and the
partitions' port-edge pins are wired; M6 and M7, over the partitions, carry
about 5,000. The top's route is therefore limited by the spine's local wiring
density, which the global route's 70 to 74% centre cut and its overflow-free M2
to M4 do not show. The probe was stopped in its second iteration; whether the
router converges from there, and in what time, is not known.

The same placed database routed globally at the capacities that the partition's
crossbar band was measured to take (adjustments M2 0.45, M3 0.35, M4 0.1, M5 0.3;
two rip-up rounds, eight threads, a trial not kept) shows where the detailed
router's misses come from:

.. code-block:: text

   overflow   25,566 edges: M6 12,028, M4 8,365, M2 4,920
   where      spine horizontal 15,219, of them 15,173 between x 120 and
              240 um (the centre 120 um: issue stage, scheduler and return
              merge); south partitions' rows 9,041

So the spine's centre carries more horizontal wiring than its M2 and M4 can
take once pin access and the strap tracks are counted, as the partition's
crossbar band did before its fences. The top's global route stage still runs
without those adjustments; that and the spine's arrangement (issue stage and
return merge for each side) are the next changes.

Placement at the detailed router's capacities
---------------------------------------------

Two trial builds of the top from its floorplan, each at seven threads against
the signed-off partition's views, gave the placer and the global router the
capacities that the partition's crossbar band was measured to take (layer
adjustments M2 0.45, M3 0.35, M4 0.1, M5 0.3, set before global placement so
that its routability mode inflates the cells where the estimate overflows, and
again before global routing). The second trial also padded every cell by one
site on each side for the M2 pin access that the detailed-route probe lacked.
Neither is kept in the flow.

.. code-block:: text

                        capacities only           capacities and padding
   global place         217 s, inflation +50.2%,  264 s, inflation +27.8%,
                        target not reached        target not reached
                        (5.03% tiles overflowed)  (4.78%)
   detail place         +43.3 ps                  +40.9 ps
   clock tree           690 s; core_clk slow      612 s; core_clk slow
                        mean 576.6, 475.3-654.9;  mean 485.9, 444.3-519.8;
                        port registers            port registers
                        -47.4 / +78.3 ps          -38.8 / +33.8 ps
   global route         overflow 66,988           overflow 97,322
   (20 rounds, 50 min)  (M6 52,630, M4 5,873,     (M6 80,141, M4 6,137,
                        M2 5,555, M5 1,014)       M2 6,008, M5 1,748)
                        before repair -574.2 ps,  before repair
                        TNS -123,078.8 ps         TNS -347,384.5 ps
   centre cut           4,084 nets on 5,330       3,941 nets on 5,330
                        free tracks               free tracks

Both were stopped in the global route's repair. In the first, the overflowed
gcells (from its congestion report) hold 4,116 units of horizontal overflow in
the spine, all between x 120 and 240 um, and 13,722 on M6 over the partitions
(6,914 north, 6,808 south): the nets that the spine cannot take detour over the
partitions on their free M6 tracks, which is also where the setup loss comes
from. The padding spread the cells further and made both worse.

What crosses the centre line was read from the first trial's placed database:
3,248 nets have pins on both sides of it, 510 of them the partitions' return
data (``ret_data0`` to ``ret_data3``) into the return merge, the rest the
request buffer's, the scheduler's and the issue stage's own nets. The request
buffer's 4,574 registers and the issue stage's 1,432 spread over the whole
width of the spine, and the scheduler's 629 sit between x 120 and 240 um.
Since that cut comes from the logic and not from the placement, spreading the
cells does not lower it: at the capacities that the detailed router can fill,
the spine's horizontal tracks (M2, M4 and M6, and M6's free third over the
partitions) do not hold its centre's nets: the global router sent them over the
partitions and still left 4,116 units in the spine. That agrees with the
detailed-route probe (four in five violations on M2 to M4 in the spine). The
remaining remedies are more horizontal tracks (a taller spine, which the die
area goal of 92,200 um2 does not allow, or signal routing on M8 between the
bump straps) or a smaller cut (request buffer, scheduler and issue stage split
per side, which is an RTL change with its own review row, bench, mutants and
coverage); neither was made.

Return merge per side
---------------------

What crosses the centre line, read from the placed top (``6_detail_place``,
against the signed-off partition's views) by tracing each net with pins on
both sides back through buffers and inverters to its source:

.. code-block:: text

   source                      before   with the side merges kept
   issue stage registers        1,193   1,190
   partition return pins        1,019      19
   logic (gates)                  695   1,067 (504 of them the side merges,
                                               once a bit)
   request buffer                 128     104
   other                          115     177
   total                        3,150   2,557

The return merge's source already merged partitions 0 and 1 on the west side
and 2 and 3 on the east side (one OR a side and bit), but synthesis folded the
four returns of each bit into one gate and the placer put it on one side, so
both partitions of the other side sent each bit across the centre. The side
merges now stand as kept nets (DR-29). Bench, coverage and mutants passed on
the change (``signoff run --only lock,design,bench,coverage,mutants``: 16 of 16
bench items, latency 9 cycles, 16 dwords a cycle); synthesis gives 28,776
cells against 27,645.

The same two-round trial global route of each placed database at the detailed
router's measured capacities (M2 0.45, M3 0.35, M4 0.1, M5 0.3):

.. code-block:: text

                      before                    side merges kept
   overflow total     25,566                    8,641
                      (M6 12,028, M4 8,365,     (M6 3,788, M4 3,234,
                      M2 4,920)                 M2 1,514)
   wire demand        2,341,039                 2,165,585
   centre cut         4,078 nets, 77% of free   3,322 nets, 62%
                      tracks                    tracks

The issue stage's broadcast (1,190 nets) is now the larger share of the cut; it
reaches all four partitions and crosses the centre once a bit however it is
placed.

The top with the side merges kept, built with the committed flow from its
floorplan at eight threads against the signed-off partition's views:

.. code-block:: text

   stage times     global place 291 s, detail place 35 s, clock tree 536 s,
                   global route 881 s
   detail place    +43.6 ps
   clock tree      core_clk slow mean 488.6 ps, 451.2-562.6; port registers
                   -37.4 / +53.7 ps of the mean
   global route    overflow 285 (M6 only, the south port rows); centre cut
                   3,240 nets on 5,330 free tracks (61%, 74% before)
                   before repair -61.1 ps (ring priority mode into the issue
                   grant), TNS -1,822.9 ps
                   the repair met setup (+4.2 ps) and slew (192 buffers in
                   156 nets); after legalising and routing its cells again,
                   -73.8 ps into u_issue.issue_grant[6], TNS -2,917.2 ps,
                   118 slew pins (worst 619 ps), hold -22.1 ps (fast)
                   port registers -50.6 / +61.7 ps of the mean (slow)

So the global route's repair loses what it gains once its cells are legalised
and their nets routed again: the estimate it repairs against is not the route
that follows. A repair in two rounds, with the routed repair's margins (slew
40%, load 20%) and hold in the second round, was tried on the same clock-tree
database and stopped: its first slew repair had not finished its first tenth
of the nets after 17 minutes on one thread (each new buffer is routed again at
once in the incremental mode). It is not in the flow.

Detailed route of the top with the side merges kept
----------------------------------------------------

The detailed-route stage (``flow/top/detail_route.tcl``, twelve threads) on
that global route, stopped by hand in its ninth iteration, without a
database:

.. code-block:: text

   iteration          0       1       2       3       4       5       6       7
   violations    75,072  44,642  43,838  28,231  23,225  20,825  19,333  18,477
   minutes         14.4    15.8    10.2    16.3    14.2    12.3    12.3    12.2

105,499 after iteration 0 on the top without the side merges (the probe above).
After iteration 2, 33,333 of the 33,512 markers that its report lists (it keeps
at most 10,000 of a type) lie in the spine, 30,409 of
them between x 90 and 240 um, and 28,445 on M2 to M4 (shorts, end-of-line
keep-outs and spacing). The spine's cell density by 30 um column of the placed
database is 40.2% and 43.9% at x 150 to 210 um (scheduler and issue stage)
against 19% to 33% elsewhere. The router still gains about a tenth an
iteration; at that rate it does not reach zero in the 64 iterations that it
runs, so the centre still needs fewer wires or more room before the next
route.

A trial placement (not kept) with a partial placement blockage of 30% over the
spine's centre (x 120 to 240 um, the density of the columns that routed with
few markers) emptied the centre to 14% to 26% but piled the cells just outside
it (53% to 65% at x 60 to 120 um, 47% to 60% at x 240 to 300 um), and global
placement's timing fell to -84.8 ps (+43.6 without it); its detailed placement
had not finished after ten minutes and was stopped. The placer takes such a
blockage as a wall, so a lower centre density needs a graded limit over a
wider span, or fewer cells and wires at the centre.

The congestion map of that global route (``lds_top_side_merge_congestion.png``
in this folder, the global-route stage's own picture, reduced) shows the same
centre: the spine's lower band and the span between the queue macros nearest
the centre are over 80% of their capacity, with the partitions drawn full
because their own layers are obstructions to the top.

Placement density of the spine
------------------------------

The placer's target density was 0.45 while the spine is 20% full, so it packed
the centre to the target: 40.2% and 43.9% in the 30 um columns at x 150 to 210
um, where nine in ten detailed-route markers lay, while the columns that routed
with few markers stood at about a third (x 240 to 270 um: 32.7%, 1,081 markers
after iteration 2). With the target at 0.33 (same netlist, side merges kept,
twelve threads; two-round trial global route at the measured capacities):

.. code-block:: text

                        density 0.45              density 0.33
   detail place         +43.6 ps                  +40.5 ps, TNS 0
   overflow total       8,641                     2,772
                        (M6 3,788, M4 3,234,      (M4 1,363, M6 1,043,
                        M2 1,514)                 M2 311)
   spine horizontal     5,658                     2,038
   south rows           2,878                     674
   centre cut           3,322 nets (62%)          3,282 nets (62%)

The flow now places at 0.33. The top has not been routed at it.

The top built at 0.33 through global route (eight threads, from the same
placed-stage inputs; the clock tree shared the machine with a CI run):

.. code-block:: text

   stage times     global place 260 s, detail place 30 s, clock tree 1,032 s,
                   global route 832 s
   clock tree      core_clk slow mean 598.1 ps, 536.9-655.7; port registers
                   -49.7 / +44.3 ps of the mean
   global route    overflow 271 (M6 267, the south port rows); centre cut
                   3,234 nets on 5,330 free tracks (61%)
                   before repair TNS -1,276.6 ps
                   after repair -7.8 ps into u_issue.issue_grant[26],
                   TNS -19.8 ps (-73.8 and -2,917.2 ps at 0.45); hold -1.6 ps
                   (slow) and -17.9 ps (fast, a queue macro's write data);
                   64 slew pins (118 at 0.45); port registers -57.1 / +51.1 ps
                   of the mean (slow)

Not yet routed in detail.

Detailed route at placement density 0.33
----------------------------------------

The detailed-route stage on that global route (scripts at 49176a1, twelve
threads, cores 0-11), stopped by hand in its eleventh iteration without a
database, because at its rate it would not reach its end (64 iterations) in a
working period:

.. code-block:: text

   iteration          0       1       2       3       4      5      6      7      8      9
   violations    56,196  28,447  25,903  13,985  11,014  9,342  8,489  7,995  7,365  6,797
   minutes         11.4    10.5     8.4    10.2     7.7    6.2    5.0    5.9    9.7   14.9

At density 0.45 the same stage stood at 18,477 after iteration 7; at 0.33 at
7,995. From iteration 5 on it gains 8% an iteration. After iteration 8, 7,204
of the 7,365 listed markers lie in the spine between x 120 and 240 um, none
elsewhere in the spine beyond ten; by layer M2 2,436, M4 2,049, M3 1,411, M5
421, M6 335. By 5 um bin they gather in these boxes (iteration 8):

.. code-block:: text

   x 130-160, y 80-120 um    4,116  south channel west of the centre gap
   x 195-225, y 80-120 um    2,080  south channel east of the centre gap
   x 180-195, y 80-100 um      354  south channel, centre
   x 140-160, y 135-155 um     208  pin edge (M4) of the queue macro west of the gap
   x 195-215, y 135-155 um     308  pin edge (M4) of the queue macro east of the gap
   x 160-195, y 150-170 um     129  north channel, the scheduler

The south channel is the 30 um between the south partitions' pin rows (y 86.4
um, some 1,800 pins each on M3 and M5 spread over 165 um) and the queue
macros' lower edge (y 116.6 um). West of x 120 and east of x 240 the same pin
rows and channel routed clean; there the spine's cells stand at 19% to 31% by 30 um
column, in the hot columns at 34% to 43% (x 120 to 240 um). In the box x
130-160, y 80-120 um the cells are mostly the request buffer's (305 of about
470) and the issue stage's (84). Nets in the markers (sources named in the report): the issue broadcast
(issue_data 882, issue_row 97), the centre macros' read data (209), the
partitions' return data (173) and the side merges (191); the rest are buffer
and synthesis nets.

Trial, not kept: placement density 0.25 (from the same scan database, three
threads). Global placement ended at -139.0 ps after repair (TNS -16,594 ps;
+40.1 ps at 0.33), detail placement at -119.9 ps (TNS -5,524.9 ps) on the same
issue-grant endpoints. The two-round trial global route at the measured
capacities overflowed by 2,506 units (2,772 at 0.33; M4 1,267, M6 953, M2
257). Spreading the scheduler's pick costs 160 ps and hardly lowers the
overflow, so the density stays 0.33: what crowds the centre is not the
placer's target but what is placed there.

Where the centre's load comes from, read from the placed database at 0.33:
the issue stage's 1,216 lane-field registers are spread evenly along the
spine (90 to 118 in each 30 um column) and 1,197 of them sit in the south
channel; so do the request buffer's three slots (about 3,650 registers, 21% to
25% of each field in the centre's 95 um, which is 27% of the width). A copy of
the lane-field registers per side (an RTL change that was written, not built
and not kept) would not move them. What peaks at the centre is the wiring: each
lane-field bit drives the same pin of a west and an east partition, 183 um
apart, so its trunk covers the centre line whatever the register's place, and
the number of trunks over a column grows from the die's edges to the centre.

The two-round trial global route at the measured capacities of the same placed
database puts its horizontal overflow in the same columns but mostly in the
macro row (y 116.6 to 144.6 um): 622 units at x 135-150 um and 881 at x
195-225 um, beside the two queue macros at the centre gap, against 123 and 164
in the south channel there. Within the macro row only M5 and up pass over the
macros, so the row crosses east-west on M6 and in the centre gap alone, and the
queue macro east of the gap has its 210 M4 pins on the gap's side. What the
detailed router could not place in the row it took into the south channel
below, where its markers lie.

Trial, not kept: the issue stage's 1,216 lane-field registers held to the
north channel (an inclusive region from 2.16 um above the queue macros to the
spine's top edge; global and detailed placement, then the same two-round trial
global route; three threads). The north channel holds almost none of the
spine's registers, so this was to take the broadcast's trunks out of the south
channel. Detailed placement ended at -12.0 ps (TNS -28.1 ps; the scheduler's
issue-grant paths again), and the trial global route overflowed by 12,353
units against 2,772 (M6 5,720, M4 3,990, M2 2,144; south channel 3,175, macro
row 3,973, north channel 980, over the partitions 4,225): the registers'
inputs from the request buffer's slots in the south channel now cross the
macro row as well. check_placement stopped with an internal range error
(vector::_M_range_check, 555 against 321) on the database with the region,
which the trial caught and went on.

Detailed route at 0.33, stopped after iteration 12
--------------------------------------------------

To have a routed database for the later stages' figures, the same stage ran
again from the same global route with the router's end iteration set to 12
(``TOP_DROUTE_END_ITER=12``; twelve threads on cores 0-11, the trials above
on three other cores part of the time). It repeated the first run's counts
exactly and went on:

.. code-block:: text

   iteration   0       1       2       3       4       5      6      7      8      9      10     11     12
   violations  56,196  28,447  25,903  13,985  11,014  9,342  8,489  7,995  7,365  6,797  5,191  4,257  3,451

2 h 41.5 min in all (9,848 s with loading and writing), 1,283,139 um of wire
and 794,250 vias. The last three iterations gained 24%, 18% and 19% and took
21, 27 and 27 minutes. The 3,451 left: M2 1,201, M4 980, M3 677, M6 142, V3
136 and M7 65; 1,007 shorts, 1,308 end-of-line keep-outs, 493 spacing. 3,304
lie in the spine at x 120 to 240 um, 147 in the south pin rows. The route is
unfinished; its database (``9_detail_route.odb``) serves only to measure the
stages after it, and a route of record runs to the router's own end.

Repair, final and sign-off on the unfinished route
--------------------------------------------------

The committed stages after it, run by hand on that database in order (repair
``flow/top/eco.tcl`` at twelve threads, final and GDS at eight):

.. code-block:: text

   repair (338.5 s)   before: setup -88.0 ps at SS (u_issue.u_load_gate.u_icg_copy5/ENA,
                      the issue start into the fifth copy of its clock gate), TNS -3,945.2 ps;
                      hold -7.3 ps SS, -31.9 ps FF (u_queue_b.u_ram6 write data)
                      804 cells to a faster flavour (9 rounds, 14 paths left under 5 ps),
                      89 clock buffers moved for the port registers, 287 cells to a slower
                      flavour for hold
                      after: setup -37.1 ps (same endpoint), TNS -205.2 ps; hold +4.0 ps SS,
                      -15.3 ps FF (same macro pin); 499 slew pins (worst 670.7 ps into
                      placement buffers), 0 capacitance; port registers -55.5 / +55.9 ps
                      of the mean at SS (-37.5 / +31.6 at FF)
   final (45.1 s), GDS (17.9 s)

Then the sign-off command on the final database (``signoff run
signoff/lds_top.toml -j 8``, 28 min; not recorded in ``signoff.csv``, since the
route is unfinished), with its pending rows still those of the first pass:

.. code-block:: text

   SIGNOFF FAIL lds_top (not signed off): 19 passed; failed: crossings, macros,
   clocks, electrical, record; open: routing, ir, drc, lvs, slack, levels

   setup   func SS -40.0 ps (pop_b into u_queue_b.u_ram7 read enable; 17 of 24,396
           endpoints, TNS -219.2 ps), TT +75.2, FF +138.9; bist SS -52.9 ps
           (queue BIST element counter into a pair's pattern register; 18
           endpoints), TT +98.7, FF +153.8; shift SS +4,043.2
   hold    func SS +2.5, TT +3.3, FF -15.3 ps (return merge write data into
           u_queue_b.u_ram6, 61 endpoints); shift and bist SS -18.6, TT -37.7,
           FF -57.7 ps (queue BIST read address into the queue macros, 87
           endpoints)
   clocks  port skew 55.9 ps func, 57.4 ps bist at SS (at most 50; 192 of 4,914
           port registers); clock slew 37.9 ps (the pending row of 101 ps is
           met); insertion skew 160.3 ps
   electrical  499 slew pins at SS, 236 TT, 211 FF (worst 670.7 ps into
           placement buffers); capacitance and port buffers met (their pending
           rows are met)
   macros  the partition LEF read is the handed-off one (the pending row is met)
   crossings  chain 20's last element is the first stage of the BIST status
           synchroniser u_ring_head.g_status[17].u_sync.meta, whose output
           then also drives scan_out[20]
   routing 1,499 rule markers listed (3,451 at the router), 292 LVS shorts,
           858 DRC markers (M4 bend, M4 and M5 spacing) in the spine's centre
   ir      VSS 2.175% (15.2 mV at a queue clock buffer, x 42.8 um in the macro
           row; at most 1.8%); VDD within 1.8%
   power   380.9 mW at TT in the workload window (queue and partition macros
           323.6 mW, the partitions at their own run's 55.45 mW each; clock
           9.1 mW)
   levels  the partition's recorded report predates DR-29's RTL change, so it
           counts as changed
   record  latency, cell area, exceptions and power differ from the first
           pass's record (9 against 8 cycles, 7,423.8 against 5,671 um2, 15
           against 16, 380.9 against 369.6 mW)
   size    28,756 cells synthesized, 48,142 placed; die 92,126.9 um2;
           wire 1,283,140 um

``signoff/pending`` now carries this run's figures: the rows that it found met
(partition LEF, capacitance, port buffers, clock slew) are gone, and port skew
and the synchroniser at the end of chain 20 have rows of their own.

The project's own checks on that sign-off run's netlists and reports:

.. code-block:: text

   make flat-timing   FAIL
                      mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
                      func   SS         -37.1     -184.2      -9.6    -421.3
                      shift  SS        4077.5        0.0     -18.6    -484.1
                      bist   SS         -52.9     -337.2     -18.6    -739.0
                      func   FF         143.9        0.0     -15.3    -458.1
                      shift  FF        4455.6        0.0     -57.7   -1325.0
                      bist   FF         158.9        0.0     -57.7   -1475.8
                      (first pass: func -396.2 ps against the top's -176.1)
   make ir-sum        PASS, worst 0.863% (partition 2, VSS: top 0.344% + own 0.519%)
                      against 2.4% (first pass 2.41% to 3.48%)
   make scan-check-top  SCAN PASS 61 chains (zero delay, final netlist)

The partition's sign-off then ran again on the same partition database with
the current RTL (``signoff run signoff/lds_partition.toml -j 6``, 17 min):
SIGNOFF PASS, 29 passed, setup +1.5 ps, hold +1.5 ps, port skew 40.6 ps, IR
0.519%, 55.45 mW, die 14,883.3 um2, as recorded at 2eeb1f2. Its report is the
one that the top's next run reads for ``levels``.

Scan stitching by clock gate, hold in every mode (trial build of 3e0728c)
-------------------------------------------------------------------------

Three misses of the last sign-off run came from the flow, not the layout:

- Chain 20 ended on ``u_ring_head.g_status[17].u_sync.meta``, a status
  synchroniser's first stage. The stitching already moved such a flop off a
  chain's end, but found first stages only where another clock's flop drove the
  D pin directly; this one's D comes through the synchronous reset's AND gate.
  The search now follows the fan-in through up to three levels of logic cells
  (``flow/common/scan_stitch.tcl``). On the last build's final database it
  finds 40 first stages at the top and flags chain 20's end; on the signed-off
  partition it finds 9 and flags no chain end. The partition's global placement
  run again with the changed script gives the same scan connection and
  location for each of its 2,801 flops, so the partition's database stands.
  The project's floorplan and scan check had the same blind spot (it passed
  chain 20); it now follows the same fan-in and fails chain 20 of that
  database (``ends on a synchronizer 1``).
- Hold after the tree: 6,651 endpoints failed in ``func`` (worst -111.5 ps,
  ``u_issue.issue_lane[95]/SI``), and the repair put 4,967 hold buffers in the
  spine, 3,400 of them in the south channel where the router's markers were
  thickest; 3,109 of them end on a scan input. Neighbours in a chain sat on
  different gated trees of the top's clock, whose arrivals differ by up to
  about 150 ps. The trial stitched each strip one clock gate at a time.
- Hold in shift and ``bist`` (-57.7 ps at FF on the routed database, the queue
  BIST's read address into the queue macros): the tree stage repaired hold in
  ``func`` and ``bist`` on placement parasitics, where these paths met; routed,
  the macros' clock branch (one BUFx12 for two macros, 115 ps at FF) arrives
  136 ps after the BIST engine's. Hold is now repaired in all three modes,
  in the trial with 55 ps more hold uncertainty on the queue macros' clock
  pins during the repair only, and the routed repair's flavour swaps run in
  all three modes.

Measured on the trial build (eight threads to global route, as make runs them):

.. code-block:: text

   stage          this build                          last build (density 0.33)
   detail place   setup +42.9 ps                      +40.5 ps
   trial global route at the router's capacities (placed database, two rounds)
                  overflow 4,019 (M4 2,068, M6 1,357)  2,772 (M4 1,363, M6 1,043)
   tree, hold     func: 4,432 endpoints, worst         func: 6,651 endpoints,
                  -142.8 ps with the macro guard,      worst -111.5 ps
                  left at -24.7 (guard included)
                  hold buffers 3,238 (557 end on a     4,967 (3,109 on a scan
                  scan input, at least 440 on queue    input, 118 on queue
                  macro inputs)                        macro inputs)
   global route   overflow 280, setup -36.3 ps         271, -7.8 ps
                  (queue macro read enable),           (issue grant)
                  TNS -219.0 ps                        TNS -19.8 ps
   cells          46,361                               48,142

So stitching by gate removed 2,552 of the shift paths' hold buffers, and the
macro guard added about 1,200 on the queue macros' write data (their hold had
read -15.3 ps in ``func`` at sign-off). The trial global route's overflow rose
with the same pattern as before (over the two queue macros beside the centre
gap), and setup at global route fell by 28 ps on the read-enable path.

The detailed route of the trial (twelve threads, snapshots after every
iteration) was stopped after iteration 6, since it fell more slowly than the
last build's at every iteration:

.. code-block:: text

   iteration   0       1       2       3       4       5       6
   this trial  63,228  33,579  31,625  18,920  15,931  14,405  13,615
   last build  56,196  28,447  25,903  13,985  11,014   9,342   8,489

Its markers lay where the last build's did (south channel at x 135-165 and
180-225 um, the macro row beside the gap), half as many again on every layer
(M2 4,400 against 2,808, M3 3,080 against 1,717, M4 3,808 against 2,352),
although the south channel box at x 135-165 um held fewer cells (hold
buffers 101 against 282, 363 against 384 um2 of cells). Stitched by gate,
each chain runs up and down the spine once a gate, and the distance from each
scan flop to the next came to 50.5 mm against 23.2 mm stitched by place. The
top stitches by place again (the option stays in ``flow/common/scan_stitch.tcl``),
keeps the first-stage search, and takes the macro guard by mode: 25 ps in
``func`` (the routed miss was 15.3 ps), 65 ps in shift and ``bist`` (57.7 ps).

Trial, not kept: the eight east queue macros mirrored (MY, pins to the east, so
no macro pin faces the centre gap), placed on three threads: the same trial
global route overflows by 5,299, again over the macro west of the gap (772 in
one 20 x 10 um bin).

Where the centre band's overflow comes from. Of the 475 nets in the overflowed
gcells over the macro west of the gap (x 141-150, y 117-144 um), 288 are
two- and three-pin nets between the resizer's buffers 100 to 135 um apart
across the centre (the buffered issue broadcast and return trunks), 92 the
return merge's per-side data, 27 a queue macro's read data and 22 the issue
data. Many have both ends in the south channel (y 96-118 um) and are detoured
into the macro band by the global router. A cut through a queue macro leaves
the south and north channels (30.2 um each) on M2 and M4 and the whole spine on
M6: at the router's capacities about 426 M2 and 566 M4 tracks a channel and 966
M6 tracks (the centre-cut report's count beside the supply straps), some 2,950
in all, against 3,194 to 3,314 nets across the centre line. Between
the macros and in the centre gap the whole 86.4 um spine is open. The centre
cut therefore overflows at the first macro either side of the gap whatever the
placement does; what lowers it is fewer nets across the centre (the issue
broadcast and the queue write data, a change of the architecture) or more
channel height, which the die-area goal of at most 92,200 um2 leaves no room
for at this outline.

Queue row gap
-------------

The centre band's overflow sat over the macro columns beside the centre gap,
where every east-west net between the halves must pass in the two channels or
on M6. The number of nets across a north-south cut falls towards the die's
edges, so the gap was widened from 44.4 to 88.8 um (``queue_centre_gap``),
which moves the innermost columns outwards.

Trial, both arms from one synthesized netlist and one trial abstract of the
partition written from its scan-stage database by the partition's views script
(pins and M6 bands as in the handed-off view; timing from an unrouted database,
with input pin loads over 5 fF set to 2 fF, since the unbuffered loads of up to
2.96 pF stopped the top's repair at placement, RSZ-0090). Placement at four
threads, then a trial global route of two rounds with the partition's layer
adjustments (M2 0.45, M3 0.35, M4 0.1, M5 0.3; ``make top-congestion`` with
``TOP_CONGESTION_ADJUSTMENTS="M2 0.45 M3 0.35 M4 0.1 M5 0.3 M6 0 M7 0"``), and a
count of the nets whose pins lie either side of a cut every 4.32 um
(``scripts/cut_profile.tcl``). The trial abstract and the arms' stages were run
by hand in scratch checkouts, outside ``make``:

.. code-block:: text

                          gap 44.4 um                  gap 88.8 um
   innermost macro cols   x 141.6-150.0, 205.4-213.8   x 120.8-129.2, 226.2-234.6
   nets across them       2,224 and 2,378              1,756 and 1,705
   nets across the centre 3,040                        3,037
   detail place setup     +41.3 ps                     +41.7 ps
   trial global route     7,309 (M2 1,415, M4 2,675,   4,114 (M2 1,004, M4 966,
   overflow               M6 3,139)                    M6 2,122)
   where                  x 140-160 and 200-220 um     x 160-200 um, y 60-110 um
                          over the macro columns       (the south channel in the
                          (y 110-140), and the south   gap, and M6 over the south
                          channel and M6 over the      partitions beside it)
                          south partitions at the
                          centre

The overflow over the macro columns is gone; what is left lies in the gap's
south half, where the south partitions' pin rows, the request ports' logic and
the centre's cells meet, while the north channel stays nearly free. The spacing
between macros falls from 11.1 to 8.3 um, a little under the 8.6 um that the
plan reckons for escaping a macro's pins at half the tracks; the trial shows
no overflow at the macros' west edges beyond the innermost west column (about
150 units at x 120-140, y 110-140 um). The flow takes the 88.8 um gap.

Queue row north of the spine's centre
-------------------------------------

A detailed-route preview of the 88.8 um gap (the trial database above taken
through the tree and global route at six threads: 4,110 hold buffers, global
route overflow 23 units at the stage's own capacities, against 277 for the last
build at 44.4 um on the signed-off partition's views) counted 78,086 router
violations after iteration 0 and 45,070 after iteration 1 (the last build:
56,196 and 28,447 at twelve threads on the real views; the arms differ in the
partition view, the thread count and the hold buffers, so the counts do not
compare directly). Its report after iteration 1 places them:

.. code-block:: text

   y \ x (um)   0     40     80    120    160    200    240    280   320
   160-180      2      3      4    172    957     37      4      1     1
   140-160      2      2     11    238    914    135      5      0     0
   120-140     15     10      8    144  1,727    217     14     19    14
   100-120    113    320  2,851  4,569  1,785  3,207    607    102    48
    80-100    111    432  3,663  4,536  2,582  2,522  1,089    398   126
     0-20      22     25     28     25      8     18     24     17    17
   (reported entries; the report keeps at most 10,000 of a type)

Nearly all lie in the south channel (y 86.4 to 116.6 um) and the south
partitions' pin row beside it: the request, pop and operand ports come up from
the south edge on M7, and the input buffer, issue registers, return merge and
their hold buffers sit there with the south partitions' pins, while the north
channel carries only the north partitions' pins. The row was centred (south
channel 30.2 um, north 28.2 um). It now stands 8.64 um north of the centre
(``queue_row_offset``; south channel 38.9 um, north 19.5 um). Same trial as
above (placement at six threads, two-round trial global route at the
partition's layer adjustments):

.. code-block:: text

                       row centred (gap 88.8)       row 8.64 um north
   detail place setup  +41.7 ps                     +41.4 ps
   trial overflow      4,114 (M2 1,004, M4 966,     1,206 (M2 252, M4 159,
                       M6 2,122)                    M6 788)
   where               x 160-200 um, y 60-110 um    x 160-200 um, y 70-90 um (the
                                                    south partitions' pin row at
                                                    the centre, M6 over them)

The flow takes the offset.
