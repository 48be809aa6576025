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
   * - partition
     - detailed route, crossbar cells padded, 13 iterations
     - -58.7
     - -773.9
     - -9.0 (fast)
     - 0
     - 1,305
     - 4,132 cells
     - ``partition_route.rst``
   * - partition
     - placement at density 0.50, routability at 0.3, global route (trial, not routed)
     - +20.0
     - 0
     - +6.1
     - 0
     - n/a
     - n/a
     - ``partition_route.rst``
   * - partition
     - repair on the routed database (three tries, router stopped)
     - +1.2 (repaired, never routed)
     - 0
     - +6.1
     - n/a
     - n/a
     - n/a
     - ``partition_route.rst``
   * - partition
     - full sign-off, SIGNOFF FAIL (7 checks)
     - -58.7
     - -745
     - -9.0 (FF)
     - n/a
     - 1,305
     - 14,883 die
     - ``partition_route.rst``, ``signoff.csv``
   * - top
     - clock tree with repair_design after the gate copies, margin 40
     - -18.4
     - -319.4
     - +3.4
     - n/a
     - n/a
     - 92,127 die
     - ``top_route.rst``
   * - top
     - global route, SDC read again after the estimate
     - -89.4
     - -18,906.8
     - -46.2
     - 55
     - n/a
     - 92,127 die
     - ``top_route.rst``
   * - top
     - detailed route, iterations 0 and 1
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,698
     - 92,127 die
     - ``top_route.rst``
   * - top
     - full sign-off, SIGNOFF FAIL (10 checks)
     - -176.1
     - -55,510
     - -56.6 (FF)
     - n/a
     - 30,698
     - 92,127 die
     - ``top_route.rst``, ``signoff.csv``
   * - both
     - flat timing, func SS / FF
     - -396.2
     - -66,460.4
     - -68.7 (SS)
     - n/a
     - n/a
     - n/a
     - ``top_route.rst``
   * - partition
     - global route, pairs facing one channel, routed-demand capacities
     - -4.7
     - -4.7
     - +6.0
     - 368
     - n/a
     - 14,329 core
     - ``partition_closure.rst``
   * - partition
     - detailed route, stopped after iteration 35 (no database)
     - n/a
     - n/a
     - n/a
     - n/a
     - 69 (28 at best)
     - 14,329 core
     - ``partition_closure.rst``
   * - partition
     - detailed route stopped after iteration 8, final, sign-off trial (FAIL)
     - -61.6
     - -66.1
     - +1.6 (FF)
     - n/a
     - 154
     - 14,329 core
     - ``partition_closure.rst``
   * - partition
     - centre-channel floorplan, detailed route stopped after iteration 7
     - n/a
     - n/a
     - n/a
     - 191
     - 454
     - 14,329 core
     - ``partition_closure.rst``
   * - top
     - global route trial against the first pass's partition views
     - -112.7
     - -679.0
     - -20.3 (FF)
     - 326
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - partition
     - global route, pair fences by netlist nearness (stopped)
     - n/a
     - n/a
     - n/a
     - 83,488
     - n/a
     - 14,329 core
     - ``partition_closure.rst``
   * - partition
     - global route, pair fences by fan-in and cut, two repair rounds
     - -125.3
     - -125.3
     - +6.2
     - 95
     - n/a
     - 14,329 core
     - ``partition_closure.rst``
   * - partition
     - detailed route to convergence, 21 iterations, 84 min
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 14,329 core
     - ``partition_closure.rst``
   * - partition
     - repair by flavour swaps (5 cells), final, full sign-off (recorded)
     - -16.6
     - -16.6
     - +2.2 (FF)
     - n/a
     - 0
     - 14,329 core
     - ``partition_closure.rst``, ``signoff.csv``
   * - top
     - global route trial against the capped route's partition views
     - -132.3
     - -5,091.9
     - -76.6 (not repaired)
     - 276
     - 110,717 (iteration 0)
     - 92,127 die
     - ``top_closure.rst``
   * - partition
     - repair with 1,188 new or resized cells (slew margin 40%), second full route (23 passes, 69 min)
     - -33.6 (extracted, before swaps)
     - n/a
     - -11.5 (FF)
     - n/a
     - 0
     - 14,329 core
     - ``partition_closure.rst``
   * - partition
     - flavour swaps (96 faster, 1 clock leaf, 13 slower), final, full sign-off (recorded), SIGNOFF PASS
     - +1.5
     - 0
     - +1.5 (FF)
     - n/a
     - 0
     - 14,329 core
     - ``partition_closure.rst``, ``signoff.csv``
   * - top
     - global route with the partitions' M6 bands as obstructions, against the capped route's views
     - -110.2
     - -976.4
     - not repaired
     - 1,362
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - the same with the south pins off the M7 strap columns, placed again
     - -74.0
     - -421.5
     - -112.5 (not repaired)
     - 292
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - global route against the signed-off partition's views (8 threads)
     - -40.7
     - -1,568.9
     - -23.3 (not repaired)
     - 288
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - the same with pins off the die's corners and banded M6 at minimum-width spacing
     - -36.7
     - -448.1
     - -39.6 (not repaired)
     - 170
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - trial: placement and global route at the detailed router's measured capacities (M2 0.45, M3 0.35, M4 0.1, M5 0.3); stopped in repair
     - -574.2 (before repair)
     - -123,078.8
     - not repaired
     - 66,988
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - trial: the same with one site of padding each side of every cell; stopped in repair
     - n/a
     - -347,384.5
     - not repaired
     - 97,322
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - return merge's side merges kept (DR-29), through global route
     - -73.8
     - -2,917.2
     - -22.1 (FF, not repaired)
     - 285
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - detailed route of that global route, stopped by hand in iteration 8 (not converged, no database)
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,477
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - trial: partial placement blockage of 30% over the spine's centre; stopped in detailed placement
     - -84.8 (global place)
     - -1,503.5
     - n/a
     - n/a
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - partition
     - trial: incremental repair on the signed-off route (80 hold buffers, one untouched net dropped)
     - n/a
     - n/a
     - n/a
     - n/a
     - 45
     - 14,329 core
     - ``partition_closure.rst``
   * - top
     - placement density 0.33, through global route
     - -7.8
     - -19.8
     - -17.9 (FF, not repaired)
     - 271
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - placement density 0.33, detailed route stopped in iteration 10 without a database
     - n/a
     - n/a
     - n/a
     - 271
     - 6,797 (iteration 9)
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - trial: placement density 0.25, through a two-round trial global route at the measured capacities
     - -119.9 (detail place)
     - -5,524.9
     - n/a
     - 2,506 (trial capacities)
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - trial: issue lane-field registers held to the north channel, through a two-round trial global route at the measured capacities
     - -12.0 (detail place)
     - -28.1
     - n/a
     - 12,353 (trial capacities)
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - placement density 0.33, detailed route stopped after iteration 12, repair by swaps, final, GDS and sign-off (not recorded): SIGNOFF FAIL, 19 passed
     - -40.0 (func), -52.9 (bist)
     - -219.2 (func)
     - -15.3 (func, FF); -57.7 (shift and bist, FF)
     - 271
     - 3,451 at the router; 858 DRC; 292 LVS shorts
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - trial: scan chains stitched one clock gate at a time, queue macro hold guard of 55 ps in every mode; detailed route stopped after iteration 6 (not kept)
     - -36.3 (global route)
     - -219.0 (global route)
     - 3,238 hold buffers after the tree (4,967)
     - 280; 4,019 (trial capacities)
     - 13,615 at iteration 6 (8,489 in the last build)
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - trial: east queue macros mirrored (MY), through a two-round trial global route at the measured capacities (three threads; not kept)
     - +42.2 (detail place)
     - 0.0
     - n/a
     - 5,299 (trial capacities)
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - trial: queue row gap 44.4 against 88.8 um, placed on a trial abstract of the partition (scan-stage database), two-round trial global route at the partition's layer adjustments (the flow takes 88.8)
     - +41.3 / +41.7 (detail place)
     - 0.0 / 0.0
     - n/a
     - 7,309 / 4,114 (trial capacities)
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - trial on the same abstract: queue row 8.64 um north of the spine's centre (the flow takes it), through the tree, global route and the detailed router's first two iterations at six threads; the centred row's arm in brackets
     - +41.4 (detail place)
     - 0.0 (detail place)
     - 1,823 hold buffers after the tree (4,110)
     - 1,206 trial capacities (4,114); 6 at global route (23)
     - 51,258 after iteration 0 (78,086), 21,513 after iteration 1 (45,070)
     - 92,127 die
     - ``top_closure.rst``
   * - partition
     - rebuild: repair on the extraction (global route in the session, 289 new or resized cells), second full route to 0 markers in 33 iterations, flavour swaps, final; full sign-off run, recorded (SIGNOFF FAIL, 62 slew pins)
     - -42.2
     - -173.5
     - +2.7 (FF)
     - 78 (first global route)
     - 0
     - 4,226.5
     - ``partition_closure.rst``
   * - partition
     - global route with only new and resized cells legalized after each repair round (full legalization in brackets; same clock-tree database)
     - -68.2 (-234.3)
     - -1,867.8 (-8,524.5)
     - +6.1 (-0.6)
     - 78 before repair
     - n/a
     - n/a
     - ``partition_closure.rst``
   * - top
     - trial on views of the rebuilt partition's first detailed route, gap 88.8 um and northern queue row, six threads: tree, global route, detailed route (iterations 0-3 when recorded)
     - -6.3 (global route, after repair)
     - -15.3
     - 6,500 hold buffers after the tree; -14.8 at global route
     - 286 (south pins' M6 jogs)
     - 46,266, 19,033, 17,118, 6,045 after iterations 0-3
     - 92,127 die
     - ``top_closure.rst``
   * - partition
     - detailed route of the global route with only new and resized cells legalized, extracted in a session of its own (no repair yet); the earlier global route's first route in brackets
     - -70.8 (-246.9)
     - -1,372.9
     - +4.9 (+3.9)
     - n/a
     - 0 after 12 iterations (27)
     - n/a
     - ``partition_closure.rst``
   * - top
     - trial on the rebuilt partition's routed views: tree with buffers every 60 um at most, then global route (the flow takes it); stock tree in brackets
     - -179.8 before the global route's repair (-148.5)
     - -3,635.0 (-5,356.8)
     - 2,510 hold buffers after the tree (6,500)
     - 175 (286)
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - partition
     - repair with the first route's guides (scripts at 2dc20e9), tune, sign-off (recorded then): setup, hold at FF, slew pins
     - -9.5
     - -34.5
     - +5.5
     - 2 slew pins
     - 0
     - 14,883 die
     - ``partition_closure.rst``
   * - partition
     - the same route, tune with capture-clock and driver swaps (3be81bc), sign-off (recorded then)
     - -0.075
     - -0.075
     - +5.1
     - 2 slew pins at SS
     - 0
     - 14,883 die
     - ``partition_closure.rst``
   * - partition
     - the same route, capture swaps judged by the margin's shortfall (0c5a361), sign-off recorded: SIGNOFF OPEN, 26 passed
     - -0.556
     - -0.556
     - +3.8
     - 2 slew pins at SS
     - 0
     - 14,883 die
     - ``partition_closure.rst``
   * - top
     - tree trials on the 88.8 um trial's placement: queue macro taps by arrival (hold cells in the database 5,939 -> 5,797; write-data hold cells 672 -> 384)
     - n/a
     - -2,625.2 at the tree (-2,905.5)
     - 5,797 hold cells
     - n/a
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - top
     - ``make`` to global route on the repaired partition's views (2dc20e9), eight threads; the same again on the next views gave the same figures
     - -6.2 after repair (-172.1 before)
     - -27.3
     - -16.2 SS / -16.4 FF
     - 171
     - n/a
     - 92,127 die
     - ``top_closure.rst``
   * - partition
     - the same first route, repair with capture buffers and slew repeaters (ff0ab2c), sign-off recorded: SIGNOFF PASS, 28 passed
     - +5.66
     - 0
     - +4.5 FF
     - 0
     - 0
     - 14,883 die
     - ``partition_closure.rst``
   * - top
     - tree and global route from the last build's placement with the scan chains reordered by leaf after the tree (d88d2db), six threads, trial
     - -12.4 after repair (-150.7 before)
     - -15.4
     - -10.0 SS / -13.5 FF; 3,931 hold cells (6,194)
     - 164
     - n/a
     - 92,127 die
     - ``top_closure.rst``
