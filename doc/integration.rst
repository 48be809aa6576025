Malchin-LDS integration notes
=============================

Malchin-LDS is handed over as one hard macro, ``lds_top``, which contains four
hardened copies of ``lds_partition`` and 16 queue macros. It is placed once in
each compute engine, with its request, pop and operand ports on the south edge
facing the sequencer and the ALU slots, and its ring and scan ports on the west
edge. Its behaviour at the ports is fixed in Malchin-LDS interface, and its
floorplan and budgets in Malchin-LDS plan.

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout, for the top and for the
partition, whose views the top's own views already contain.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the full layout, partitions and macros merged
   * - LEF
     - abstract with signal pins, obstructions and the M9 supply straps as pins
   * - Liberty
     - one timing model for each corner, slow (SS, 0.63 V, 100 C), fast (FF,
       0.77 V, 0 C) and typical (TT, 0.70 V, 25 C), each written in a session
       with that corner alone
   * - netlist
     - the final Verilog netlist with scan chains, without physical-only cells
   * - SPEF
     - the extracted parasitics, one file for all three corners, because the
       ASAP7 platform has a single RC rule set
   * - SDC
     - one file for each mode, ``func``, ``shift`` and ``bist``
   * - IR reports
     - the static drop per rail from the sign-off run, with the workload run,
       its window, its activity file and the power of each instance

A manifest in the hand-off folder lists each file with the stage that produced it
and its checksum, and the power and drop of each level.

The Liberty models carry no derate, because ``write_timing_model`` sets the SDC's
derates aside. The chip's own SDC derates their delay arcs, while their setup and
hold arcs are as timed on the layout. The Liberty models of the SRAM macros exist
for the typical corner only, so every arc through a macro in the other corners is
the typical arc and is an estimate, as is the macros' power.

Pin map
-------

All signal pins of ``lds_top`` are on two edges (Malchin-LDS plan, section
Floorplan, gives the coordinates; the abstract LEF gives each pin's shape).

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Edge
     - Layer
     - Pins
   * - south
     - M7
     - request, pop and operand pins in lane order west to east, lanes 0 to 7
       over partition 0 and lanes 8 to 15 over partition 2, each lane's
       ``req_addr``, ``req_op``, ``req_data0``, ``req_data1``, ``opa_data`` and
       ``opb_data`` bits together in one span; the single-bit controls and the
       counts beside the centre channel; ``core_clk`` and ``core_rst_n`` at the
       channel's south end. No pin stands under a column of the partition
       grid's M7 supply straps.
   * - west
     - M4
     - ring pins and the 61 scan chains' inputs and outputs, each chain's input
       beside its output, centred on the spine
   * - top face
     - M9
     - VDD and VSS straps under the bumps

``lds_partition`` is hardened inside the macro and is not placed by the chip.
Its own pins stand on its port edge on M3 and M5 in lane order, its supply comes
out as short M6 pins in columns every 12.5 um, and one M6 track in three above
it is left out of its track grid for the top's wires.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Requirement
   * - ``core_clk``
     - 1.0 GHz in functional and BIST operation, 100 MHz in scan shift. Enters
       at the south end of the centre channel. Setup uncertainty 30 ps and hold
       8 ps are already in the sign-off.
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``core_clk``, on the west edge. It may be stopped
       between ring operations. A capture then sees current status once the clock
       has run for more than four cycles.
   * - ``core_rst_n``
     - asynchronous, active low, held for at least 8 core cycles with
       ``core_clk`` running. Enters beside ``core_clk``.
   * - ``ring_rst_n``
     - asynchronous, active low, held for at least 8 ring cycles with
       ``ring_clk`` running.

Both resets must be applied at power-on, in either order. Either may be applied
alone later, and what each does to traffic is given in Malchin-LDS interface,
section Resets. The synchronizers are inside the macro, so the chip needs no
reset synchronizer of its own.

Port timing
-----------

The budgets below are the chip's side of each port. Every port is timed with a
BUFx2_ASAP7_75t_R driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 32 20 48

   * - Ports
     - Budget
     - Meaning
   * - ``req_*`` inputs
     - 450 ps
     - latest arrival after the ``core_clk`` edge
   * - ``req_ready``
     - 500 ps
     - time the sequencer needs before the next edge
   * - ``pop_a``, ``pop_b``
     - 400 ps
     - latest arrival after the edge
   * - ``opa_*``, ``opb_*``
     - 500 ps
     - time the ALU slots need before the next edge
   * - ``ring_*``
     - 5 ns
     - both ways, against ``ring_clk``
   * - core chains' ``scan_in`` and ``scan_out`` at speed
     - 200 ps
     - both ways, against ``core_clk``; the tester uses them only in shift
   * - every port in scan shift
     - 5 ns
     - both ways, against the 100 MHz shift clock

Every output comes from a register, and every input goes into a register or,
for the pops, into the queue macros' read ports with no register between.

Sequencer and consumer
----------------------

The sequencer must keep to the usage rule in Malchin-LDS interface, section
Sequencer usage rule. A sequencer that ignores it can hang the engine when one
queue is at its watermark and the consumer waits for an entry of the other. The
ALU slots may pop at any time. A pop of an empty queue is harmless but sets a
sticky flag that the ring reports.

Ring programming
----------------

The ring is programmed from ``ring_clk`` with four inputs and read through
``ring_sdo``. The chain layout and the meaning of every field are in Malchin-LDS
interface, section Register ring. A configuration write is:

#. shift the 36 bits of the top segment in, bit 35 first, with the underflow
   positions at 0 unless a flag is to be cleared;
#. pulse ``ring_update`` for one ring cycle;
#. wait at least 5 core cycles before relying on the new priority mode or
   watermarks.

A read is a ``ring_capture`` followed by 71 shifts, with ``ring_sdo`` sampled
before the first shift and after each one. Status is read back correctly by a
capture more than four ring cycles after it changed. Writing the top segment
also shifts its old contents into the partition segments, which hold status only
and are not disturbed by it.

BIST procedure
--------------

#. Set ``bist_run`` by a configuration write, keeping the other control fields.
   The engine stops taking requests, discards what has not started, and empties
   both queues.
#. Capture and read the ring until BIST done is 1, no later than 3,000 core
   cycles after the core sees ``bist_run`` rise.
#. Read the fail bits, one for each of the 16 queue macros in the top segment and
   one for each bank in each partition segment.
#. Clear ``bist_run`` by a configuration write. The engine returns to functional
   operation with empty queues, and the LDS contents are undefined.

A run can be abandoned at any time by clearing ``bist_run``. A core or ring reset
also abandons it.

Scan
----

Every flop is a scan flop, and the chains never mix clock domains.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
   * - [19:0]
     - top core
     - ``core_clk``
   * - [20]
     - top ring
     - ``ring_clk``
   * - [21+10p+8:21+10p]
     - partition p core
     - ``core_clk``
   * - [21+10p+9]
     - partition p ring
     - ``ring_clk``

Chain lengths in the current build: the top's 20 core chains hold 420 or 421
flops and its ring chain 97; each partition's 9 core chains hold 308 or 309 and
its ring chain 27. A full shift of the longest chain thus takes 421 cycles, 4.21
us at 100 MHz; the plan aimed at 400 flops a chain, which the top's 8,417 core
flops on the 20 chains that the port list fixes cannot meet (a listed miss of
the floorplan and scan check). ``scan_en`` is high only in shift, with both
clocks at 100 MHz, and also enables every clock gate through its test input. No
chain ends on the first stage of a synchronizer. Chain order comes with the
netlist.

Power
-----

The macro has one supply, VDD, and one ground, VSS, at 0.7 V nominal. It expects
bumps on a 50 um grid over its whole area, VDD and VSS alternating like a
checkerboard, with the first bump 25 um in from the south-west corner. Each bump
lands on a 16 um pad on the M9 strap of its own rail. M8 and M9 belong to the
macro's grid and carry no signals.

The static IR drop is judged at the workload run's power: at most 0.6% inside a
partition from its supply pins, at most 1.8% in the top from the bumps to the
partitions' pins, and at most 2.4% for the two together at each partition's pins
(Malchin-LDS plan, section Power). The chip's package and bump
resistance are outside that figure.

What is estimated
-----------------

- Macro power: the bank and queue macros have typical-only Liberty views, whose
  internal power is all the power and IR figures take for them (30.0 mW of the
  partition's 55 mW in its 8 bank macros; 5.6 mW a queue macro, 101.7 mW for the
  16, in the top's first pass).
- Every timing arc through an SRAM macro, from typical-only models with a 10%
  derate, including the single-cycle atomic path.

Measured figures
----------------

The partition is signed off (SIGNOFF PASS, 28 checks, scripts at 2eeb1f2, full
run recorded in the run table): setup +1.5 ps and hold +1.5 ps at their worst
corners, port registers within 40.6 ps of the mean clock arrival (at most 50),
routing, LVS and DRC clean, static drop 0.456% on VDD and 0.519% on VSS against
its 0.6% share, 55.5 mW at TT on the workload run's window from 2478.8 to 2586 ns
(activity from the bench's ``+test=workload`` run without cell delays). Its
clock insertion delay is 271.0 ps at the slow corner and 150.8 ps at the fast
one, the figure the top's tree balances to.

Open misses
-----------

The top is not signed off. Its last recorded sign-off run is the first pass's
(SIGNOFF FAIL). A later run on a route stopped after iteration 12 of the
detailed router (scripts at 7f35227, not recorded, since the route is
unfinished) failed on routing (3,451 router markers, 292 LVS shorts, 858 DRC
markers, all in the spine's centre), setup (-40.0 ps in ``func``, -52.9 ps in
``bist``), hold (-15.3 ps in ``func`` and -57.7 ps in shift and ``bist``, at
FF), 499 slew pins, port skew (55.9 ps against 50), IR drop on VSS (2.175%
against 1.8%) and chain 20's end on a synchronizer's first stage. Flat timing
across both levels failed with it (``func`` setup -37.1 ps, hold -15.3 ps at
FF); the IR sum at the partitions' pins passed (at most 0.863% against 2.4%).
Each miss has its row, figure and cause in the repository's pending list. The
flow has changed since that run (the stitching keeps first stages off a chain's
end, hold is repaired in every mode, the queue row's centre gap is 88.8 um), and
no new top has yet been routed to the router's end. The floorplan and scan
targets also fail: the top's 20 core chains hold 420 or 421 flops against the
400 that the plan aims at, which the port list's 20 core chains cannot meet with
8,417 core flops. The top's views of this note are therefore not fit for a
chip's sign-off.

The partition is signed off on the present build machine. Built from the
committed scripts (repair and later stages from the scripts at ff0ab2c), its
recorded sign-off run gives SIGNOFF PASS with 28 checks: setup +5.66 ps at SS
(``func`` and ``bist``), hold +4.5 ps at FF, no slew or capacitance miss, port
skew 36.1 ps, insertion 282.4 ps at SS, IR 0.456% (VDD) and 0.519% (VSS)
against 0.6%, 54.95 mW in the workload window, routing, LVS and DRC clean. The
scan shift simulation and the Liberty check pass on its final netlist and
views. The partition views that ``make views`` writes are that database's.

Measured figures are in the run table, and the README states whether the design
is signed off.
