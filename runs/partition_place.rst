Partition placement
===================

The first placement of ``lds_partition`` with four atomic units and the floorplan
of the plan: a core of 170.10 x 84.24 um (aspect 2.02), the eight bank macros in
back-to-back pairs along the north edge, 1,817 pins on M3 and M5 along the south
edge in lane order, and every third M6 track left out of the track grid.

The width is set by the pins, not by the area. The 1,817 pins need 1,821 slots
at every fifth M3 track and every fourth M5 track, so the core cannot be
narrower. The height was taken from the measured cell area to reach 48% and
rounded to eight rows, so the macros' pins land on M4 tracks. Placed
utilization is 46.8%.

Timing at the slow corner with ideal clocks and placement parasitics:

.. code-block:: text

   func   worst slack max 28.28   tns max 0.00   worst slack min 8.97
   bist   worst slack max 28.28   tns max 0.00
   shift  worst slack max 4628

The worst path is the core reset from the port into the synchronous resets of the
bank registers. The atomic path (read data of bank 3 through the unit shared with
bank 2 into its write data) has +30.5 ps, the grant registers to the macro
address +92.8 ps and the return crossbar +355 ps. SLVT is 7.5% of the cells. A
trial global route had no overflow.

The floorplan check passed and was seen to fail on a database with one pin moved
to the north edge. ``signoff --early`` on this database gave SIGNOFF PARTIAL with
lock, taps, constrained, exceptions and sdc passing, after the partition's own
port budgets were added to its configuration (the first run failed sdc because
no ``[[timing.port]]`` entry covered the partition's ports).
