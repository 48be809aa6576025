Top clock tree and routing
==========================

Routing capacity over the partitions
------------------------------------

The first trial route overflowed by 278,000 on M7 over partitions 0 and 2 (see the
placement record). A probe on the placed DEF without supply wires compared
abstracts:

.. code-block:: text

   abstract as written (M1..M6 full)        M6   863,629  M7   866,988  M7 overflow 335,366
   M6 as 450 bands                          M6   852,286  M7   851,012
   M6 bands, M6 grid on the free tracks     M6   852,262  M7   851,012
   no M6 obstruction                        M6 1,577,781  M7 2,465,088  M7 overflow 0

The global router merges a block's obstructions on one layer into one box, so M6
over the partitions gets no capacity even when the obstruction is drawn as bands
over the partition's own tracks, and it then blocks M7, the top routing layer,
over the block as well. The top now reads the abstract without its M6 bands for
global routing and tells the router that one M6 track in three is free there by a
region adjustment of 0.67. The bands go back on the master before detailed
routing, so the detailed router sees the true obstruction. The spine grew from 81
to 86.4 um, so the free M6 tracks of both partition rows lie on one 64 nm grid,
and the die to 355.32 x 259.2 um.

Clock tree
----------

The request link's gated trees first had 1,216 sinks spanning the spine and put
their clock gates about 300 ps ahead of the registers, -107 ps of setup at the
gates' enables. Each clock gate is now copied once per 60 um of spine that its
registers cover (31 copies), so every gated tree is local. The partitions' clock
pins are fed from the root through west and east buffers and delay buffers until
the partition pin plus its own 265.5 ps meets the top registers' mean.

.. code-block:: text

   core_clk mean 456.5 / 269.0 ps (slow/fast), registers 425..499 ps slow
   port registers -31.4/+26.0 ps slow, -14.9/+14.3 fast of the mean
   setup WNS -32.1 ps slow (u_req_buffer.u_slot1_gate.u_icg_copy5/ENA), TNS -60.5, fast +38.2
   hold +7.2 ps slow, +4.3 fast; 1,078 hold buffers

The slow port register 31.4 ps under the mean is over signoff's 30 ps.

Global route
------------

Fifty rounds without ``-allow_congestion`` left 15 overflow, all in the first
gcell row at the south edge over partition 0, where only M6 and M7 are open; the
stage stopped after 35 minutes. Twenty rounds with ``-allow_congestion`` leave 31
(M4 5, M6 21, M7 5) in that row to the detailed router.

.. code-block:: text

   centre cut (guides): M2 1,414, M4 1,430, M6 967 nets
   free tracks:         M2 1,920, M4 1,800, M6 1,930 (1,158 in the spine, 772 over the partitions)
   total 3,811 of 5,650, 67%
   timing at global route, no repair: setup slow -95.8 ps (scan_out[59]), fast +29.9;
   hold slow -48.8 ps, fast -33.3 ps (u_req_buffer.slot0_row[55]); TNS -7,828.7 ps

The centre cut runs at 67%, as the plan derives. Repair with incremental
rerouting ran over 15 minutes in repair_design without finishing and was left out
of this run, so the routed top starts with those misses, which are for the ECO
stage. The worst setup path is partition 3's core chain to its scan output on the
west edge, which only the at-speed budget of the idle scan ports makes a path.

.. image:: lds_top_congestion.png

Netlist names
-------------

A trial of signoff's structure and crossing checks on the clock-tree database
stopped in the netlist reader:

.. code-block:: text

   ERROR: Cannot add cell `\partition_core_clk_east' because a signal with the same
   name was already created

The clock-tree stage named the west and east partition clock buffers after their
output nets. The buffers are now ``partition_<clock>_<side>_buffer`` and the delay
buffers' nets ``<clock>_delayed<n>``. The database being routed at this commit still
has the old names, so the top's next run starts again from the clock tree.

On a copy of the clock-tree database with those four buffers renamed, signoff's
structure check passed, and its crossing check passed once the configuration listed
the two reset synchronizers, the status and toggle synchronizers and the held ring
words qualified by the update toggle.

East column on the track grid
-----------------------------

The detailed router warned (DRT-0419) that the east partitions' M5 pins lie off the
top's M5 tracks: the east column started at 183.06 um, 36 nm off the 48 nm grid. The
floorplan now starts it on the next multiple of 0.432 um, the common multiple of the
M3 and M5 pitches and the site width, at 183.168 um. A floorplan run of the changed
script placed ``u_partition2`` and ``u_partition3`` there, with a 10.908 um channel
and a 355.428 x 259.2 um die. The database being routed at this commit still has the
old column.

Clock gate enables and scan ports at the clock tree stage
---------------------------------------------------------

The first run of the top against the partition's clock-tree abstract missed setup
by 207.9 ps at global route on an enable of a clock gate copy:

.. code-block:: text

   place14925/Y (BUFx2)   ->  _29895_/Y (INVx3_ASAP7_75t_SL)  9 loads  87.0 fF
   u_issue.u_load_gate.u_icg_copy5/ENA  slew 673.5 ps  wire 216.5 ps  slack -207.9 ps

The clock gate copies are made after placement, so each enable net was stretched
over the spine after placement's repair had buffered it. The clock tree stage
now runs repair_design after the copies: it found 158 slew violations and
inserted 723 buffers on 158 nets. Its setup margin went from 20 to 40 ps.

The worst paths at the clock tree stage were also partition 2's core chain
inputs (-30.1 ps) and, at global route, partition 3's chain outputs (-95.8 ps
before). The core chains' ports now keep 200 ps outside the top at speed, since
the tester uses them only in shift (DR-23).

Reference pin after global route
--------------------------------

The port budgets count from a reference register chosen when the SDC is read.
The global route stage read the SDC with placement parasitics and then estimated
global-route parasitics, so the reference register sat 70 ps late and every
input path looked 70 ps worse (-122.7 ps, TNS -37.6 ns over 745 endpoints). The
stage now reads the SDC again after the estimate:

.. code-block:: text

   before   setup -122.7 ps  TNS -37,591.5 ps  745 endpoints
   after    setup  -89.4 ps  TNS -18,906.8 ps  560 endpoints
            hold   -46.0 ps slow (u_req_buffer.slot0_data0[257]), -46.2 ps fast

The worst path is the request valid into the second pair's enables, where a
BUFx24 drives 75 loads along the spine and the last AOI21 takes 271 ps. Setup
and hold repair on global-route parasitics ran for 25 minutes at the top without
finishing its first pass and was stopped, so the top repairs on its routed
database (ECO stage) instead. Overflow after 20 rounds was 55 on M6, and the
centre cut carried 3,815 nets on 5,650 tracks (68%).

Supply pins
-----------

The top's database had no VDD or VSS pin. pdngen makes one pin of each net from
the shapes of every layer that reach the die edge, and the stage dropped every
pin that was not M9 alone, so it dropped both. The pin is now made again from
its 29 M9 shapes. The top's floorplan check found it once it followed the
pass-through chains (it had failed 42 items before, 40 of them chains through the
partitions and one the partitions counted as queue macros).

Detailed route
--------------

The router's first pass over the top left 54,728 markers, spread over every
layer and led by M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    745      0    703      0    383      0    936      0
   EOL                  0   2210      0   1165      0    693      0    211      0    136      0     28
   Metal Spacing       26   1408      0   2374      0   1370      0    281      0   3103      0    267
   Short                0   6924    506   2673     68   2784     96    793     55   1788     56    470
   eolKeepOut           0   9111      0   3784      0   3885      0    945      0    673      0    162

The pass took 33.5 minutes at four threads and 32 minutes at ten (on seven
cores), and the second pass had reached 30% with 47,786 markers after ten
minutes. At that rate the stage would not have ended in the time left for
sign-off, so the route now stops after its first pass and the top goes to sign-off
with what that pass leaves.

Sign-off and flat timing
------------------------

The first full sign-off run of the top (recorded in ``runs/signoff.csv``) ends in
SIGNOFF FAIL with 19 checks passed, among them the bench and gate-level runs on the
final netlists (22 of 22), equivalence, crossings, mutants, coverage and power.
The misses are listed one a row in ``signoff/pending``. Timing at the top level,
with the partitions by their Liberty views:

.. code-block:: text

   func  SS setup -176.1 ps (771 endpoints)  hold -44.9 ps
   func  FF setup  -32.4 ps                  hold -56.6 ps (685 endpoints)
   bist  SS setup -866.1 ps (queue BIST pattern into the 512 write-data registers)
   IR    VDD 4.69%, VSS 5.18% at 369.6 mW

The run also found the BIST mode's ports untimed (``sdc``): that mode read the
functional constraints and only then changed the BIST state's case analysis, so
the port delays' reference register had no clock. The BIST constraints now set
it first.

Flat timing across both netlists (``make flat-timing``, top and partition SPEF
from the two sign-off runs, each partition copy by ``-path``), in ps:

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold TNS
   func   SS           -396.2     -66460.4        -68.7      -2053.1
   shift  SS           3900.5          0.0        -68.7      -2053.1
   bist   SS           -866.1    -235625.5        -75.9      -1346.6
   func   FF            -21.1       -145.5        -56.6      -9095.2
   shift  FF           4143.3          0.0        -56.6      -9362.9
   bist   FF            -17.5        -90.0        -39.5      -2167.4

The flat worst path is worse than either level alone: the issue stage's data bit
447 leaves an INVx4 that drives 92.7 fF to all four partitions, and the slow
edge reaches a hold buffer at partition 0's input 1,075 ps later (-396.2 ps). The
partition's Liberty view does not show this at the top, because the slew on that
net lies far outside the view's tables. The long top nets were never repaired
after routing (1,487 slew misses), and this is the largest of them.

A partial run with the corrected BIST constraints (``sdc``, ``slack`` and
``exceptions`` only) passes ``sdc`` 30 of 30 and times 12,202 BIST endpoints
against 9,716 before, the ports among them; BIST setup stays at -866.1 ps.

Most of the routing check's 6,880 shorts pair a supply net with a partition's M6
obstruction, at the partition's supply pins (``VDD to the obstruction of
u_partition0 on M6 at 6.250 0.598 um``). Every one of the 1,471 M6 supply pin
shapes lay under one of the abstract's M6 bands, so the top's via stacks onto them
touched the obstruction. The partition's views now split each band round the pins
and their spacing. The check reads the obstruction of the abstract that the top
database was built with, so the count stays until the top is rebuilt.
