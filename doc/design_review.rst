Malchin-LDS design review
=========================

The table is the result of reviewing the plan against the requirements, and
every later change to the architecture gets a row of its own. Bench runs are
named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A return instruction with lanes 0 to 7 LOAD and the rest NOP or out of
       range writes only those lanes, so lanes 8 to 15 keep the entry's old data,
       and an instruction with no in-range lane never commits and blocks its
       queue.
     - high
     - The first pass writes the whole entry with zeros where it serves no lane,
       an instruction with no active lane takes one empty pass, and STORE lanes
       return 0.
     - ``+test=basic``
   * - DR-2
     - The configuration update is a toggle, so a ring reset after an odd number
       of updates loads the defaults while after an even number it goes unseen,
       and ``bist_run`` carried with the held words can survive a reset.
     - high
     - ``bist_run`` crosses as its own level and starts BIST only on a rise seen
       outside core reset. Both resets re-arm the update detector, the core
       reloads at the end of core reset and follows the defaults after ring
       reset.
     - ``+test=resets``
   * - DR-3
     - A watermark of 100 lets the 65th reservation overwrite the oldest entry,
       and a watermark of 0 stops every return instruction and hangs the link.
     - high
     - The watermark register has 7 bits and the core uses it clamped to 1 to
       64.
     - ``+test=watermark``
   * - DR-4
     - With queue A full, no pops and a 65th return instruction waiting, BIST
       entry waits for a drain that never comes.
     - medium
     - BIST entry discards instructions not yet started, lets the started one
       finish and empties both queues.
     - ``+test=bist``
   * - DR-5
     - The kit's bank macro model ORs each write into the old word, so a store of
       0 over ones leaves ones and March C- fails on every bank.
     - high
     - Own models of both macros with a plain write, X on read data while not
       enabled and the old word on a read during a write.
     - ``+test=basic``, ``+test=bist``, and BIST on the final netlists
   * - DR-6
     - Back-to-back atomic instructions on banks 0 to 15 run at one every two
       cycles, so the peak of 16 atomics a cycle and the latency figure depend on
       how conflict-free is defined.
     - medium
     - Conflict-free excludes banks made busy by the previous instruction's
       atomics. The peak atomic stream alternates halves of the banks.
     - ``+test=workload``
   * - DR-7
     - Writing one queue and popping both every cycle drains the other queue in
       64 cycles, after which pops underflow and the power window is undefined.
     - medium
     - Prefill both queues, stream to A and B in turn, and end the window of
       about 120 cycles before either empties, with the underflow flags clear.
     - ``+test=workload`` and the power run on its window
   * - DR-8
     - An atomic in an instruction's last pass computes its write after the lane
       registers may already hold the next instruction's operands.
     - medium
     - The write takes row, opcode and operands from per-bank registers loaded
       with the read.
     - ``+test=conflict`` and the pipeline model
   * - DR-9
     - At the spine's centre cut about 2,400 tracks of demand meet about 2,100
       of supply in a 50 um spine.
     - high
     - Spine 80 um tall, returns merged per side before the centre. The queue
       macros' arrangement is replaced under DR-15.
     - top global route without overflow, congestion at the centre cut in the
       run record
   * - DR-10
     - With each rail's bumps 71 um apart at about 2 W/mm2, the top alone drops
       about 3%, far above the 1.0% first planned for it.
     - high
     - Limit shared as 1.8% top and 0.6% partition at workload power, wide M8
       and M9 straps under every bump, each bump fed as a 16 um pad.
     - IR at both levels and the IR sum script
   * - DR-11
     - The first IR limits of 2.4% top and 1.6% partition add to 5% at 1.25
       times peak power, because the two runs meet at the partition pins.
     - medium
     - Limits of 1.8% and 0.6%, which add to 2.4%, or 3.0% at 1.25 times.
     - IR sum script
   * - DR-12
     - The locked cell ceilings let synthesis reach three times an estimate
       before the size check fails.
     - medium
     - None. The ceiling is twice the estimate because synthesis settings alone
       move the count by half, and utilization and die area bound the size.
     - cell counts at first synthesis of each level with ``LDS_ATOMIC_UNITS``
   * - DR-13
     - Hold repair at the bank macros' write data puts about 100 ps on the
       single-cycle atomic path at the slow corner.
     - medium
     - Atomic logic budgeted at 575 ps, hold delay on the flop-fed legs of the
       write mux, macro clock pins placed to ease hold.
     - routed timing of the atomic path, hold cell count at macro inputs
   * - DR-14
     - With priority mode 1 in the ring and a core reset, 16 STOREs to address 0
       are granted before the configuration reload, so mode 0 applies and the
       word holds 15 instead of 0. A retained watermark of 1 can be overrun the
       same way.
     - high
     - After core reset no instruction starts until the working configuration
       has been reloaded. The input buffer may accept meanwhile.
     - ``+test=resets`` and the pipeline model
   * - DR-15
     - Queue macros turned R90 cannot be built in a FinFET process with a fixed
       gate direction.
     - high
     - The 16 queue macros stand upright (R0 or MX) in one row at the spine
       centre, spread one to each sixteenth of the die width. The centre cut is
       recomputed at 67% use.
     - floorplan check of macro orientation, top global route at the centre cut
   * - DR-16
     - When a whole partition M6 strap is a supply pin, the drop along it is
       counted in neither IR run.
     - medium
     - Partition supply pins are short M6 shapes where the top's via stacks
       land, the rest of each strap stays partition grid, and the partition run
       is fed only at those shapes.
     - partition IR run and the IR sum script
   * - DR-17
     - With watermarks of 1, LOAD to A, LOAD to A, LOAD to B and a consumer that
       pops A and B together, the second LOAD to A blocks the LOAD to B and the
       engine hangs.
     - high
     - The sequencer usage rule of Malchin-LDS interface limits the unpopped
       entries sent for one queue ahead of a needed entry of the other to that
       queue's watermark.
     - ``+test=queues`` with a paired-pop consumer, and the message model's
       deadlock check
   * - DR-18
     - March C- writes full words, so a queue macro's write mask is never tested.
     - medium
     - The queue engine adds four masked write and read steps with a pattern and
       its complement.
     - ``+test=bist_fault`` with a mask bit stuck enabled
   * - DR-19
     - A ring update that writes 0 into an underflow position erases a flag that
       was never read.
     - medium
     - An update clears an underflow flag only where its chain bit is 1, and a
       new underflow at the same edge wins.
     - ``+test=ring``
   * - DR-20
     - With four atomic units a pair's shared unit sits beside one of its two
       macros, so the other macro's read data and write data cross the pair. At
       global route an operand net detoured 120 um round the pair and the atomic
       path missed by 139 ps.
     - medium
     - Routing lost it (-58.7 ps on 37 endpoints after detailed routing), so the
       floorplan changed: banks 2j and 2j+1 face each other across one channel
       (R180 and MX) that holds both banks' registers and the pair's atomic
       unit, and neighbouring pairs stand back to back.
     - partition closure record, atomic path group in the timing reports
   * - DR-21
     - The abstract's M6 obstruction made the global router give M6 and M7 no
       capacity over the partitions, so the 2,392 south-edge nets overflowed by
       about 335,000 on M7.
     - high
     - The top routes globally against an abstract without the M6 bands, with
       one M6 track in three declared free by a region adjustment (replaced by
       DR-26), and puts the bands back before detailed routing. The spine is 86.4 um so both rows'
       free tracks share one grid.
     - top global route record (overflow 31, centre cut 67%)
   * - DR-22
     - Queue macros on the centre line took M4 at the busiest cut, 9,457
       horizontal overflow in the spine.
     - medium
     - The row of 16 upright queue macros leaves a 44.4 um gap at the centre cut.
     - top global route record
   * - DR-23
     - The core chains' scan ports held half a core period outside at speed,
       so the east partitions' pass-through chains, which cross the die to
       the west edge, missed setup by 96 ps at the scan output and 30 ps at
       the scan input.
     - low
     - The tester drives and reads the core chains only in shift, so at speed
       their ports keep 200 ps outside the top and the rest of the cycle for
       the crossing. In shift every port keeps 5 ns.
     - top timing reports, func and bist modes
   * - DR-24
     - At the top's sign-off, functional setup missed by -176.1 ps at SS over
       771 endpoints. ``req_valid``, with about 520 ps of its cycle left inside
       the top, ran through the accept decode into the input buffer's pair
       enables and slot clock gate enables along the spine, a BUFx24 driving 75
       loads on the way.
     - high
     - Every request input goes straight into a port register, and the wide
       fields into one of three slots whose clock gates take ``req_ready`` and
       a registered pointer only. Decode, buffer loads and the next
       ``req_ready`` come from the port registers one edge later, and
       ``req_ready`` counts only beats taken at earlier edges. The port
       registers are a third place beside the two-beat buffer, so a stream is
       still taken at one instruction a cycle. Request latency grows from 8 to
       9 cycles.
     - ``+test=workload`` (latency 9, 16.00 dwords a cycle), the ``req_ready``
       rule checked in every run, ``+test=watermark`` and ``+test=queues`` with
       all three places full, top timing reports in func mode
   * - DR-25
     - In bist mode setup missed by -866.1 ps at SS over 661 endpoints. One
       element register of the queue engine decoded the write pattern and the
       write strobe that selected it, which drove the 512 write-data registers
       of the return merge next to the 16 queue macros across the 355 um die.
       The leg is constant in func mode, so the flow's repair never saw it.
       Timed again on the same database, the mask leg misses by -160.0 ps, the
       address leg by -67.2 ps and the compare leg from the expected-pattern
       register through 1,024 compare bits into the fail bits by -39.8 ps.
     - high
     - Each pair of queue macros (A m and B m) counts the element number in a
       register of its own, from the engine's restart and advance signals, and
       makes its write data, lane mask, pattern select and expected read
       pattern from it. The merge selects the pattern by that pair's state for
       the whole run, so the write strobe drives only the address and the
       enables. Fail bits and done follow the same cycles as before.
     - ``+test=bist``, the three ``+test=bist_fault`` runs, top timing reports
       in bist mode
   * - DR-26
     - The region adjustment of DR-21 underflowed. On every M6 gcell edge over a
       partition whose capacity the grid's own M6 shapes had already taken, the
       global router subtracted the adjustment from zero (GRT-0113, 903 edges)
       and left the edge 65,531 tracks: M6 over the partitions had 40,152,846
       tracks of capacity against 1,257,473 on the layer. The global route
       passed with 276 overflowed edges, the detailed router met the true
       obstruction and stood at 110,717 violations after its first iteration.
     - high
     - The partition's M6 bands stand as the top's own obstructions during
       global routing, where the router counts each band's tracks (M6
       691,735), and move to the master before detailed routing. The global
       route now shows the south port rows as they are.
     - top closure record (global route with the bands as obstructions)
   * - DR-27
     - 240 of the 2,392 south pins stood under the partition grid's M7 straps,
       which start 0.57 um above the die edge, so each had to jog sideways
       below a strap, where the partition leaves only one M6 track in three.
     - medium
     - The south pins keep off each strap column, widened by the M7 spacing,
       and spread evenly over the free tracks of their lane's span. In a trial
       global route of the same placement stage (two rip-up rounds), overflow
       fell from 2,541 to 908 edges.
     - top closure record (pins and strap columns)
   * - DR-28
     - The partition abstract's M6 bands are 0.096 um tall, so a detailed router
       spaces them as wide metal (0.072 um by the layer's spacing table) and
       the top's wire on a free track, 0.032 um from each band, breaks it: the
       free third of M6 over the partitions was not usable as drawn.
     - high
     - The bands carry DESIGNRULEWIDTH 0.032 in the abstract and on the
       master's boxes in the top's detailed route, since each band covers only
       minimum-width wires on the partition's own tracks.
     - top closure record (abstract bands and detailed-route probe)
   * - DR-29
     - The return merge ORs each bit of the four partitions' returns. Synthesis
       folded the per-side merges of its source into one gate a bit, and the
       placer put that gate on one side, so each bit of the other side's two
       partitions crossed the spine's centre on its own: in the placed top,
       1,019 of the 3,150 nets with pins on both sides of the centre line came
       straight from the partitions' return pins, beside the issue stage's
       1,193.
     - high
     - The side merges are kept as nets of their own (a keep attribute on
       ``west_data``, ``east_data``, ``west_mask`` and ``east_mask``), which
       leaves function unchanged. With the same flow, 19 partition return
       nets cross the centre and each bit's side merge crosses once (2,557
       nets in all); the centre cut of a global route fell from 4,078 to
       3,322 nets, and one at the
       detailed router's measured capacities from 25,566 to 8,641 units of
       overflow. Bench, coverage and mutants passed on the change.
     - top closure record (return merge per side)
