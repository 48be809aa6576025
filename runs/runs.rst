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
     - 14,333 core
     - ``partition_place.rst``
   * - top
     - detailed placement, first RTL
     - -16.8
     - n/a
     - n/a
     - n/a
     - n/a
     - 90,180 die
     - ``top_place.rst``
   * - top
     - detailed placement, queue macros off the centre cut
     - +3.0
     - 0
     - +11.6
     - 327,156 (trial)
     - n/a
     - 90,180 die
     - ``top_place.rst``
   * - partition
     - clock tree
     - +21.0
     - 0
     - +1.2
     - n/a
     - n/a
     - 14,333 core
     - ``partition_route.rst``
