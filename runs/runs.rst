Runs
====

Every run that decided something, newest last. Slack is at the slow corner in
``func`` unless a row says otherwise, in ps; hold is the worst hold slack at the
stage's own corners. Overflow is global-route overflow, and DRC the router's
count. Area is the cell area (partition) or die area (top). The record of each
run named in the last column is in this folder.

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 8 8 10 8 12 14

   * - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - partition
     - synthesis, 8 atomic units
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,781 cells
     - ``atomic_units.rst``
   * - partition
     - synthesis, 4 atomic units
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,557 cells
     - ``atomic_units.rst``
   * - partition
     - detailed placement
     - +28.3
     - 0
     - +9.0
     - 0 (trial)
     - n/a
     - 14,329 core
     - ``partition_place.rst``
   * - top
     - detailed placement, first RTL
     - -16.8
     - n/a
     - n/a
     - n/a
     - n/a
     - 91,715 die
     - ``top_place.rst``
   * - top
     - detailed placement, queue macros off the centre cut
     - +3.0
     - 0
     - +11.6
     - 327,156 (trial)
     - n/a
     - 91,715 die
     - ``top_place.rst``
   * - partition
     - clock tree
     - +21.0
     - 0
     - +1.2
     - n/a
     - n/a
     - 14,329 core
     - ``partition_route.rst``
   * - partition
     - global route, adjustment 0.25
     - n/a
     - n/a
     - n/a
     - 3,888 after 3 rounds, stopped
     - n/a
     - 14,329 core
     - ``partition_route.rst``
   * - partition
     - global route, M6 full and M2 to M5 at 0.1, three repair rounds
     - +20.9
     - 0
     - +6.1
     - 0
     - n/a
     - 14,329 core
     - ``partition_route.rst``
   * - partition
     - detailed route, stopped after iteration 11
     - n/a
     - n/a
     - n/a
     - 0
     - 611
     - 14,329 core
     - ``partition_route.rst``
   * - top
     - trial global route, abstract without M6 bands, 86.4 um spine
     - n/a
     - n/a
     - n/a
     - 1,765 after 2 rounds
     - n/a
     - 92,099 die
     - ``top_route.rst``
   * - top
     - clock tree
     - -32.1
     - -60.5
     - +4.3 (fast)
     - n/a
     - n/a
     - 92,099 die
     - ``top_route.rst``
   * - top
     - global route, 20 rounds, no repair
     - -95.8
     - -7,828.7
     - -48.8
     - 31
     - n/a
     - 92,099 die
     - ``top_route.rst``
