Partition clock tree and routing
================================

The partition's back end from the placed database: clock tree, global route with
timing repair, and detailed route.

Clock tree
----------

The tree is LVT BUFx4, BUFx8 and BUFx12 with clock wires estimated on M5. The
bank macros' clock pins are taken off before the tree is built and hung, one
BUFx12 per macro pair, on the register tree one or two levels above the nearest
register leaf. A tap nearer the root clocked the macros 12 ps earlier but slowed a
whole branch and put the port registers 32.5 ps over the mean, so the tap stays
below the top three levels. The tree builder also clocked eight lane and bank
clock gates up to 25 ps early, and one BUFx2 ahead of each brings them into line.

.. code-block:: text

   core_clk mean 265.5 ps slow / 149.5 fast, registers 233.8-288.2 / 129.8-166.8
   port registers -10.9/+22.7 ps slow, -7.1/+17.3 fast of the mean
   macros 265-273 ps slow, 151-158 fast
   WNS +21.0 ps, TNS 0, hold WNS +1.2 ps (func, two corners)
   hold cells 1,906, of them 124 on macro inputs, none on the atomic path

The insertion delay that the top balances to is 265.5 ps at the slow corner and
149.5 ps at the fast one, from placement parasitics.

Global route
------------

The stock layer adjustment of 0.25 did not converge: 3,888 overflow after three
rounds, sitting over macro pair 1 and along the port band on M2 and M4. M6 is
already thinned to its defined tracks, so it now keeps full capacity, and M2 to M5
take 0.1. That gave no overflow at 33.4% use and 424 mm of wire.

With global-route parasitics the slack was -139 ps before repair. The worst path
ran from ``u_bank2.atomic_operand0[25]`` into the write data of bank 2: the
operand flop stood west of bank 2 and its loads east of bank 3, so the net
detoured 120 um round the pair (30.9 fF, 411 ps slew). With four atomic units the
unit of a pair sits on the far side of one of its two macros, so its operand and
result nets cross the pair. Repair and incremental routing now alternate until
setup, hold and slew hold:

.. code-block:: text

   round 1  setup -210.5 ps  hold -27.2 ps  207 slew violations
   round 2  setup   +0.1 ps  hold  +5.9 ps    8 slew violations
   round 3  setup  +20.9 ps  hold  +6.1 ps    0 slew violations

Hold cells after global route: 2,089, of them 154 on macro inputs and none on
the atomic path.

Detailed route
--------------

The router's violations by iteration were 30,083, 12,306, 11,709, then under
3,000 from the fifth, 1,069 after the ninth and 611 after the eleventh, mostly
end-of-line keep-out, shorts and spacing on M2 to M4. Each late iteration takes 6
to 10 minutes with little parallel work, so the misses sit in few places. The
cell area per 10 x 10 um bin is 58 to 74% in the port band (y 0 to 10 um) against
40 to 50% in the channels, and the band's port buffers, port registers and 1,817
pins are the likely place of the remaining M2 shorts.

The misses fell by only a fifth an iteration from the ninth on, so the run was
stopped after the eleventh and the stage now ends after twelve iterations and
leaves what remains in its DRC report. The first run with that cap was still
routing when this record was written, so no routed database exists yet.

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     10      0      4      0      0      0
   EOL                 46      0     12      0      6      0      0      0      0
   Metal Spacing       22      0     36      0     11      0      0      0      0
   Recheck             11      0      4      0      0      0      0      0      0
   Short              150      5     19      0     20      0      1      1      1
   eolKeepOut         171      0     42      0     36      0      0      0      3

Structure and crossings on the placed database
----------------------------------------------

A trial of signoff's size, structure and crossing checks on the placed database
found the unread ``ring_update`` port (the partition's ring segment holds only
status) and nine unlisted crossings, the BIST done and fail bits into the ring
segment's synchronizers. Both are now listed in the partition's configuration, and
the same checks then pass (size 31,329 synthesized cells).

Detailed route with padded crossbar cells
-----------------------------------------

For this run the cells in the box x 50 to 100 um, y 0 to 45 um got one site of
padding on each side before global routing (9,674 cells), to give the router
more room where the bank and return crossbars meet. The router's violations by
iteration (0 to 12) were:

.. code-block:: text

   31,919  14,519  13,186  5,561  4,144  3,624  3,336  2,900  2,518  2,287  1,972  1,567  1,305

The run without padding had 1,069 after the ninth iteration and 611 after the
eleventh, so the padding made the route worse (2,287 after the ninth) and is a
step back. The misses after iteration 12 sit in one column, x 64 to
76 um and y 0 to 40 um, south of the second macro pair, mostly on M2:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0     36      0      9      0      3      0
   EOL                 81      0     26      0     34      0      2      0      2
   Metal Spacing       34      0     65      0     26      0      1      0      2
   Short              246      8     57      1     62      1      5      0      3
   eolKeepOut         279      0     91      0    177      0     18      0      6

The cell area there is 49% of the area (475 um2 in 24 x 40 um), about the
average, so the column is short of routing tracks rather than of placement room:
it is where the crossbar wires of all eight banks converge. The global router,
at a layer adjustment of 0.1 on M2 to M5, shows no overflow there, so its
congestion map does not predict the miss. A trial placement at a density of 0.50
with the placer's routability mode judging congestion at an adjustment of 0.3
gave the same dark column in the congestion map (440 mm of wire against 434) and
was not routed.

Timing after the route, from extracted parasitics (final stage):

.. code-block:: text

   setup -58.7 ps (u_bank0.atomic_operand1[18]), TNS -773.9 ps
   hold  -9.0 ps
   core_clk mean 279.9 ps slow / 158.1 fast, registers 252.4 to 367.1 ps slow,
   port registers -15.0/+22.6 ps slow, -9.7/+20.0 fast of the mean

The routed insertion delay is 14.4 ps (slow) and 8.6 ps (fast) over the clock
tree stage's figure, which the top balanced to.

Repair on the routed database
-----------------------------

A repair stage on the routed database (repair_design, setup and hold on
extracted parasitics, new and resized cells legalized with the rest locked, the
wires of changed nets destroyed, then the detailed router) was tried three ways
and withdrawn:

.. code-block:: text

   incremental global route started before the repair:
     Error: net3142 9 pin not visited #guides = 203        (9,509 nets)
     Error: checkConnectivity break, net _00000_            (signal 11 in the detailed router)
   no global route before the repair:
     grt::GlobalRouter::addDirtyNet  <- odb::dbInst::swapMaster  (signal 11 in repair_timing)
   incremental start, then a full global route for new guides:
     the same pin-not-visited errors and signal 11

The repair itself took 104 cells (26 slew, 33 setup and 59 hold endpoints) and
brought setup to +1.2 ps and hold to +6.1 ps on the extracted parasitics before
the router stopped. The detailed route stage saves the router's updated guides
(``-save_guide_updates``), and the global router reads those back as degenerate
boxes (``Error2: bp.y() >= ep.y()``), which is the likely cause. The next route
should keep the global router's own guides so that the repair can follow it.
