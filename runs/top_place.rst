Top placement
=============

The top was placed three times against a trial abstract of the partition. The die
is 355.32 x 258.12 um with an 81 um spine and a 10.8 um channel between west and
east partitions.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - func WNS (ps)
     - Change after it
   * - first RTL, no repair after legalization
     - -113, -16.8 with repair
     - repair_timing kept in the placement stage
   * - RTL of 04:58
     - -55.9, -28.6 after a second repair
     - second repair after detailed placement kept
   * - RTL of 05:23, queue macros off the centre cut
     - +3.0
     - none

The grant loop has +30.7 ps, of which about 190 ps is buffering of the fanout of
the current-instruction valid flag. The request ports have +5.7 ps. The issue bus
to the partitions arrives at 466.6 ps against the 600 ps top-side budget, and the
returns at 264.2 ps. SLVT is 3.4% of the cells.

A first trial global route put its spine overflow on the two queue macros next to
the centre line (9,457 horizontal overflow in the spine). The queue macro row now
leaves a 44.4 um gap at the centre cut, and the spine's horizontal overflow fell to
351. The RTL changed between those two runs too, so this is not a clean
comparison.

The same trial route overflowed by about 278,000 on M7, all of it vertical over
partitions 0 and 2, where the 2,392 south-edge request, pop and operand nets run
north to the spine. GRT's M7 resource for the die (866,988 with the power grid
removed) equals the M7 tracks of the spine rows alone, and its congestion report
gives those gcells over the partitions a vertical capacity of 0:

.. code-block:: text

   M7              866988        390825           45.08%             0 /  6 / 335366
   comment: capacity:0 usage:4 overflow:4
   bbox = (241.6800, 22.2300) - (242.2500, 22.8000) on Layer -

The abstract used then obstructed all of M1 to M6 over the partition. The routed
record follows what was done about it.
