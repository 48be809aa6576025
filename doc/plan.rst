Malchin-LDS plan
================

Malchin-LDS is the 32 KB local data share of one VLIW compute engine, built in
ASAP7 at 1.0 GHz. It takes one LDS instruction of 16 lanes a cycle from the
sequencer, spreads the lanes over 32 dword-interleaved banks, replays lanes that
collide on a bank, runs loads, stores and atomics, and appends each instruction's
results in lane order to result queue A or B. The ALU slots pop both queues as
512-bit operands. We harden four identical bank partitions and place them under a
top level that holds the scheduler and the queues. The behaviour at the ports and
in the ring registers is fixed in Malchin-LDS interface. This plan gives the
structure, the floorplan, the clocking and the budgets behind it.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 48

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``lds_top``
     - one
     - input buffer, scheduler, issue register, return merge, queues A and B
       (``u_queue_a``, ``u_queue_b``, 16 macros), pop ports, ring head, queue
       BIST, reset synchronizers
   * - partition
     - ``lds_partition``
     - ``u_partition0`` to ``u_partition3``
     - eight bank slices ``u_bank0`` to ``u_bank7`` (one macro each), bank
       crossbar, atomic units, return crossbar, ring segment, bank BIST

Partition p holds banks 8p to 8p+7. The partition is instantiated with no
parameter override, so every shared size sits in ``rtl/lds_params.vh``. The
number of atomic units per partition, ``LDS_ATOMIC_UNITS``, is 4 or 8. We
build 4, set from the first synthesis (see the size section), so banks 2j and
2j+1 share a unit. A bank takes at most one atomic every two cycles, so the peak
is 16 atomics a cycle with either 4 or 8 units. It needs every pair's atomics to
alternate between its two banks, as in a stream whose instructions take the even
and the odd banks in turn (the bench's workload run measures 16.00).

Macros, clock gates and synchronizers are reached only through wrappers:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Wrapper
     - Cell
     - Use
   * - ``lds_bank_ram``
     - fakeram7_256x32
     - one bank, single port, 8.36 x 42 um
   * - ``lds_queue_ram``
     - fakeregfile_64x64
     - two lanes of one queue, one write port with bit mask and one read port,
       8.36 x 28 um
   * - ``lds_clock_gate``
     - ICGx1_ASAP7_75t_R
     - every clock gate, test enable on ``scan_en``
   * - ``lds_sync``
     - two flops
     - every crossing of a single bit

The kit's behavioural model of fakeram7_256x32 ORs each write into the old word
and its fakeregfile_64x64 model does not match the LEF's pins, so we simulate
both macros with our own models in ``tb/models``. They write plainly, drive X on
read data while the port is not enabled, return the old word on a read during a
write, and take the fault plusargs that the BIST runs use.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 48

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``core_clk``
     - 1.0 ns, 10 ns in shift
     - everything except the ring
   * - ring
     - ``ring_clk``
     - 10 ns
     - register ring, asynchronous to the core

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 12 48

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``
     - Paths timed
   * - ``func``
     - 1.0 ns
     - 10 ns
     - 0
     - functional paths
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - scan chains, every port at 5 ns
   * - ``bist``
     - 1.0 ns
     - 10 ns
     - 0
     - BIST engines into the macros, at speed

ASAP7 has no scan flop with a reset, so every flop resets synchronously or not
at all. ``core_rst_n`` and ``ring_rst_n`` are asynchronous at the top, pass through
``lds_sync`` in their own domain and reach the partitions as registered
synchronous resets. Only control state is reset. Wide data registers are not,
because their contents are qualified by reset valids.

The core and ring domains meet in a few places only. The priority mode, the
watermarks and the underflow clear bits cross as held ring-domain words. They
change at an update edge, where the update toggle flips, and at the ring edge that
applies a ring reset, where the registered ring reset that the partitions take
falls. The toggle and that reset both cross through ``lds_sync``. ``bist_run``
crosses as its own synchronized level, and every status bit returns through
``lds_sync``.

The core loads its working configuration from the held words in three cases.

- At every core edge up to H+1 of a core reset. These loads are not qualified, so
  one of them may take a held word while it changes.
- At the core edge after the synchronized update toggle changes.
- At the core edge after the synchronized ring reset falls or rises.

Every change of a held word comes with a flip of the toggle or a fall of that
ring reset. A change near an unqualified load is therefore followed by a qualified
reload by edge H+4, before the first instruction can start at H+5. A qualified
load comes more than one core period after the change it follows, so we bound the
paths from the held words with ``set_max_delay -ignore_clock_latency`` of one core
period and ``set_false_path -hold``.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - beat taken into the port registers, the wide fields into one of three
       slots
   * - 1
     - top
     - bank decode from the port registers into the 16 x 32 match matrix of the
       two-beat input buffer
   * - 2
     - top
     - grant and pending-mask update, issue register (lane fields and
       ``issue_load`` on the first pass, grants every pass), pass tag into the tag
       pipe
   * - 3
     - partition
     - input registers, grants and lane indices every cycle, lane registers on
       ``issue_load``
   * - 4
     - partition
     - bank crossbar, macro takes address and store data, per-bank registers take
       row, opcode, d0, d1, lane and valid
   * - 5
     - partition
     - read data registered, atomic result written into the macro
   * - 6
     - partition
     - return crossbar into lane order, ``ret_data`` and ``ret_mask`` registers
   * - 7
     - top
     - returns merged per side and then finally, queue write data and mask
       register
   * - 8
     - top
     - queue macros written, the whole entry on the first pass and the served
       lanes on later passes
   * - 9
     - top
     - entry committed, count raised

A conflict-free return instruction is therefore committed 9 cycles after it is
accepted, against the 10 of the requirement. The request ports feed registers
only, so no port reaches the decode or an enable in the cycle it is sampled.
With the port registers as a third place next to the two-beat buffer, a stream of
conflict-free instructions is still taken at one a cycle. A pop takes the head entry from the
queue macros at its own edge and registers it for the operand port at the next, so
the operand is on the port two cycles after the pop is presented, against the 4 of
the requirement.

Scheduler
---------

The scheduler holds one instruction. Its one-cycle loop state is the 16-bit
pending mask, the 32-bit bank-busy vector and the 16 x 32 match matrix that was
decoded at the port. Each cycle every bank picks the first pending lane in
priority order, the picked lanes leave pending, and when pending empties the next
instruction's mask is loaded in the same cycle. The wide lane fields stay outside
this loop, in the input buffer and then in the issue register, which is loaded
once an instruction.

The priority order is a rotation of the lanes. Modes 0 and 2 rotate an ascending
order by a start lane (0, or the instruction number modulo 16), and mode 1 is
the descending order. The pick per bank is thus a 16-input rotating priority
encoder over (pending and match), which is about five gate levels. The bank-busy
vector masks banks that took an atomic in the previous cycle. With four atomic
units a pair of banks also masks one of two atomic picks.

The start of a return instruction compares the queue's committed plus reserved
entries with the watermark clamped to 1 to 64. Both are registers, and the
comparison result is a register ready at the start of the cycle, so the wide
compare stays out of the loop. After a core reset the loop starts nothing until
the working configuration has been reloaded from the ring.

Atomics
-------

Every atomic reads in its granted cycle and writes in the next, inside the bank
slice. The write takes its row, opcode and operands from per-bank registers loaded
with the read, because the lane registers may already hold the next
instruction. The scheduler keeps the bank busy for the write cycle, so a later
access always sees the written value and no bypass is needed. The atomic unit
computes all 16 opcodes, with the adder and the comparators split at bit 16 for
the packed 2x16 forms as in the reference paper on DSP instruction sets and
partitioned MAC datapaths, section 3.2.

The path from the macro's read data through the atomic unit and the write mux to
the macro's write data is one cycle. Its budget rests on the macro's typical-only
Liberty, so it is an estimate:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - clock period
     - 1,000
   * - setup uncertainty
     - -30
   * - macro clock to output, 218 ps with 10% derate
     - -240
   * - macro setup, 50 ps with 10% derate
     - -55
   * - wire from the macro pins to the unit and back
     - -25
   * - left for logic
     - 650
   * - logic budget
     - 575
   * - margin
     - 75

Launch and capture are on the same macro clock pin, so clock skew does not enter.
The store and BIST legs of the write mux come from flops and need about 50 ps of
hold at the macro. We put that delay on those legs before the mux, never after
it, so the 575 ps stays free of hold cells.

Queues
------

Each queue is eight fakeregfile_64x64 macros, macro m holding lanes 2m and 2m+1 of
every entry (bits [64m+63:64m]). A return instruction reserves the tail entry at
its start. The first pass writes the whole entry with zeros where it serves no
lane, and later passes write only their lanes through the bit mask, so dirty
entries never leak and an empty pass still commits. The pass tag (queue, entry,
first, last, return) travels with the pass in a top pipe from edge 2 to edge 9.
The count is 7 bits, and the watermark clamp keeps it at or below 64.

A pop enables the read port at its own edge with the head pointer, and the
operand register takes the macro output at the next edge. The entry was written
at least one edge before it was committed, so a queue never reads an entry in the
cycle it is written.

Ring, BIST, scan and clock gating
---------------------------------

The ring is 72 serial positions on ``ring_clk``, 36 in the top segment and 9 in
each partition. The top segment holds the control registers and the status that
the core reports, and each partition segment holds its own BIST status.

BIST runs March C- at speed on all 48 macros in parallel. The partition engine
drives its eight banks through the bank input muxes, 10 operations a word on 256
words, about 2,560 cycles. The queue engine runs March C- through both ports of
its 16 macros and then four mask steps on every word, starting from all zeros
with P the 64-bit pattern of alternate ones (0x5555...5555):

#. write ones under mask P, read P;
#. write zeros under mask not-P, read P;
#. write ones under mask not-P, read all ones;
#. write zeros under mask P, read not-P.

Each bit is thus written at least once with its mask enabled and once with it
disabled, each time with data that differs from its contents, so a mask bit stuck enabled or disabled sets
the macro's fail bit.

Every flop is a scan flop after the swap from DFF to SDFH, made after floorplan.
Chains never mix clock domains and never end on the first stage of a
synchronizer. The flop counts set the chain counts:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level and domain
     - Flops, estimate
     - Chains
     - Flops a chain
   * - partition core
     - 3,000
     - 9
     - about 335
   * - partition ring
     - 40
     - 1
     - 40
   * - top core
     - 7,300
     - 20
     - about 365
   * - top ring
     - 150
     - 1
     - 150

Every chain was to stay under 400 flops, so a shift at 100 MHz takes under 4
us. Measured on the current netlists: partition core chains 308 or 309 flops
and ring chain 27; top core chains 420 or 421 (8,417 flops against the 7,300
estimated) and ring chain 97. The top's 20 core chains are fixed by the port
list, so its chains miss the 400 aimed at by 21 flops (4.21 us a shift).

The flow stitches after global placement: a domain's flops are cut into
vertical strips of equal count, one a chain, and each strip runs north in its
west half and back south in its east half. A chain whose last flop is a
synchronizer's first stage (found through up to three levels of logic ahead of
its D pin, such as a synchronous reset's gate) ends on the flop before it
instead. At the top, neighbours on different gated trees differ by up to about
150 ps in clock arrival, so its shift paths take about 3,100 hold buffers after
the tree. Stitching each strip one clock gate at a time cut them to 557 in a
trial, but doubled the chains' wire up and down the spine and raised the
detailed router's markers in the spine's centre by half, so the top stitches by
place. Clock
gates through ``lds_clock_gate`` cover the partition lane registers, the bank
pipeline registers, the input buffer, the queue output registers and both BIST
engines.

Sizes
-----

The cell counts below are first estimates built up from the datapath widths. The
average ASAP7 cell is taken as 0.146 um2, and tree and repair add 13%. Measured at
first synthesis: see the run table.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Partition item
     - Cells
     - Note
   * - lane registers (1,216) and grant and lane index registers (40)
     - 1,260
     - flops
   * - fanout buffers from lane registers to eight banks
     - 1,200
     -
   * - bank crossbar, 8 banks x 76 bits, 16 to 1, about 12 cells a bit
     - 7,300
     -
   * - per-bank registers (8 x 81) and read data (8 x 32)
     - 900
     - flops
   * - atomic units, 8 x about 1,000
     - 8,000
     - 4,000 with four units
   * - write and BIST muxes
     - 640
     -
   * - return crossbar, 16 lanes x 32 bits, 8 to 1
     - 2,560
     -
   * - return registers
     - 530
     - flops
   * - BIST engine, ring segment, synchronizers, clock gates
     - 600
     -
   * - hold delay at 336 macro inputs, two cells each
     - 670
     -
   * - sizing and repair
     - 2,340
     -
   * - total
     - 26,000
     -

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Top item
     - Cells
     - Note
   * - input buffer, 2 x 1,347 bits with muxes
     - 4,000
     -
   * - bank decode and match matrix, two beats
     - 1,550
     -
   * - scheduler loop and start rule
     - 1,600
     -
   * - issue register with fanout to four partitions
     - 2,200
     -
   * - return merge, write data and mask register
     - 2,300
     -
   * - queue control and operand registers
     - 1,250
     -
   * - hold delay at 2,272 queue macro inputs, two cells each
     - 4,500
     -
   * - BIST engine, ring head, resets, clock gates
     - 600
     -
   * - total
     - 18,000
     -

The partition's eight atomic units are the largest item, so ``LDS_ATOMIC_UNITS``
is the lever if synthesis comes out large. The locked cell ceilings are twice
these estimates.

The first synthesis through the flow (slow corner, LVT, RVT and SLVT, no ABC
adder map) gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - ``LDS_ATOMIC_UNITS``
     - Cells
     - Cell area (um2)
   * - partition
     - 8
     - 33,403
     - 3,781
   * - partition
     - 4
     - 31,329
     - 3,557
   * - top
     - 4
     - 27,541
     - not separated from macros

Four units save only about 2,000 cells, far less than the 4,000 estimated
above, because the crossbars and their fanout buffers dominate the partition.
Four is still the setting nearest the 26,000 estimate, so we build it. Both
levels stay under their locked ceilings (52,000 and 36,000), and the partition's
outline is sized from the measured area, not from the estimate.

The partition's core area follows from 48% utilization, counting cells and
macros:

- cells 26,000 x 0.146 um2 = 3,800 um2 placed, 4,300 um2 after tree and repair;
- macros 8 x 8.36 x 42 um = 2,809 um2;
- core (4,300 + 2,809) / 0.48 = 14,810 um2;
- at 2:1, width sqrt(2 x 14,810) = 172 um and height 86 um;
- on the placement grid (0.054 um sites, 0.27 um rows), 170.1 x 86.4 um, which is
  320 rows and 14,697 um2, or 48.4%.

With a 1.08 um margin the partition block is 172.3 x 88.6 um. The top's own cells
take 18,000 x 0.146 x 1.13 = 2,970 um2 and its 16 macros 16 x 8.36 x 28 =
3,745 um2. The spine's height is set by its wiring, not by this area (see
Floorplan).

Partition pins
--------------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Inputs
     - Outputs
   * - lane fields (row, opcode, d0, d1) and ``issue_load``
     - 1,217
     -
   * - ``issue_grant`` and ``issue_lane``
     - 40
     -
   * - ``ret_data`` and ``ret_mask``
     -
     - 528
   * - BIST, ring, scan, clocks and resets
     - 20
     - 12
   * - total
     - 1,277
     - 540

All 1,817 signal pins sit on the partition's spine-facing long edge. That edge is
horizontal, and in ASAP7 M3, M5 and M7 run vertically while M2, M4, M6 and M8 run
horizontally, so pins on it go on M3 (36 nm pitch) and M5 (48 nm pitch). We place them on every fifth M3 track (0.180 um) and every fourth M5
track (0.192 um), which keeps a free track between neighbouring pins for access:

- 170.1 / 0.180 = 945 places on M3 and 170.1 / 0.192 = 886 on M5, 1,831 in all;
- 1,817 pins use 99% of them, so the edge has no room for a wider pin pitch and
  every pin must go on it;
- pins are spread evenly in lane order west to east, so each lane's 109 pins
  (row, opcode, d0, d1, return data and mask) stay within about 10.6 um, with the
  grant, lane index, BIST, ring, scan, clock and reset pins at the centre.

Floorplan
---------

The spine runs east-west across the middle of the die and holds all top logic.
Partitions 1 and 3 sit north of it at R0 and partitions 0 and 2 south of it at MX,
so every partition's port edge faces the spine and lane order runs west to east
in all four.

- die width 2 x 172.3 um partitions and a 10.8 um channel, 355.3 um;
- die height 2 x 88.6 um partitions and an 81 um spine, 258.1 um;
- die area 0.092 mm2.

Inside a partition the eight bank macros stand in a row along the edge away from
the spine, flush with the core edge. The macro's pins all lie on one long edge, so
the orientation sets which way a bank faces. Banks 2j and 2j+1 face each other
across one channel (R180 and MX), which holds both banks' registers and the pair's
shared atomic unit. The atomic operand and result nets of either bank then stay
inside the channel and never cross a macro. Both orientations mirror the macro
about its horizontal axis, which puts the address, control and clock pins at the
south end, nearest the crossbar. Neighbouring pairs abut back to back, and the
outer macros keep 6.48 um to the core's sides:

- four pairs fill the 157.1 um between the end channels, 39.3 um each;
- each pair is 2 x 8.36 um of macro and a 22.6 um channel;
- the channel's 22.6 x 40.9 um (below the macros' south ends the channel opens
  into the port band) holds the two banks' 2,900 cells or so at about half the
  row area.

The lane registers, both crossbars and the return registers fill the band along
the port edge.

Each channel is a fence (an exclusive placement region from the first full row
above the macros' south ends to the core's top), and the fence's group holds the
pair's logic: both banks' registers, the pair's atomic unit and the logic between
them.
Without fences the placer put up to 40% of a bank's read registers into the
neighbouring pair's channel, and their nets crossed the macros on M6, the only
horizontal layer above the macros, where the detailed router could not finish.
Synthesis flattens the design, so registers, clock gates and macros give their
owner by name; a logic cell takes the owner of the registers in its fan-in if
there is only one, and is shared otherwise, which keeps the 16-to-1 lane selects
in the port band. Each logic cell then moves to the side that leaves fewer of its
nets crossing a fence's edge, until no move gains, which draws the last
write-data mux ahead of each macro into its pair (``flow/partition/fences.tcl``).
Each fence takes about 1,900 cells and 250 um2 of its 942 um2 at placement
(27%), and 2,322 nets cross a fence's edge. Cells that repair and the clock tree
add inside a fence or over a macro join the nearest fence before each
legalization.

The 16 queue macros stand upright (R0 or MX, never R90, since ASAP7 is a FinFET
process with one fixed gate direction) in one row 8.64 um north of the spine's
centre, which leaves a south channel of 38.9 um and a north one of 19.5 um: the
request, pop and operand ports come up from the south edge and the south
partitions' pins face the south channel, where the spine's logic gathers, while
the north channel serves only the north partitions' pins (trial global route
overflow 1,206 units against 4,114 with the row centred; section Queue row north
of the spine's centre of ``runs/top_closure.rst``). The macros alone make 16 x 8.36 = 134 um by 28 um. They stand in two
groups of eight, A and B alternating by lane pair, packed towards the die's west
and east edges with an 88.8 um gap at the centre: each group spreads over
(355.4 - 88.8) / 16 = 16.66 um slots. Every east-west net between the two halves
passes the macro columns beside the gap, either in the two channels above and
below the row or on M6, and the number of such nets falls towards the die's
edges, so the gap puts the innermost columns where fewer nets cross: 1,756 and
1,705 nets at x 121-129 and 226-234 um, against 2,224 and 2,378 at x 148 and
208 um with the earlier 44.4 um gap, in a trial on the partition's pre-route
abstract, whose trial global route overflowed by 4,114 against 7,309 units
(``runs/top_closure.rst``, section Queue row gap). The price is that a macro no longer stands straight
above the south-edge operand pins of its lanes (up to about 50 um off for the
innermost pairs), and that the spacing between macros, 16.66 - 8.36 = 8.3 um, is
a little less than the 8.6 um that escaping a macro's 208 west-edge pins on M3
and M5 at half their tracks takes (208 / ((1/0.036 + 1/0.048) x 0.5)), so the
escape uses more than half the tracks there. The input buffer and issue register
spread along the spine under the south-edge request ports, the scheduler sits at the
centre, and the ring node sits at the west end.

Returns are merged per side, partition 0 with 1 and 2 with 3, at the lanes' own
positions, and each lane's final merge is made at its queue macros. The spine's
east-west capacity sets its height. We count the tracks that cross a north-south
cut at three places, the middle of the west partitions (x about 86 um), the
centre channel (178 um) and the middle of the east partitions (269 um). Lane i sits
at x = 6.4 + 10.63 i um in the west partitions and 189.5 + 10.63 i um in the east
ones, and lane pair m at x = 22.2 + 44.4 m um at the queue macros and the south
edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Demand (bits crossing)
     - West cut
     - Centre cut
     - East cut
   * - issue lane fields, 76 a lane, lanes whose west and east partition pins
       lie either side of the cut
     - 608 (8 lanes)
     - 1,216 (16 lanes)
     - 608 (8 lanes)
   * - grants and lane indices of the two partitions on the far side of the
       scheduler
     - 80
     - 80
     - 80
   * - return lanes, 33 a lane, between side merge and queue macros
     - 264 (8 lanes)
     - 528 (16 lanes)
     - 264 (8 lanes)
   * - operand lanes, queue macros straight above their pins
     - 0
     - 0
     - 0
   * - pops, counts, ring, BIST and reset controls
     - 40
     - 76
     - 40
   * - total demand
     - 992
     - 1,900
     - 992

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Supply (east-west tracks)
     - West cut
     - Centre cut
     - East cut
   * - spine M4 above and below the queue row, (81 - 28) um / 0.048 um, less a
       third for the spine's own cells
     - 736
     - 736
     - 736
   * - spine M6, 81 um / 0.064 um, less one track in 24 for straps
     - 1,213
     - 1,213
     - 1,213
   * - reserved third of partition M6, 2 x 86.4 um / 0.064 um / 3
     - 900
     - 900
     - 900
   * - total supply
     - 2,849
     - 2,849
     - 2,849
   * - use
     - 35%
     - 67%
     - 35%

The queue row crosses all three cuts, so its 28 um of blocked M1 to M4 is taken
out everywhere. M6 is free above it because the macros block only M1 to M4. The
centre cut at 67% has a little less margin than the 60% of the earlier two-row
arrangement, and the top's global route with no overflow is the check. Measured
at first global route: see the run table. The south-edge ports reach the spine on
M7 over partitions 0 and 2, where 2,390 request, pop and operand wires meet
2 x 172.3 / 0.064 = 5,384 vertical tracks, 44% use before the power stubs.

Partitions route M1 to M6. One M6 track in three over every partition is left
undefined in the partition's track grid, so the partition router never uses it
and the top's east-west buses have it. The partition's own straps and signals
share the other two thirds. The top routes up to M7, and M8 and M9 carry only
power.

Power
-----

Peak power is the testbench's conflict-free atomic stream to all 32 banks with
one queue written and both popped every cycle. The workload run prefills both
queues to 64 entries and then streams atomics on alternate halves of the banks to
queues A and B in turn while popping both every cycle. It ends its window of
about 120 cycles before either queue empties, with the underflow flags clear, and
prints the window's start and end. The macros count 0.9 mW (fakeram7_256x32) and
0.8 mW (fakeregfile_64x64), 32 x 0.9 + 16 x 0.8 = 41.6 mW, which is an estimate
because the macros have typical-only views. We expect about 2 W/mm2, or about
180 mW over 0.092 mm2. Measured at the first power run: see the run table.

Bumps sit on a 50 um grid over the die, VDD and VSS alternating like a
checkerboard, so each rail's nearest bumps are 71 um apart on the diagonal. On
355 x 258 um this gives 7 columns by 5 rows, 35 bumps, 18 of one rail and 17 of
the other, about 15 mA each at 180 mW and 0.7 V.

The first sign-off power run of the top (the workload window from 2477.8 to
2585 ns) measured 369.6 mW, twice the estimate. The four partitions take
219.3 mW (54.8 mW each, of which 30.0 mW in the eight bank macros), the 16 queue
macros 101.7 mW (5.6 mW each, the internal power of their Liberty view rather
than 0.8 mW) and the top's own cells 48.6 mW, of which 8.2 mW is clock. The
macro figures rest on the kit's stand-in macro views and are estimates. The top
grid below is sized for the measured 4 W/mm2, 29 mA a bump.

The top grid is an M9 and M8 mesh:

- M9 straps (2 um, the widest the rules allow) run north-south in VDD and VSS
  pairs every 6.25 um, eight pairs a bump pitch, so each bump's 16 um pad lands on
  the three straps of its own rail beneath it;
- M8 straps run east-west in the same 2 um pairs every 6.25 um;
- via stacks through M7 join the M8 straps to the partitions' M6 supply pins,
  whose columns stand 12.5 um apart, and to the spine's M6 straps (0.288 um every
  2.7 um);
- each queue macro has its own M5 straps every 1.08 um, joined to every M4
  supply bar of the macro and to the spine's M6 straps.

The partition grid is the M1 and M2 rails, M5 straps (0.12 um, one of each rail
every 2.5 um) and M6 straps (32 nm, one of each rail every 1.536 um, one partition
track in 24, and every 0.768 um over the bank macros). The M5 straps stand under
the columns of supply pins, a fifth of the pin pitch apart, so each pin feeds its
M5 strap through the via beneath it. Over the macros a second set of M5 straps
every 2.16 um joins every M4 supply bar of the macro. The top joins the pins by M7
columns found from the abstract, so the denser straps over the macros need no
symmetry about the centre line. The partition's supply pins are short M6
shapes (0.8 um) only where the top's via stacks land, every 12.5 um, and the rest
of each strap is partition grid with its own resistance. The partition's IR run
feeds the partition at those shapes only, so the drop along its straps is counted
in the partition run, and the top's run stops at the same shapes.

The drop limit is 3% per rail at 1.25 times peak power, of which at most 2% may
be inside a partition. Static drop scales with current, so at the workload's own
power the whole stack may drop 3 / 1.25 = 2.4%. The top's drop and a
partition's drop add at the partition's supply pins, and we share the limit out
as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - At workload power
     - At 1.25 times
     - mV at 0.7 V, 1.25 times
   * - top, bumps to partition pins
     - 1.8%
     - 2.25%
     - 15.8
   * - partition, pins to cells
     - 0.6%
     - 0.75%
     - 5.3
   * - sum
     - 2.4%
     - 3.0%
     - 21.0

The partition's 0.75% is well within its 2%. Our own script adds the top's drop
at each partition's supply pins to that partition's own worst drop and checks the
sum. Measured at the first IR runs: see the run table.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Path
     - Arithmetic
     - Budget
   * - request port to input buffer
     - 1,000 - 450 - 30 ps
     - 520 ps
   * - pop port to queue macro read port
     - 1,000 - 400 - 30 - 55 ps
     - 515 ps
   * - operand and ``req_ready`` registers to port
     - 1,000 - 500 - 30 ps
     - 470 ps
   * - top register to partition input register
     - 1,000 - 30 ps, split
     - 600 ps top side, 370 ps partition side
   * - partition return register to top merge register
     - 1,000 - 30 ps, split
     - 370 ps partition side, 600 ps top side
   * - one-cycle grant loop
     - 1,000 - 30 ps less flop overhead
     - one cycle, at most 25% SLVT
   * - SRAM read to atomic write
     - see Atomics
     - 575 ps of logic, estimate
   * - macro input hold
     - every corner
     - 50 ps, delay on flop outputs
   * - port registers
     - against the level's mean clock arrival
     - within 30 ps
   * - ring ports
     - 10 ns ring period
     - 5 ns each way
   * - every port in shift mode
     - 10 ns core period
     - 5 ns each way

The partition's clock insertion delay is a budget that the top's tree balances
its own port registers to, so the 600 and 370 ps split holds on both sides of the
boundary.

The partition's tree, built with clock wires estimated on M5, has a mean
insertion delay of 265.5 ps at the slow corner and 149.5 ps at the fast one
(placement parasitics, partition clock-tree record). Routed and extracted, the
same tree measured 279.9 ps and 158.1 ps (partition route record). The signed-off
partition (repaired route and flavour swaps, partition closure record) has a mean
register arrival of 271.0 ps at the slow corner and 150.8 ps at the fast one,
registers from 255.2 to 311.5 ps (slow), and its port registers within -6.3 and
+40.6 ps of the mean (sign-off: 40.6 ps at SS, 39.0 at TT, 38.8 at FF, at most
50). The top's
clock tree stage reads the routed figures from the partition's final report when
it exists, and the clock-tree figures otherwise. The top routed at this time was
balanced to the clock-tree figures, so its partitions' registers are clocked
about 14 ps (slow) and 9 ps (fast) later than its own. The partition rebuilt on
the present machine (partition closure record, rebuild) has a mean register
arrival of 274.2 ps (slow) and 152.1 ps (fast) after its first route, and port
skew 37.8 ps at sign-off. The signed-off partition of record (repair with the first route's guides,
capture-clock buffers and swaps, partition closure record) reads 282.4 ps
insertion at the slow corner at sign-off (205.2 ps TT, 161.5 ps FF), clock skew
63.5 ps, port skew 36.1 ps at SS (29.1 TT, 24.6 FF) and clock slew 27.3 ps.

The top's tree puts a buffer at most every 60 um along its nets: without it the
tree builder left register-tree nets up to 180 um long along the spine, and the
queue macros' own clock buffers on them took 93 to 141 ps. In a trial on the
rebuilt partition's routed views the top's registers arrive at 501.6 ps mean
(443.7 to 573.9 ps, slow), against 604.6 ps (519.1 to 671.9 ps) without it; the
queue macros' clock pins span 369 to 607 ps (top closure record, Buffers along
the tree's long nets).

Each partition Liberty view's setup and hold arcs are scalars taken at an 80 ps
input slew, and each data input carries that slew as its ``max_transition``, so
the top buffers the nets into the partitions (the issue stage's broadcast among
them) to the slew that the arcs assume.

We compare each level's Liberty view with the level's own timing, one corner per
session, on the routed database with its SPEF and the views SDC, for the lowest
and highest bit of every bus with 10 fF on each output. The setup arcs come from
the same paths, so they match exactly. The clock-to-output tables evaluate the
port's driver at the external load alone, while in the layout the driver also
carries its own net to the pin. Behind the partition's output buffers, about
1 fF of net, this moves those arcs by at most 2.6 ps at FF, 3.2 ps at TT and
4.4 ps at SS. We allow 10 ps on every arc, more than twice the largest of those
and a third of the 30 ps setup uncertainty, and well below the faults the check
must find: a clock driving cell counted into the model moves the arcs by 24 to
80 ps, and a view of the wrong corner moves clock-to-output by 130 to 190 ps.

Verification
------------

Malchin-LDS interface and the reference model come before the RTL. The replay
and ordering rules are checked first in Murphi (``make model``). One model covers
the messages between sequencer, scheduler, banks, queues and pops, and the other
the pipeline cycle by cycle with its tables. Both run at two lanes, two banks, two
rows and queues of two entries. They check one writer per bank per cycle, queue
data against in-order execution, commit and pop order, and deadlock with and
without the sequencer usage rule.

Each rule below was switched off in turn, and each time a model found a
counterexample. Those counterexamples are kept as testbench cases in
``tests/cases/model_*.txt``.

- An atomic granted on a bank makes that bank busy in the next cycle only, and no
  bypass is needed.
- A cycle in which the held instruction gets no grant is a stall, not a pass, and
  writes no queue entry.
- The atomic write takes its row, opcode and operands from the per-bank registers.
- The watermark is clamped to 1 to 64 before the start test.
- After a core reset no instruction starts until the working configuration has
  been reloaded.
- BIST entry discards every instruction not yet started, including one held by its
  watermark.
- A consumer that pops A and B together hangs the engine unless the return
  instructions of one queue stay within that queue's watermark of the other's.
  The hang also occurs when a plain instruction behind the held one fills the
  input buffer.

An entry popped at one edge may be reserved again at the next, because the first
pass writes it at least six edges later. To stay under five minutes a model, the
models leave out ring updates in mid-traffic, ring reset, pop underflow and the
shared atomic unit. The pipeline model also runs only two instructions and has no
LOAD or priority mode 1. Words are two bits wide, and the arithmetic of the
opcodes is checked only in the reference model (``model/lds_ref.py``).

The self-checking testbench is written from Malchin-LDS interface by someone
other than the RTL's authors, with its own reference model. It has twelve runs, ``bist_fault`` three times with a different fault:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``basic``
     - stores, loads, every opcode with packed carries across bit 15, CMPSWAP hit
       and miss, a store of zero over ones, NOP, STORE and out-of-range lanes in
       return instructions reusing dirty entries, an all-out-of-range return
       instruction followed by normal traffic
   * - ``conflict``
     - conflict-free and conflicting mixes in each priority mode, same-address
       stores and atomics within and across instructions, back-to-back atomic
       instructions with different operands on the same banks
   * - ``atomics``
     - random atomics of every opcode on few addresses
   * - ``queues``
     - both queues popped every cycle, pops of an empty queue, a pop at a commit
       edge, a paired-pop consumer under the sequencer usage rule
   * - ``watermark``
     - watermarks 0, 1, 64, 65 and 127 with pops stopped and restarted
   * - ``resets``
     - each reset alone in mid-traffic after an odd and an even number of
       updates, with and without BIST, an access in the first cycle after each,
       16 colliding stores after a core reset with mode 1 in the ring, and a core
       reset with the held ring words changing just before each of edges H to
       H+3, through an update from mode 0 to mode 3 and through a ring reset
       (also run alone as ``reset_reload``)
   * - ``ring``
     - updates in mid-traffic, read-back, the underflow clear rule
   * - ``bist``
     - BIST entry with a full queue and no pops, all 48 macros passing, then
       traffic
   * - ``bist_fault``
     - one bank with a stuck data bit, one queue macro with a mask bit stuck
       enabled and one with a coupling fault, each reporting exactly its own fail
       bit. A rise of the coupled bit in word 1 sets it in word 0, which only the
       descending read-0, write-1 element of March C- sees, and only when it runs
       down to word 0.
   * - ``workload``
     - the power window and the sustained load stream, printing the figures of
       Malchin-LDS interface and the window's start and end

Beyond the testbench, our own scripts run a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown after
reset, the ``reset_reload`` run with a monitor of the ring head's configuration
loads, flat timing across the hierarchy, the IR sum at every partition, the SLVT
share and the floorplan and scan targets. The monitor reads signals inside the
design, which the sign-off bench may not, and judges every load against the
latest resolution of its synchronizer. The sign-off command covers the rest at
both levels.

RTL freeze
----------

The RTL is frozen at commit ``20824f6``, the last one that changed ``rtl/``. At
freeze the bench covers 100% of the RTL's lines and branches at both levels (top
477 of 477 lines and 212 of 212 branches, partition 163 of 163 and 79 of 79), and
catches 28 of 30 and 20 of 20 mutants at the top and 30 of 30 and 20 of 20 at the
partition. Coverage and mutants run in CI from here on. A later change to ``rtl/``
needs a reason from a report, a review finding or a failing test, named in its
commit message.

Risks
-----

- The 1,347-bit beat fans out to four partitions while returns converge on the
  queue macros, both on a thinned M6 under a grid that may not shrink. The centre
  cut runs at 67%.
- The one-cycle grant loop at 25% SLVT, and the single-cycle atomic
  read-modify-write against typical-only macro timing.
- 1,817 pins on a 170 um partition edge, 99% of the pin places.
- The partition's clock insertion delay seen from the top, and hold at 3,616
  macro inputs, which costs cells, crowds the spine centre and could land on the
  atomic path.
- IR drop at about 2 W/mm2 from a 50 um checkerboard of bumps, with 1.8% left to
  the top.
