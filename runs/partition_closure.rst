Partition closure
=================

The first full pass left the partition at SIGNOFF FAIL: setup -58.7 ps on the
atomic path, 1,305 router markers in one crossbar column, 328 slew pins after
routing and 1.43% VDD drop against 0.6%. This record covers the changes made for
each class, judged at placement and global route, and the routed result.

IR drop
-------

The drop was broken down by layer from the sign-off run's own current file
(``ir/VDD.current.csv``), as current times the resistance of each segment with
sign-off's sheet and cut resistances. We rebuilt the grid on a copy of the
previous final database and ran sign-off's own drop script on it with the same
activity, so each row below differs from the one above only in the grid.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Grid
     - VDD drop
     - Worst place
   * - first pass: M5 0.12 um every 5.4 um, M6 single track every 1.536 um
     - 1.43%
     - bank macro u_bank2, 10.0 mV
   * - plus M5 straps every 2.16 um in a macro grid over each bank macro
     - 0.91%
     - bank macro, 6.3 mV
   * - plus core M5 every 2.7 um
     - 0.89%
     - bank macro, 6.3 mV; cells 3.5 mV
   * - M5 every 2.5 um under the supply pin columns, M6 every 0.768 um over
       the macros, macro M5 every 2.16 um
     - 0.48% (VSS 0.55%)
     - 3.4 mV

With the macro straps in place the largest single drops were the M6 segment
from each supply pin to the nearest M5 strap (1.7 mV for 0.17 mA over 0.83 um
of the 32 nm strap) and the M5-M6 via under it (1.6 mV). The via drop follows
the pin's current, and the M6 drop its distance to an M5 strap. The final grid
therefore puts an M5 strap of each rail under every column of supply pins (pin
pitch 12.5 um, M5 pitch 2.5 um) and doubles the M6 straps, and with them the
supply pins, over the macros, where the current is. The M6 tracks that the top
uses stay free.

Atomic path floorplan
---------------------

Banks 2j and 2j+1 now face each other across one channel (R180 and MX), so the
pair's atomic unit and both banks' registers sit between the two pin edges, and
neighbouring pairs stand back to back. The first try put the outer macros flush
with the core's sides, and a second left 0.8 um between pairs. Both stopped in
global placement:

.. code-block:: text

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    3# dpl::Opendp::legalCellPos(odb::dbInst*)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)
   ...
   34# gpl::TimingBase::executeTimingDriven(bool)

So did a third with 6.48 um end channels. The crash came with the placer's
congestion estimate taken from the global router (``-routability_use_grt``).
Two trial placements of the same floorplan at four threads, one with and one
without that option, crashed and passed, so the placer keeps its own estimate.

Crossbar column
---------------

Signal wire per layer and 6 um bin in the previous routed DEF shows where the
router ran out. Across the crossbar band (y 0 to 40 um, x 48 to 120 um) the
router filled M4 to 85-89% of its tracks and M6 to 55-58% of its raw tracks,
which is all of what the free third and the straps leave. M2 reached about 50%
and M3 55%. The failing column, x 64 to 76 um, is the one place where M5 also
reached 57-69% and M3 up to 65% on top of the full horizontal layers.

The global router had M2 to M5 at an adjustment of 0.1, so it saw 90% of every
layer and no overflow. Its capacities are now the shares that the router filled
in the clean bins: M2 0.45, M3 0.35, M4 0.1, M5 0.3 and M6 0.

Global route took 22 minutes at those capacities and left 368 overflowed edges
after its 30 rounds of rip-up (8 after 50 rounds in a first try). They lie over
the two middle macro pairs (x 70 to 100 um, y 30 to 80 um), where horizontal
wires cross the die's centre on M6 above the macros, one edge over at a time:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              231706        124124           53.57%             1 /  0 / 62
   M3              329334        194512           59.06%             0 /  0 /  0
   M4              353802        166036           46.93%             2 /  1 / 156
   M5              284775         90998           31.95%             0 /  1 /  1
   M6              219171         88350           40.31%             2 /  0 / 149

The incremental routes inside the repair rounds kept spending their rip-up
rounds on those edges (one round ran past 12 minutes), so they now get 8 rounds
and the loop two passes:

.. code-block:: text

   before repair  setup -48.3 ps (80 ps margin asked)
   repair round 1  setup +22.8 ps  hold -7.2 ps  59 slew violations
   repair round 2  setup  -4.7 ps  hold +6.0 ps   1 slew violation

Detailed route
--------------

The router now runs until it converges. Its violations by iteration, against
the first pass's run without padding:

.. code-block:: text

   iteration        0       1      2      3     4
   first pass  30,083  12,306 11,709  ~3,000 ...   (611 after the eleventh)
   this run    21,270   6,049  5,091    338   167
   this run, from iteration 5:  160, 159, 154, 154, 144, 105, 95, 85, 84, 84

The misses stopped at 84 after the thirteenth iteration, each of which took 3 to
13 minutes. All of them are M6 shorts, M6 spacing and V5 cut spacing over the
two middle macro pairs (x 70 to 100 um, y 40 to 70 um), where global route had
left its M6 overflow:

.. code-block:: text

   ('Short', 'M6', 80, 60) 22
   ('Short', 'M6', 80, 50) 16
   ('Lef58CutSpacingTable', 'V5', 80, 60) 13
   ('Lef58EolKeepOut', 'M6', 80, 60) 12
   ('Short', 'M6', 70, 60) 10

The cause is the floorplan. With the pairs abutting back to back, the die's
centre line runs between banks 3 and 4, so every wire that crosses the centre
above the macros' south ends has M6 alone, and there the added supply straps
take a quarter of the defined tracks. In the first pass's floorplan the centre
line ran through a channel. A trial grid without the added straps over the
middle pairs would have cleared the M6 tracks, but the drop at banks 3 and 4 then
rose to 0.88% (VSS, sign-off's script on the clock-tree database with the same
activity), against 0.52% with them, so the straps stay.

A second floorplan was tried beside the running route: a 12.96 um channel on
the centre line, pairs 0 and 1 abutting, as do pairs 2 and 3, and each pair's
own channel narrowed to 19.3 um. Global route left 191 overflowed edges (M6 34,
against 149), but the overflow moved onto the macro west of the new channel
(x 70 to 80 um), and so did the router's misses, which were worse than the
first floorplan's at every iteration:

.. code-block:: text

   iteration               0      1      2     3    ...    7
   pairs back to back 21,270  6,049  5,091   338          95 (at 12)
   centre channel     22,503  7,273  5,934   800         454

Every wire between the two halves that runs above the macros' south ends has to
cross some macro on M6, so a channel at the centre only opens the one cut
through it. The trial was stopped and the floorplan stays as committed.

The nets in the remaining misses are mostly the pairs' own. The net with the
most misses in the first floorplan's iteration 13 report, for example, carries
``u_atomic_pair1.even_old_word[28]`` into bank 2's read register, and pair 1's
channel lies west of macro 3, yet its misses lie on M6 over that macro. The placer
appears to spread a pair's cells beyond its channel, over the neighbouring macro. Fences
that hold each pair's banks and atomic unit in their channel are the next change
(see Pair fences below).

Stage times
-----------

At the pinned eight threads (``build/partition/runtimes.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Seconds
     - Note
   * - floorplan, power grid, scan
     - 7, 2, 1
     -
   * - global placement
     - 288
     - timing- and routability-driven
   * - detailed placement
     - 13
     -
   * - clock tree
     - 126
     -
   * - global route with repair
     - 1,418
     - 30 rip-up rounds, then two repair rounds
   * - detailed route
     - over 13,000
     - stopped after 35 iterations with 69 markers (28 at best)

The detailed route is the whole of the problem: its late iterations take 3 to 15
minutes each on a handful of markers, so a route that converges depends on the
M6 crossing over the middle macros being solved, not on more iterations.

Later iterations and the repair stage
-------------------------------------

The router went on from 28 markers (iterations 27 and 28) back up to 79 at
iteration 34 and 69 at 35, where it was stopped after 3 h 40 min; it had not
written a database. A second route of the same global-route database at the same
thread count, stopped after iteration 8 (154 markers, as in the first), gave a
routed database for the repair stage and a sign-off trial.

On that database with extracted parasitics the repair stage found setup
-61.6 ps on 2 endpoints (the atomic write data into ``u_bank3``'s macro) and hold
+2.2 ps. It added 11 slew buffers, resized one cell (setup +13.0 ps) and added
31 hold buffers, 43 cells in all, and destroyed the wires of the 86 nets they
touched. The incremental global route then ran, and the detailed router read
every net's guides, reported 2,269,095 violations in its first pass and stopped
in its connectivity check:

.. code-block:: text

   Error: _13796_ 2 pin not visited #guides = 6
   Error: net3140 7 pin not visited #guides = 91
   Error: checkConnectivity break, net _00000_
   make: *** [flow/partition.mk:86: build/partition/5_3_eco.odb] Error 139

So the sequence fails the same way without the router's saved guide updates,
which the first pass had blamed. Why the router does not take the untouched nets'
existing wires as routed was not found in this round. The next attempt is to keep only the
changes that need no routing (threshold-voltage swaps of the same footprint, which
cover the 61.6 ps), or to destroy every signal wire and route again from the
guides, which costs a full detailed route.

Sign-off trial of the capped route
----------------------------------

The database of the route stopped after iteration 8, without the repair stage,
went through the final stage, the views and a full sign-off run (not recorded in
``signoff.csv``, because ``make`` does not rebuild a capped route):

.. code-block:: text

   SIGNOFF FAIL lds_partition: 20 passed; failed: routing, ir, drc, slack, record;
                open: lvs, clocks, electrical
   ir     drop/VDD 0.45571 % (at most 0.6) at u_bank2.u_ram.u_macro
          drop/VSS 0.53743 % (at most 0.6)
   slack  setup/func/SS -61.6 ps, 2 of 5,971 endpoints (lane 13 data into u_bank3's
          macro write data); output setup +56.0 ps; hold +18.5 (SS), +10.6 (TT),
          +1.6 ps (FF)
   routing 74 shorts and 89 rule misses on M5 and M6 over macro 3
   lvs    21 shorts (the router's)
   clocks slew 74.8 ps at TT on 4 pins (at most 60)
   electrical 96 pins over the 320 ps slew limit at SS (worst 382 ps)
   drc    clean in the 36 windows checked
   power  54.9 mW, of which 30.0 mW in the bank macros (estimate)

The ir, drc and slack fails are the tool's rule that a pending row under which
nothing fails must go: the drop, the DRC windows, output setup and hold all pass
on this database. Against the first pass, setup misses at 2 endpoints in place of
37, the clock slew is 75 in place of 258 ps, and the slew misses are 96 pins in
place of 328. The rows stay in ``signoff/pending`` until a database that ``make``
rebuilds passes them. The layout picture of this database is
``lds_partition_closure_layout.png``.

Pair fences
-----------

Cell positions in the clock-tree database of the capped route confirm the
diagnosis: 33 of bank 2's registers (``u_bank2.read_word``, 40% of its read
registers) stood in pair 2's channel (x 100 to 120 um, y 67 to 82 um), east of
macros 3 and 4, while bank 2's macro faces pair 1's channel; banks 3, 4 and 5 had
the same. Their nets cross the middle macros on M6.

Each channel is now an exclusive placement region (``odb::dbRegion``, from the
first full row above the macros' south ends to the core's top), and its group
holds the pair's registers and logic (``flow/partition/fences.tcl``). Synthesis
flattens the design, so the owners come from the names that survive.

First try, owners by nearness in the netlist (each cell seeded by its own or its
nets' module path, the rest taking the owner of most neighbours, wave by wave):
about 3,700 cells and 420 um2 a fence (45% of 942 um2). Placement met timing
(+21.6 ps), but the waves had drawn the 16-to-1 lane selects into the channels,
so every lane's data entered every channel. Global route overflowed:

.. code-block:: text

   M2  89.91%  9,651    M3 101.02% 25,830    M4 89.56% 17,486
   M5  88.84% 20,803    M6  81.53%  9,718    total overflow 83,488
   Global routing runtime = 00:37:20

The stage was stopped there.

Second try, owners by fan-in and cut: registers, clock gates and macros take
their owner by name; a logic cell takes the owner of the registers and ports in
its fan-in if there is only one, and is shared otherwise (the lane selects mix
the lane registers with the bank's lane register); then each logic cell moves to
the side that leaves fewer of its nets of up to 12 pins crossing a fence's edge,
until no move gains (7 passes). The last write-data mux ahead of each macro joins
its pair, and the lane selects stay in the port band:

.. code-block:: text

   fan-in owners alone     about 2,450 cells a fence, 4,789 nets cross an edge
   after 7 passes          1,875 to 1,940 cells, 249 to 255 um2 (27%),
                           2,322 nets cross an edge

Placement: +26.2 ps after global placement and +26.8 ps after legalization
(average move 0.4 um, HPWL +3%). A short global route (5 rip-up rounds, one
thread, the stage's capacities) of this placement and of the capped route's
placement without fences:

.. code-block:: text

                 M2   M3   M4   M5   M6   total overflow
   no fences     74    3   97    7   73   254
   pair fences   38    5   65    9   15   132

Repair on the routed database without new wires
------------------------------------------------

On the capped route (setup -61.6 ps at 2 endpoints, extracted), moving the cells
of the failing paths to the faster threshold flavour of the same cell (RVT to
LVT to SLVT), whose layout differs only in the implant, took one round and 11
cells: setup +13.05 ps, hold unchanged at +2.23 ps, TNS 0, and no wire changed
(``vt_swap_setup`` in ``flow/common/eco.tcl``). The resizer's own
``repair_timing -sequence vt_swap`` crashed (signal 11) on the same database.
The repair stage now runs this swap first. A repair with new cells (for hold,
slew, capacitance or setup that the swap can't mend) needs a second route; see
the next sections for why it is a full one and why it is switched off.

Global route with fences
------------------------

The stage's global route (30 rip-up rounds at the capacities above) with the
pair fences, against the last run without them:

.. code-block:: text

                 M2   M3   M4   M5   M6   total overflow   router runtime
   no fences     62    0  156    1  149   368              about 22 min
   pair fences   12    6   45    7   25    95              9 min 22 s

The M6 overflow over the middle macros is gone; what is left (75 of the 120
congested edges) sits at x 80 to 100 um, y 40 to 60 um, at the south ends of
macros 3 and 4, where the port band's east-west traffic crosses the die's centre.

Timing got worse. Before repair the worst path was -138.9 ps; each repair round
reached its margin, and the incremental route after it lost it again:

.. code-block:: text

   first try (cells over a macro legalized down to the band)
     repair round 1  setup -348.3 ps            (largest move 44.8 um; stopped)
   second try (cells over a macro join the nearest fence)
     repair round 1  setup -226.5 ps  hold -13.2 ps  112 slew violations
     repair round 2  setup -125.3 ps  hold  +6.2 ps   19 slew violations

No cell of the clock-tree database moved more than 8 um in the stage, but of the
334 cells that repair added, 78 stand more than 5 um outside the box of the pins
they connect, up to 53 um: the resizer's long-wire buffers (``wire87xx``,
BUFx16f) follow the global route of east-west port-band nets that the router
sent up a channel and over the macros on M6, and there they stay. The worst
path at the end (``ret_data[186]``, -125.3 ps) has a BUFx2 from global
placement driving 50 fF into an inverter with a 645 ps input slew; the return
crossbar's logic for lane 0 (``data_next[25]``) stands at x 131 um, 120 um from
its lane, since global placement. So the fences solve the routing over the
macros, and the port band now limits timing: its crossbars carry every lane to
every bank and back, and the band's east-west tracks at the centre are full.

Routing the repair in a session of its own
------------------------------------------

The repair stage on the capped route (flavour swap, then 11 slew buffers and 31
hold buffers, 42 new or resized cells, 84 nets without wires) was run again
with the router started in a session of its own on the written database
(``flow/common/eco_detail_route.tcl``). The router read 459,297 guides, printed
27 ``Error2: bp.y() >= ep.y()`` lines on zero-length segments of the old wires,
and stopped in its connectivity check, naming 981 nets in ``checkConnectivity
break`` and 8,865 in ``pin not visited`` lines (23% of the 36,600 nets). Those
nets' wires run outside their global-route guides: the router keeps to guides
of its own while routing and does not save them (the first pass saved them, and
the incremental global router then could not read the database). Taken back in a
new session, their wires are not counted as connecting their pins.

The stage then collected the names from the router's log (the threads
interleave their lines, so only names of the design's nets counted: 8,402 of
them), destroyed those nets' wires as well and started the router again. It
passed the connectivity check this time, but its first pass ended with 682,181
violations, so a routed database does not take an incremental route in a new
session. The repair stage therefore now destroys every signal wire once the
repair is placed and routes the whole database again from the guides (``eco_route``
in ``flow/common/eco.tcl``), which costs a second full detailed route; it has
not run on a converged route yet. Setup misses that the flavour swap mends, and
nothing else, still need no routing at all.

Detailed route with fences
--------------------------

The stage's router, run until it converged, on the fenced global-route database
(``make -o build/partition/5_1_grt.odb build/partition/5_2_route.odb``, eight
threads):

.. code-block:: text

   iteration   0      1      2    3   4   5   6   7   8   9  10  11  12  13
   violations  21,675 6,692  5,728 300 91 73 72 72 64 57 56 50 50 24
   iteration   14  15  16  17  18  19  20  21
   violations  24  24   5  85   1   1   1   0

   elapsed 1 h 21 min 48 s (stage 5,017 s), peak 7.5 GB, 530,546 vias

From iteration 5 on, all misses but one sat in one spot, x 91.8 to 94.7 um and
y 43.5 to 48.8 um: M6 shorts and end-of-line keep-outs and V5 cut spacing over
the south-east corner of macro 4, at the south end of its pin edge, where the
clock net ``clknet_1_0_0_core_clk_regs`` and the nets of the port band's centre
crossing come up to M6. The router cleared them by iteration 21. Without fences
the same router had not converged after 35 iterations and 3 h 40 min.

Extraction and the router's patches
-----------------------------------

A first sign-off trial of the fenced route (repair by flavour swaps only, then
the final stage, GDS and a full sign-off run) read 14,318 minimum-area misses on
M2, thousands of corner-spacing misses on M2 to M5, and in the GDS 11,126 V1
enclosure misses and 1,836 M3 corner-spacing misses, where the route itself had
ended at 0 markers. DEFs written from the databases show why:

.. code-block:: text

   DEF written from               RECT patches   NEW M2 segments
   5_2_route.odb                        71,927          457,004
   the same, after extract_parasitics     3            38,401

OpenROAD's extractor rewrites the routed wires of the database it runs on, and
the repair stage wrote its database after extracting in the same session. The
extraction now runs in a session of its own (``flow/common/extract.tcl``) and
the stages read its SPEF; the final stage already wrote its database before
extracting. The first trial's figures are void and not given here.

Sign-off run of the fenced route
--------------------------------

The repair stage as committed at f1bf87b (extraction in its own session, then
flavour swaps only) on the converged route, then the final stage, the GDS and a
full sign-off run with ``--record``:

.. code-block:: text

   repair stage    extracted: setup -77.7 ps, hold +2.3 ps (fast)
                   5 cells to a faster flavour: setup -16.9 ps, 165 slew pins
   stage times     repair 88 s, final 118 s, GDS 13 s

.. code-block:: text

   SIGNOFF OPEN lds_partition: 25 passed; open: slack, clocks, electrical
   routing   0 violations, 0 shorts, 0 of 35,710 signal nets open
   lvs       clean (7 of 7); drc clean (258 rules)
   ir        drop/VDD 0.456% at u_bank2's macro, drop/VSS 0.519% at u_bank6's
             macro (at most 0.6%)
   slack     setup met at every register and macro input (SS; +48.7 ps TT,
             +88.6 ps FF); hold +12.8 (SS), +7.3 (TT), +2.2 ps (FF);
             output setup -16.6 ps on ret_data[186], 1 of 540 outputs (open)
   clocks    slew 24.0 ps (TT, at most 60); port skew 50.8 ps at SS against 50
             on 7 of 1,832 port registers (u_bank4.lane_q, open)
   electrical 155 pins over the 320 ps slew limit at SS, 78 at TT, 95 at FF
             (worst 521 ps at _29561_/A, open); capacitance met
   power     55.1 mW on the workload window at TT, 30.0 mW of it in the bank
             macros (typical-only views, an estimate)
   other     placement, size, structure, design, grid, equiv, rtl, macros,
             crossings, parasitics, corners, sdc, constrained, exceptions,
             bench, coverage, gatesim (22 of 22), mutants, goals: pass
   run time  about 17 minutes at -j 8

Against the closure round's trial on the capped route without fences: routing
went from 74 shorts and 89 rule misses to none, LVS from 21 shorts to clean,
setup inside the partition from -61.6 ps to met, clock slew from 74.8 ps to
24.0 ps; the drop stays within its share. What is left comes from the port band
(the return crossbar's placement, ``ret_data[186]`` and its slew pins) and one
group of port registers 0.8 ps over the port-skew limit. The layout picture of
this database is ``lds_partition_fenced_layout.png``.

Repair with new cells and a second route
----------------------------------------

The fenced route's three open rows (output setup on ``ret_data[186]``, 155 slew
pins, port skew 0.8 ps over) all need cells that the flavour swap can't give:
``ret_data[186]``'s register stands at x 144 um and drives an inverter at x 63 um
through a BUFx2 and an 81 um net (41.6 fF, 170 ps of slew at the buffer, 543 ps
at the inverter). The repair stage now places new cells and routes the whole
database again from the guides (``eco_route``), and the swaps that change no
wire follow in a stage of their own (``flow/partition/tune.tcl``), so that they
can be tuned without a new route.

The resizer buffers by its own wire estimate. Four repairs of the same extracted
route, two threads each, showed how far that estimate falls short:

.. code-block:: text

   repair_design                         slew misses left  new cells  setup after repair_timing
   slew margin 15%, load 10%                    9 (482 ps)        64       +8.9 ps
   15% / 10%, wires at most 60 um               0              1,357      +10.4 ps
   15% / 10%, wires at most 40 um               0              3,420      +14.2 ps
   slew margin 40%, load 20%                    0              1,088      +10.6 ps

The stage takes the 40% margin (876 slew misses at that target, 1,088 buffers in
797 nets, 88 cells resized; 6 setup endpoints, 3 cells resized; 9 hold buffers).
A first run at 15% was stopped in its route once its repair had left the 482 ps
pin. The second route, eight threads:

.. code-block:: text

   iteration   0       1       2       3      4    5    6    7    8   9  10
   violations  27,893  11,948  10,566  1,745  630  307  214  155  116  97  51
   iteration   11  12  13  14  15  16  17  18  19  20  21  22
   violations  39  29  28  28  22  22  22  21  21  21   1   0

   elapsed 1 h 9 min (stage 4,478 s with the repair), 551,315 vias, 403,151 um

Extracted again, the new route had setup -33.6 ps and hold -11.5 ps (fast):
the route moves the clock wires, and the launching and capturing registers of a
few scan-shift paths (QN straight into SI) came apart by up to 31 ps. The swap
stage then took 96 cells on paths under 5 ps to a faster flavour (setup
+1.3 ps, no cell left to move on the worst path), gave the leaf buffer of
``u_bank4``'s lane registers its fastest flavour (port registers +40.6 ps of the
mean at SS, against 50.8), and mended hold with 13 slower flavours: 11 launching
registers and the two buffers nearest the registers of lane 1's gated clock
(hold +1.5 ps). The stage took 114 s.

Found on the way: ``find_timing_paths -slack_max`` takes the user's time unit
(ps here), and the flavour swap passed its margin in seconds, so it took only
failing paths. It now passes picoseconds; the repair stage's own swap asks for
failing paths (0 ps), which is what ran.

Sign-off run of the repaired route
----------------------------------

Scripts at 2eeb1f2, pending rows of the partition removed, full run with
``--record``:

.. code-block:: text

   SIGNOFF PASS lds_partition: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record
   slack     setup func/bist SS +1.5 ps (core_rst_n into u_bank_bist.active_q),
             TT +62.9 ps, FF +93.9 ps; output setup SS +42.0 ps (ret_data[164]);
             hold SS +16.6 ps, TT +7.0 ps, FF +1.5 ps (lane 1's data1[9] QN into
             ret_data[55] SI); shift setup +4,601.5 ps
   clocks    port skew 40.6 ps at SS, 39.0 TT, 38.8 FF (at most 50), 0 of 1,832
             port registers over; clock slew 25.1 ps at TT (at most 60)
   electrical 0 slew pins (worst 303.8 ps at SS against 320), 0 capacitance
             misses (worst 15.4 fF against 23.0), 0 unbuffered ports
   routing   0 violations, 0 shorts, 0 of 36,807 signal nets open
   lvs       clean (7 of 7); drc clean (258 rules, 36 of 162 windows)
   ir        drop/VDD 0.456% at u_bank2's macro, drop/VSS 0.519% at u_bank6's
             (at most 0.6)
   power     55.5 mW on the workload window at TT (bank macros: estimate)
   size      27,103 cells (buffers and ties aside), cell area 4,311.1 um2,
             die 14,883 um2 (goal at most 14,900)
   run time  about 16 minutes at -j 8

Stage times of the signed-off database at the pinned eight threads
(``build/partition/runtimes.txt``): floorplan 8 s, power grid 2 s, scan 1 s,
global placement 197 s (419 s when the top's flow shared the machine), detailed
placement 13 s, clock tree 86 s, global route 1,423 s, detailed route 5,017 s,
repair and second route 4,478 s, swaps 114 s, final 112 s, GDS 12 s: 11,463 s,
3 h 11 min from the netlist to the GDS, of which the two detailed routes take
2 h 38 min. The sign-off run took about 16 minutes at ``-j 8``.

Setup and hold at the slow and fast corners keep 1.5 ps each. The worst setup
path is the reset input into the BIST controller, and the worst hold path a
scan-shift connection; neither was chosen by the repair, they are what the swaps
left at the edge. The layout picture of this database is
``lds_partition_signoff_layout.png``.

Incremental repair on the signed-off route (trial)
--------------------------------------------------

A trial, not part of the flow, for a repair that places cells without routing
the whole block again: on the swapped database (``5_4_tune``) with its SPEF,
hold repair at an 8 ps margin placed 80 hold buffers (1% cap), the other cells
locked through legalisation, then ``global_route -end_incremental`` and
``detailed_route`` in the same session (three threads).

.. code-block:: text

   attempt 1   391 -> 60 -> 55 violations, then DRT-0206 in the guide-tile
               pass: ret_data[336] "1 pin not visited", a net the repair
               did not touch (16 minutes)
   attempt 2   that net's wires destroyed too: 92 -> 90 -> 53 -> 45, then 45
               unchanged from iteration 10 to 60, all in one spot at
               x 91-92 um, y 6-7 um (M3 to M5 shorts, end-of-line and cut
               spacing on eight nets); 2,678 s for both attempts

So an incremental route in a new session runs once the nets that the router
refuses are dropped as well, but it left a local cluster that it did not clear.

Rebuild on a new machine
------------------------

The build folder did not survive a change of machine, so the partition was
built again from the committed scripts (``make partition-all``, eight threads,
the partition's scripts unchanged since the signed-off run but for the scan
stitching's first-stage search, which gives the same scan connections on the
same placement). It is not the same database:

.. code-block:: text

                         signed-off run (2eeb1f2)      rebuild (this machine)
   synthesis             31,329 cells                  31,337 cells
   global route          setup after repair within     -234.3 ps after repair
                         a few ps                      (bank 7's atomic_pending
                                                       into bank 6's write data,
                                                       pair 3's channel), TNS
                                                       -8,524.5 ps; 78 overflow
   first detailed route  0 markers after 21            0 markers after 27
                         iterations, 5,017 s,          iterations, 4,779 s,
                         530,546 vias                  546,620 vias, 423,771 um
   repair                1,088 buffers in 797 nets     1,141 buffers in 836 nets;
                                                       setup -150.4 -> +0.9 ps
                                                       (wire-load estimate),
                                                       12 hold buffers
   second route          0 after 22 iterations,        iterations 0-16: 32,403
                         69 min                        15,355 13,615 3,680 2,211
                                                       1,648 1,348 1,153 1,033
                                                       954 809 785 593 538 337
                                                       267 245, about eight
                                                       minutes an iteration;
                                                       stopped there

The netlist differs by eight cells, so the tools on this machine do not
repeat the signed-off run; every later stage differs with it. After the
repair, 717 of the second route's 809 markers (iteration 10) lay in one spot,
x 140-160 um and y 40-60 um, pair 3's channel, where the global route had
left the atomic path 234 ps short and the repair had resized 109 cells and
cloned 7. The route was still falling (by a tenth to a third an iteration) when it was
stopped for lack of time, so the rebuilt partition has no final database, no
views and no sign-off run; the signed-off figures above stay those of the
database built from the scripts at 2eeb1f2 on the earlier machine, which
``make`` no longer reproduces. The top could not be built against the rebuild.

Repair on the extraction, and the global route's legalization
-------------------------------------------------------------

The rebuild went on from its first detailed route (``5_2_route``, 0 markers).

**The routed repair judged the route by the wire-load model.** Its log carried
``EST-0027 no estimated parasitics. Using wire load models`` ahead of the
repair: in a new session the resizer had no parasitics source, so it ignored
the SPEF read for the flavour swap and found 912 slew misses where the
extraction has 180 (at its 40% margin), hence the 1,141 buffers. Setting the
source to the detailed route (``est::set_parasitics_src detailed_routing``)
alone stopped with RSZ-0074 (no global route to build a buffer tree along),
and a placement source with the incremental router started stopped with
GRT-0703. The stage now destroys the signal wires (they are routed again in
full anyway), routes the database globally, reads the SPEF, and sets the
source to the detailed route, so untouched nets keep their extracted
parasitics and changed nets take their global routes. With the margins cut to
15% (slew) and 10% (capacitance), from the same routed database:

.. code-block:: text

   before repair          setup -246.9 ps (extracted); after 226 flavour swaps -172.6 ps,
                          hold +3.9 ps, 180 slew and 1 capacitance misses
   repair                 130 buffers in 112 nets and 9 resized (slew), 104 resized,
                          57 buffers, 2 clones, 52 pin swaps (setup, +9.8 ps on the
                          estimate), 12 hold buffers: 289 new or resized cells
                          (1,141 buffers before)
   second detailed route  22,157 7,428 6,537 634 157 105 104 92 89 84 27 26 25 23 23
                          23 17 17 17 5 5 3 3 ... 0 after 33 iterations, 1 h 22 min
                          (stage 6,401 s with extraction and global route, cores
                          shared with two other runs)
   flavour swaps (tune)   extracted setup -169.3 ps, hold +2.7 ps; 133 cells to a
                          faster flavour; after: setup -42.2 ps, 62 slew pins
   final, GDS             166.8 s, 19.1 s

The route converged, but the new route lost 180 ps against the repair's
estimate: every net is routed again from new guides, the critical ones too.
The worst path after the swaps is the same atomic path, bank 7's
``atomic_pending`` (41 loads behind ``place4645``) through the pair's atomic
unit into bank 6's ``wd_in[7]``, whose last gate (``_37802_``, AO21x2) drives
22.8 fF to the macro pin (133.5 ps slew, 43 ps of wire), with bank 6's macro
clocked 47 ps before the launching register (245.2 against 292.1 ps).

**The global route's legalization moved pair 3's channel.** The stage was run
again with a probe after each step (same scripts, eight threads; it repeated the
build's figures exactly). The resizer moved no cell; the legalization after each
round did, and the incremental route of the moved cells' nets lost the slack:

.. code-block:: text

   round 1   repair: setup +25.3 ps; legalize: 99 cells moved over 2 um (at most
             5.8 um); after the incremental route: -143.5 ps
   round 2   repair: setup +4.5 ps; legalize: 1,351 cells moved over 2 um, 1,270
             of them in pair 3's fence, up to 18.6 um (its middle rows, y 56-76 um,
             emptied up and down); after the incremental route: -234.3 ps

The cells of the clock tree's database had been legal (a legalization of
``4_cts.odb`` alone moves nothing). The stage now locks every cell that repair
did not add or resize before it legalizes (``legalize_changed`` in
``flow/common/eco.tcl``, which the routed repair already did):

.. code-block:: text

                     full legalization           new and resized cells only
   round 1           -143.5 ps                   -14.5 ps (809 cells legalized)
   round 2           -234.3 ps, TNS -8,524.5     -68.2 ps, TNS -1,867.8 ps
                                                 (161 cells), 15 slew misses

The repair rounds still lose slack to the incremental route of the nets they
change (+4.5 ps at the repair's end, -68.2 ps after), so the stage is better,
not closed. The stage's detailed route of that database (committed
``detail_route.tcl``, eight threads, in a scratch folder, sharing cores with
other runs) and an extraction of it in a session of its own:

.. code-block:: text

                         after the full legalization     new and resized cells only
   detailed route        0 markers after 27 iterations   0 markers after 12 iterations
                         (4,779 s)                       (1 h 15 min, shared cores):
                                                         20,091 6,263 5,037 212 22 16
                                                         16 5 5 3 3 0
   extracted setup (SS)  -246.9 ps                       -70.8 ps (TNS -1,372.9 ps;
                                                         bank 7's atomic operand
                                                         registers, its operand clock
                                                         gate and macro address)
   hold, slew            +3.9 ps, 196 pins over 320 ps   +4.9 ps, 168 pins

The repair stage and the later ones have not run on it; the partition of record
below still comes from the earlier global route.

**Sign-off of the rebuild.** The repaired route, swapped and filled (stages from
the scripts at a2db5d5; floorplan to first detailed route as at 97706f3, which
they equal), with its views written one corner a session, went through the full
sign-off run (``signoff run signoff/lds_partition.toml -j 8 --record``, 35 min on
cores shared with two routes), recorded in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL lds_partition (not signed off): 26 passed; failed: slack, electrical

   setup   func and bist SS -42.2 ps (15 of 5,971 endpoints, TNS -173.5 ps:
           u_bank7.atomic_pending into u_bank6's wd_in[7]), TT +53.4, FF +85.2;
           shift SS +4,430.9
   hold    SS +12.8, TT +8.4, FF +2.7 ps
   slew    62 pins over 320 ps at SS (worst 543.4 ps at _33729_/A), 29 at TT,
           27 at FF
   clocks  port skew 37.8 ps (at most 50), clock skew 52.5 ps
   routing 0 markers; LVS, DRC (36 of 162 windows) and equivalence pass
   ir      VDD 0.456%, VSS 0.520% (at most 0.6%)
   power   55.64 mW at TT in the workload window (macros 30.0 mW, typical-only
           views: an estimate)
   size    31,329 cells synthesized (the sign-off's own count), cell area
           4,226.5 um2, wire 422,361 um, die 14,883 um2

The sign-off counts 31,329 synthesized cells here as in the signed-off run, so
the netlists may well be the same; the 31,337 in the table above is the
synthesis report's count, which the earlier run's record did not give. Where
the two builds part is therefore not known. Layout picture of this database:
``runs/lds_partition_rebuild_layout.png``.

The repair with the first route's guides
----------------------------------------

The repaired route above lost 180 ps between the repair's estimate and the
extraction of the second route. That route followed new guides on every net:
the stage had destroyed the wires and routed the whole database globally again
before the repair, so the nets that the repair never touched were routed anew as
well. The database keeps the first global route's guides (the detailed route
saves no updates of its own; 437,163 guides on 35,677 nets), so the stage now
saves them, repairs as before, and after the incremental global route of the
changed nets gives every net that is as it was (the same pins, none of its cells
moved or resized) its saved guides back (``eco_save_guides`` and
``eco_restore_guides`` in ``flow/common/eco.tcl``). Starting the incremental
router on the guides that it reads back from the database, without the new
global route, stopped the resizer with RSZ-0074 (``found route to 1 pins,
expected 13``) on its first buffered net, so the new global route stays, for the
repair's sake only. The setup margin of the routed repair went from 10 to 20 ps.

Run on the new global route's first detailed route (the ``5_2_route`` of the
section above, scripts at 2dc20e9, eight threads on cores 0-7, the tree trial of
the top sharing the machine):

.. code-block:: text

   before repair          setup -70.8 ps (extracted), after 224 flavour swaps -61.3 ps;
                          hold +4.9 ps; 166 slew misses
   repair                 94 buffers in 76 nets and 5 resized (slew); 7 resized,
                          1 buffer, 2 clones, 2 pin swaps (setup, estimate +0.8 ps,
                          u_bank_bist.active_q left inside the margin); 15 hold
                          buffers: 123 new or resized cells; 2 slew misses left
                          (_34984_/A, _37794_/A2)
   guides                 35,552 of 35,677 nets take the first route's guides back
   second detailed route  20,517 6,276 5,399 225 29 18 18 11 11 11 11 11 11 7 7 7 5 5 5
                          5 5 4 3 3 3 3 3 2 2 1 1 0: 0 markers after 32 iterations
                          (1 h 9 min; stage 92 min with extraction and global route)
   extracted (tune)       setup -16.0 ps, hold +5.5 ps, 2 slew misses; one flavour
                          swap, -9.9 ps

The route now loses 17 ps against the repair's estimate, not 180. The sign-off
run of this database (``signoff run signoff/lds_partition.toml -j 7 --record``,
31 min, cores 7-14, the top's build on the others):

.. code-block:: text

   SIGNOFF OPEN lds_partition (not signed off): 26 passed; open: slack, electrical

   setup   func and bist SS -9.5 ps (5 of 5,971 endpoints, TNS -34.5 ps:
           core_rst_n through the reset's buffers into u_bank_bist.active_q),
           TT +51.2, FF +82.8; shift SS +4,590.5
   hold    SS +19.9, TT +11.3, FF +5.5 ps
   slew    2 pins over 320 ps in every mode: _34984_/A 374.5 ps SS, 325.3 ps TT;
           _37794_/A2 337.9 ps SS, 321.1 ps TT
   clocks  port skew 27.7 ps, clock skew 54.5 ps, insertion 283.3 ps SS
   routing 0 markers; LVS, DRC and equivalence pass
   ir      0.519% (at most 0.6%)
   power   54.96 mW at TT in the workload window (macros 30.0 mW, an estimate)
   size    cell area 4,198.2 um2, wire 398,429 um, die 14,883 um2

The two slew pins are long nets: ``net8942`` runs from ``wire8954`` (a BUFx2
that the repair added) at (149, 28) um to its one load at (53, 14) um, and
``net2555`` from ``place2555`` (BUFx6f) at (57, 18) um to loads at (137, 32) and
(136, 60) um. The repair left both over the limit in its own estimate. The
first one's buffer was placed over a macro by the resizer and joined the nearest
fence (``fences: ... 1 over a macro joined a fence``), which the legalizer
reached only 60 um away (its log: at most 1,111 sites and 166 rows of
displacement); that is the cause to take next, not the route.

The setup miss is the reset input: ``core_rst_n`` (600 ps outside) through five
SLVT buffers into the self-test's state register, so no data cell has a faster
flavour left.

**Capture clocks and drivers in the flavour-swap stage.** The stage (``tune.tcl``)
now also moves, for a register endpoint under the setup margin, its leaf clock
buffer and the buffer above to the next slower flavour (``vt_swap_capture``),
kept only where the endpoints' setup improves while worst setup, hold (above its
2 ps floor) and the port registers' clock offsets (within 40 ps of the mean) hold;
and the driver of a pin over the slew limit to the next faster flavour
(``vt_swap_slew``). On the same repaired route, with each change run again through
tune, final, views and the full sign-off (``--record``):

.. code-block:: text

                         first run          capture by TNS,       capture by what the
                         (scripts at        drivers for slew      endpoints lack of 5 ps
                         2dc20e9)           (3be81bc)             (0c5a361)
   tune (flow, SS)       -9.9 ps            +1.5 ps: leaf 25,     +1.5 ps, hold +3.8 ps:
                                            branch 3_7, leaf 70   those three and branch
                                            slower; wire8954 and  3_1 slower
                                            place2555 to SLVT
   sign-off setup SS     -9.5 ps (5         -0.075 ps (1 endpoint: -0.556 ps (1 endpoint,
                         endpoints)         core_rst_n into        the same)
                                            u_bank7.grant_q)
   sign-off setup TT/FF  +51.2 / +82.8 ps   +57.3 / +87.8 ps      +57.9 / +88.0 ps
   sign-off hold         +19.9 / +11.3 /    +17.7 / +11.3 / +5.1  +11.9 / +9.3 / +3.8
   SS / TT / FF          +5.5 ps            ps                    ps
   slew over 320 ps      2 pins at SS and   2 pins at SS only:    the same
                         TT (374.5, 337.9   352.1 and 330.1 ps
                         ps SS)
   port skew             27.7 ps            27.3 ps               26.9 ps

The second run's miss lay on an endpoint that the flow read as met (the flow's
worst was +1.5 ps on bank 6's macro), and a move judged by the total negative
slack, which was zero, could not help it; the stage now judges a move by what all
endpoints under its 5 ps margin lack of it. That moved one more branch buffer,
and the sign-off's miss on the same endpoint grew to -0.556 ps: the flow still
reads that reset path above its 5 ps margin. The ports' delays count from the
register nearest the mean clock arrival, which each slower clock buffer moves,
and the stage keeps the reference from the start of its session; a trial of the
stage that read the constraints again after every move and every move taken back
(not kept) made the same four moves. The path itself, read from the final
database with the flow's constraints (slow corner, extracted) and from the
sign-off's report, parts at the reference register alone:

.. code-block:: text

                        reference register of the        its clock    grant_q setup
                        ports' delays (nearest the mean)  (SS)
   flow                 u_return_xbar.ret_data[387]       302.7 ps     +2.1 ps
   sign-off             u_lane_regs.g_lane[0].row[6]      305.4 ps     -0.6 ps

Both sessions take the register nearest the mean arrival, and their means differ
by enough to pick registers 2.7 ps apart, which is the whole difference. The
path was inside the stage's 5 ps margin, so it was a candidate: its capture leaf
(``clkbuf_leaf_24_core_clk_regs``) also clocks bank 7's lane registers, which
launch the atomic operand paths at +2.1 and +3.3 ps, so slowing it does not lower
the shortfall. Next: a wider margin on input paths in the stage (the reference
can move by a few ps between sessions), or a capture buffer of the grant register
alone.

The third run is the partition of record (``runs/signoff.csv``): stages from the
scripts at 0c5a361 (floorplan to the first detailed route as at a2db5d5 and
338c8cc, which they equal), SIGNOFF OPEN with 26 checks passed; the
``slack`` and ``electrical`` rows stay in ``signoff/pending``. Other figures of
that run: insertion 284.1 ps SS, clock skew 54.5 ps, clock slew 21.5 ps, IR
0.519%, 54.95 mW, 0 router markers, LVS, DRC and equivalence pass. Own checks on
its final database and netlist: the scan shift simulation passes through all 10
chains (``make scan-check-partition``, zero delay), the floorplan check passes
(utilization 49.5%), the Liberty check passes at slow, fast and typical (40 arcs
each; the partition's half of ``make liberty-check``, run by hand, since the other
half needs a final top), and the SLVT share is 8.9%. Layout picture:
``runs/lds_partition_repaired_layout.png``.
