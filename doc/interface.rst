Malchin-LDS interface
=====================

Malchin-LDS is the 32 KB local data share of one VLIW compute engine. The
sequencer sends it one LDS instruction of 16 lanes a cycle. The top level
(``lds_top``) spreads the lanes over 32 dword-interleaved banks, replays lanes
that collide on a bank, and appends each instruction's results in lane order to
result queue A or B, which the ALU slots pop as 512-bit operands. The banks, the
atomic units and both crossbars sit in four identical partitions
(``u_partition0`` to ``u_partition3`` of ``lds_partition``). Partition p holds
banks 8p to 8p+7, and local bank b of partition p is global bank 8p+b. A register
ring on its own clock sets the replay priority and the queue watermarks and runs
memory BIST.

This document fixes everything that is seen at the ports and in the ring
registers of both levels. Malchin-LDS plan gives the reasons, the floorplan and
the budgets.

Conventions
-----------

Every core-domain input is sampled at the rising edge of ``core_clk``, and every
output is a register that changes just after a rising edge. A cycle is the time
between two rising edges. We say that a signal is high "at edge E" when it is high
in the cycle that ends at E, and that a register "rises at edge E" when its new
value is seen in the cycle that starts at E. The ring ports follow the same
convention on ``ring_clk``.

Edges within one instruction are numbered from its accepting edge (edge 0). A
pass is one edge of grants for one instruction, and an instruction starts at the
edge of its first pass.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0 ns (10 ns in scan shift)
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - asynchronous active-low resets, each synchronized in its own domain
   * - ``req_valid``
     - in
     - 1
     - a beat is offered
   * - ``req_ready``
     - out
     - 1
     - the beat is taken at this edge if ``req_valid`` is high (register)
   * - ``req_queue``
     - in
     - 1
     - result queue, 0 for A and 1 for B
   * - ``req_return``
     - in
     - 1
     - 1 appends one entry to the queue named by ``req_queue``
   * - ``req_addr``
     - in
     - 256
     - lane i dword address at [16i+15:16i]
   * - ``req_op``
     - in
     - 64
     - lane i opcode at [4i+3:4i]
   * - ``req_data0``, ``req_data1``
     - in
     - 512 each
     - lane i operands d0 and d1 at [32i+31:32i]
   * - ``pop_a``, ``pop_b``
     - in
     - 1 each
     - pop the head entry of queue A or B
   * - ``opa_valid``, ``opb_valid``
     - out
     - 1 each
     - a popped entry is on the data port in this cycle
   * - ``opa_data``, ``opb_data``
     - out
     - 512 each
     - popped entry, lane i at [32i+31:32i]
   * - ``opa_count``, ``opb_count``
     - out
     - 7 each
     - committed entries not yet popped, 0 to 64
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1 each
     - ring controls, ``ring_clk`` domain
   * - ``ring_sdi``
     - in
     - 1
     - ring serial data in
   * - ``ring_sdo``
     - out
     - 1
     - ring serial data out (register)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional and BIST operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 61 each
     - scan chains (see Scan)

The data ports ``opa_data`` and ``opb_data`` carry no defined value while their
valid is low.

Request link
------------

A beat is transferred at every edge where ``req_valid`` and ``req_ready`` are
both high. ``req_ready`` does not depend on ``req_valid`` in the same cycle, and
the sequencer may change or withdraw a beat that has not been taken. A beat is
one instruction, and instructions are numbered k = 0, 1, 2 and so on in the order
they are accepted after core reset ends.

Every request input is sampled by a port register. The top holds up to three
accepted instructions that have not started, one in the port registers and two in
a two-beat input buffer behind them. ``req_ready`` in the cycle after edge E is
low when two or more instructions accepted before edge E have not started by edge
E, and otherwise high, except during core reset and BIST. A beat accepted at edge
E itself is not counted. A stream of conflict-free instructions is therefore
accepted at one a cycle with ``req_ready`` held high.

Addresses, lanes and opcodes
----------------------------

A lane's 16-bit dword address selects bank address[4:0] and row address[12:5].
A lane is active when its opcode is not NOP and address[15:13] is 0. An active
lane accesses its bank once. A lane whose address[15:13] is not 0 is out of
range and does nothing, whatever its opcode.

Atomics return the old value and write their result into the same word. Signed
operations take two's complement operands. In the packed 2x16 forms each 16-bit
half is computed on its own, and no carry or comparison result passes between
bit 15 and bit 16, as in the partitioned datapath of the reference paper on DSP
instruction sets and partitioned MAC datapaths, section 3.2. Operand d1 is used
only by CMPSWAP.

.. list-table::
   :header-rows: 1
   :widths: 6 14 52 28

   * - Code
     - Name
     - Word afterwards (old is the word before the access)
     - Lane result
   * - 0
     - NOP
     - no access
     - 0
   * - 1
     - LOAD
     - unchanged
     - old
   * - 2
     - STORE
     - d0
     - 0
   * - 3
     - ADD
     - old + d0, modulo 2^32
     - old
   * - 4
     - ADD_2X16
     - each half old + d0, modulo 2^16
     - old
   * - 5
     - MIN_I32
     - signed minimum of old and d0
     - old
   * - 6
     - MAX_I32
     - signed maximum of old and d0
     - old
   * - 7
     - MIN_U32
     - unsigned minimum of old and d0
     - old
   * - 8
     - MAX_U32
     - unsigned maximum of old and d0
     - old
   * - 9
     - MIN_2X16
     - each half the signed 16-bit minimum
     - old
   * - 10
     - MAX_2X16
     - each half the signed 16-bit maximum
     - old
   * - 11
     - AND
     - old and d0
     - old
   * - 12
     - OR
     - old or d0
     - old
   * - 13
     - XOR
     - old xor d0
     - old
   * - 14
     - XCHG
     - d0
     - old
   * - 15
     - CMPSWAP
     - d1 if old equals d0, else old
     - old

An out-of-range lane returns 0. The memory is not initialized, so a word reads
as unknown until it is written after power-on.

Execution order
---------------

Every instruction takes effect as if the instructions ran one after another in
the order they were accepted. Within one instruction the active lanes take
effect one at a time in the replay priority order below. Lanes on different
banks reach different words, so their relative order cannot be seen. The result
of an instruction is thus the result of running its active lanes in priority
order, each seeing the effects of the lanes before it.

The priority mode is the working value of the ring field, applied at each
instruction's start.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mode
     - Priority order of lanes
   * - 0
     - 0, 1, ..., 15
   * - 1
     - 15, 14, ..., 0
   * - 2
     - s, s+1, ..., 15, 0, ..., s-1 with start lane s = k mod 16, k being the
       instruction's number on the request link
   * - 3
     - as mode 0

Instruction numbers count every accepted instruction, including those later
discarded by BIST entry. Only a core reset restarts them at 0.

Scheduling and pipeline
-----------------------

The scheduler holds one instruction at a time. At each of its passes every bank
that has pending active lanes of that instruction grants the first of them in
priority order, unless the bank is busy, and the granted lanes leave the pending
set. A bank is busy at the edge after it granted an atomic, because the atomic
writes its result then. The instruction's last pass is the one that grants its
last pending lanes, and the next instruction can start at the following edge. An
instruction with no active lanes takes one empty pass.

With ``LDS_ATOMIC_UNITS`` = 4, the value built, banks 2j and 2j+1
share one atomic unit. When both banks of a pair would grant an atomic in one
pass, only the one whose lane comes first in priority order does, and the other
grants nothing in that pass. This changes timing only. With ``LDS_ATOMIC_UNITS``
= 8 every bank has its own unit and no pair rule applies.

An instruction starts at the first edge at which all of these hold:

- it is the oldest accepted instruction not yet started, and it was accepted at
  least two edges earlier;
- the previous instruction had its last pass at an earlier edge;
- for a return instruction, the committed plus reserved entries of its queue,
  as they stand in the cycle before the edge, are below the queue's effective
  watermark (see Result queues);
- after a core reset, the working configuration has been reloaded from the
  ring;
- no BIST entry or run is in progress.

An instruction is conflict-free when no two of its active lanes share a bank,
none of them is on a bank made busy by the previous instruction's atomics, and
it starts two edges after it is accepted. It then takes one pass, and the
pipeline below applies.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - beat accepted into the port registers
   * - 1
     - top
     - beat into the input buffer, lane-to-bank match decoded
   * - 2
     - top
     - first pass (grants, pending set updated), issue register loaded
   * - 3
     - partition
     - partition input registers
   * - 4
     - partition
     - bank crossbar, macro takes address and store data
   * - 5
     - partition
     - read data registered, atomic result written
   * - 6
     - partition
     - return crossbar into lane order, return registers
   * - 7
     - top
     - four returns merged into queue write data and mask
   * - 8
     - top
     - queue macros written
   * - 9
     - top
     - entry committed, ``opa_count`` or ``opb_count`` raised

A pass at edge g is written at edge g+6 and, if it is the instruction's last, its
entry is committed at edge g+7. All lanes of one pass return together, so at most
one queue entry is written a cycle.

Result queues
-------------

Each queue holds 64 entries of 16 lanes by 32 bits. A return instruction reserves
the next entry of its queue when it starts, and its entry is committed after its
last pass. Lane i of the entry is the lane result from the opcode table when
lane i is active, and 0 when it is NOP or out of range. Entries are committed in
the order their instructions were accepted and are popped in that order.

The effective watermark of a queue is its ring field clamped to 1 to 64
(0 acts as 1, 65 to 127 act as 64). A return instruction does not start while its
queue's committed plus reserved entries are at or above the effective
watermark, and every later instruction waits behind it, whatever its queue. A
queue therefore never holds more than 64 entries.

A pop is valid when the queue's count is above 0 in the cycle in which the pop is
high. For a valid pop at edge P, the count falls at edge P and the head entry is
on the data port with valid high in the cycle after edge P+1 only. Valid pops every
cycle give valid high every cycle. A pop when the count is 0 is an underflow. It
leaves the count unchanged, gives valid low in the cycle after edge P+1, and sets
the queue's sticky underflow flag, which is read and cleared through the ring.

Each count rises by one at each commit edge and falls by one at each valid pop
edge, so a commit and a valid pop at the same edge leave it unchanged.

Sequencer usage rule
--------------------

A return instruction that waits on its own queue's watermark also holds back
every later instruction, including those for the other queue. A consumer that
needs an entry of queue B before it pops further entries of queue A can then
hang the engine. With watermarks of 1 the sequence LOAD to A, LOAD to A, LOAD
to B and a consumer that pops A and B together never completes, because the
second LOAD to A waits for a pop of the first entry, the LOAD to B waits behind
it, and the consumer waits for that LOAD's entry.

The sequencer must therefore obey this rule: when it sends the return
instruction for an entry of one queue that the consumer needs before it pops
further entries of the other queue, the other queue may have at most its
effective watermark of return instructions sent and not yet popped. For a
consumer that always pops one A and one B entry together, this means that the
number of return instructions sent to either queue may never run more than that
queue's effective watermark ahead of the number sent to the other.

Meeting cases
-------------

The table gives the outcome wherever requests meet on one word, bank, queue or
register. Where it says the order is free, every listed outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Lanes of one instruction on one bank
     - Served one a pass in priority order. Loads see the stores and atomics of
       lanes served before them.
   * - Same-address stores in one instruction
     - The word holds the d0 of the last lane in priority order.
   * - Same-address atomics in one instruction
     - Applied in priority order, each returning the word it saw.
   * - Same-address stores and atomics in different instructions
     - Applied in acceptance order, whatever their banks' busy state or the
       priority mode.
   * - Any access after an atomic on the same bank
     - Sees the atomic's result. The bank takes at most one atomic every two
       cycles, so the access may wait one edge.
   * - Lanes on different banks
     - Order free and not observable.
   * - Return instruction meeting a full queue
     - Waits at the watermark (see Result queues). The instructions behind it
       fill the port registers and the input buffer, and ``req_ready`` falls as
       given under Request link.
   * - Pop of an empty queue
     - Underflow (see Result queues).
   * - Pop at the edge at which an entry commits
     - Judged by the count before that edge. With a count of 0 the pop is an
       underflow and the new entry stays in the queue.
   * - Commit and valid pop at one edge
     - The count is unchanged, and the pop takes the older head entry.
   * - Configuration update in mid-traffic
     - See Configuration updates for the window in which either value applies.
   * - Underflow at the edge of an update that clears the flag
     - The new underflow wins and the flag stays set.
   * - ``ring_capture`` with ``ring_shift``
     - The capture wins.
   * - ``ring_update`` with ``ring_shift`` or ``ring_capture``
     - The update acts on the chain value before the edge, and the other
       operation also takes place.

Register ring
-------------

The ring is one serial chain of 72 positions on ``ring_clk``. Positions 0 to 35
are the top segment, and position 36+9p+j is bit j of partition p's segment.
``ring_sdi`` feeds position 0, and ``ring_sdo`` is position 71.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Input at a ring edge
     - Action
   * - ``ring_shift``
     - position 0 takes ``ring_sdi`` and position n takes position n-1
   * - ``ring_capture``
     - every position is loaded, control positions with their control
       register and status positions with their status, and this has priority
       over ``ring_shift``
   * - ``ring_update``
     - the control registers of the top segment copy their positions of the
       chain as it stood before the edge, and the underflow clear rule applies

After a capture, ``ring_sdo`` shows position 71 and each shift brings the next
lower position. A full read is therefore a capture followed by 71 shifts. A write
of the top segment shifts in 36 bits, bit 35 first and bit 0 last, and then pulses
``ring_update`` at a later edge. Status positions in the written word must be 0,
except for underflow flags that are to be cleared.

Top segment, positions 0 to 35:

.. list-table::
   :header-rows: 1
   :widths: 12 28 14 10 36

   * - Bits
     - Field
     - Kind
     - Reset
     - On update
   * - [1:0]
     - priority mode
     - control
     - 0
     - copied
   * - [8:2]
     - watermark A
     - control
     - 64
     - copied, all values 0 to 127 kept and read back
   * - [15:9]
     - watermark B
     - control
     - 64
     - copied, as watermark A
   * - [16]
     - ``bist_run``
     - control
     - 0
     - copied
   * - [17]
     - underflow A
     - status, sticky
     - 0
     - cleared where the chain bit is 1, kept where it is 0
   * - [18]
     - underflow B
     - status, sticky
     - 0
     - as underflow A
   * - [19]
     - BIST done
     - status
     - 0
     - none
   * - [27:20]
     - queue A macro m fail at bit 20+m
     - status
     - 0
     - none
   * - [35:28]
     - queue B macro m fail at bit 28+m
     - status
     - 0
     - none

Partition p segment, positions 36+9p to 44+9p:

.. list-table::
   :header-rows: 1
   :widths: 12 40 14 10 24

   * - Bits
     - Field
     - Kind
     - Reset
     - On update
   * - [0]
     - partition BIST done
     - status
     - 0
     - none
   * - [8:1]
     - local bank b fail at bit 1+b
     - status
     - 0
     - none

Queue macro m of a queue holds lanes 2m and 2m+1 of every entry. At reset every
chain position takes the reset value of its field, so an update straight after
reset changes nothing.

Status is held in the core domain and reaches the chain through two-flop
synchronizers. A capture at a ring edge more than four ring cycles after a status
change sees the new value. Earlier captures may see either value.

Configuration updates
---------------------

The core works from its own copy of the control registers, the working
configuration. It reloads that copy when an update arrives from the ring, when
core reset ends and when ring reset ends. The reload after an update at ring
edge U takes place at one core edge between U and 5 core cycles after U. Every
instruction uses the priority mode and watermarks loaded before its start edge.

- An instruction that started before U uses the old values.
- An instruction accepted more than 5 core cycles after U uses the new values.
- Any other instruction may use either, and where the two outcomes differ both
  are correct.

The same window applies to the underflow clear. A test that needs the exact
split leaves the request link idle, and waits for every earlier return entry to
commit, from before U to 6 core cycles after U.

Resets
------

A reset must be held low for at least 8 cycles of its clock with the clock
running. Each reset passes through a two-flop synchronizer, so a level responds
two edges after its reset port changes, and the partitions take their reset from
a top register one edge later. In the table, R is the first edge of the domain's
clock that samples the reset port low and H the first that samples it high
again. Both resets are applied at power-on.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Core reset (``core_rst_n``)
     - Ring reset (``ring_rst_n``)
   * - top logic in reset
     - edges R+2 to H+1
     - edges R+2 to H+1
   * - partition logic in reset
     - edges R+3 to H+2
     - edges R+3 to H+2
   * - port behaviour
     - ``req_ready`` falls at R+2 and rises at H+2, so the first beat can be
       accepted at H+3. Pops at R+2 to H+1 are ignored. ``opa_valid``,
       ``opb_valid`` and both counts are 0 from R+2.
     - Shift, capture and update must be low at edges R+2 to H+2.
       From H+3 the ring works normally, with every position at its reset
       value.
   * - state lost
     - every accepted instruction not yet committed, both queues, the instruction
       number, the underflow flags, BIST done and fail bits
     - the chain and the control registers, which return to their reset values
   * - state kept
     - the ring registers, and memory words not written by discarded
       instructions
     - memory, queues and traffic in flight
   * - configuration
     - reloaded from the ring by edge H+4, so a beat accepted at H+3 starts at
       H+5 with the ring's values
     - the core follows the reset values within 5 core cycles after ring edge H+2.
       Instructions that start from ring edge R+2 until then may use the old or
       the reset values.
   * - BIST
     - a running BIST is abandoned and does not restart until ``bist_run`` is
       cleared and set again
     - a running BIST is abandoned, since ``bist_run`` returns to 0. The core
       leaves BIST as after a clearing update at ring edge R+2, so ``req_ready``
       rises within 8 core cycles after it.

Instructions accepted up to edge R+2 of a core reset and not committed by it
are discarded. An instruction without a return counts as committed 7 edges
after its last pass. A discarded instruction may have taken effect on some of its lanes. On each bank, the
accesses that took effect are the first ones in that bank's order. A testbench
can treat every word that a discarded instruction could write as unknown until
it is written again. An instruction is known to be complete once it, or any
return instruction accepted after it, has been committed.

Memory BIST
-----------

BIST is entered by setting ``bist_run`` through a ring update. The core sees the
synchronized ``bist_run`` rise at edge B, within 5 core cycles after the update
edge, and acts on it only outside core reset. A rise seen at edges R+2 to H+1
of a core reset is dropped, and BIST starts only after ``bist_run`` is cleared
and set again. Outside core reset:

- ``req_ready`` falls at B+1 and stays low until BIST is left;
- instructions not yet started are discarded, and the started one finishes.
  The oldest waiting instruction can still start at edge B, and then finishes;
- pops from edge B up to the edge before ``req_ready`` rises again are ignored
  and set no underflow flag;
- both queues are emptied, so both counts are 0 no later than 48 core cycles
  after the update edge;
- March C- then runs at speed on all 48 macros in parallel, the top's engine on
  the 16 queue macros and each partition's engine on its eight banks.

The queue engine also checks the write masks. On top of March C- it writes
inverted data under a partial mask and then under the complementary mask, and
checks that only enabled bits changed. A run clears every fail bit at its start.
A macro's fail bit is set when any read differs from the expected word, and the
partition's or queue engine's done rises when its run is complete. The top's
BIST done is high when the queue engine and all four partitions are done. BIST
done rises no later than 3,000 core cycles after edge B.

BIST is left by clearing ``bist_run`` through a ring update, whether or not the
run is done. ``req_ready`` rises within 8 core cycles after that update edge, the
queues are empty and the memory contents are undefined. BIST done falls when
``bist_run`` is cleared, and the fail bits keep their values until the next run
or a core reset.

Scan
----

``scan_en`` is low in functional and BIST operation. The chains never mix clock
domains. Bits [19:0] of ``scan_in`` and ``scan_out`` are the top's core chains
and bit [20] its ring chain. Bits [21+10p+9:21+10p] are partition p's ten
chains, its core chains on [8:0] and its ring chain on [9]. Chains are stitched
in the flow, so the RTL ties the top's own ``scan_out`` bits to 0 and wires the
partition bits through.

Partition interface
-------------------

The top drives each partition from registers and takes its returns into
registers. Every partition input is captured by a partition register first, and
every partition output comes straight from a partition register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1 each
     - clocks
   * - ``core_rst_n``
     - in
     - 1
     - synchronous active-low core reset from a top core register
   * - ``ring_rst_n``
     - in
     - 1
     - synchronous active-low ring reset from a top ring register
   * - ``issue_load``
     - in
     - 1
     - the lane fields are a new instruction's, load the lane registers
   * - ``issue_row``
     - in
     - 128
     - lane i row (address bits 12:5) at [8i+7:8i]
   * - ``issue_op``
     - in
     - 64
     - lane i opcode at [4i+3:4i]
   * - ``issue_data0``, ``issue_data1``
     - in
     - 512 each
     - lane i operands at [32i+31:32i]
   * - ``issue_grant``
     - in
     - 8
     - local bank b serves a lane in this pass
   * - ``issue_lane``
     - in
     - 32
     - lane served by local bank b at [4b+3:4b]
   * - ``ret_data``
     - out
     - 512
     - lane i result at [32i+31:32i], 0 for lanes not served here and for STORE
       and NOP lanes
   * - ``ret_mask``
     - out
     - 16
     - lanes served by this partition in the pass, STORE lanes included
   * - ``bist_run``
     - in
     - 1
     - core-domain level from a top register
   * - ``bist_done``
     - out
     - 1
     - partition BIST complete (register)
   * - ``ring_shift``, ``ring_capture``, ``ring_update``, ``ring_sdi``
     - in
     - 1 each
     - ring controls and serial data in
   * - ``ring_sdo``
     - out
     - 1
     - serial data out, position 8 of the segment
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - nine core chains on [8:0] and the ring chain on [9], ``scan_out`` tied 0
       in RTL

Grants and lane indices are taken at every edge. The lane fields are taken into
the lane registers at an edge where ``issue_load`` is high and hold until the
next such edge, and ``issue_load`` comes with the instruction's first grants. For
grants taken at edge E, bank b reads or writes its macro at E+1, an atomic writes
its result at E+2, and ``ret_data`` and ``ret_mask`` show the pass in the cycle
after edge E+3 only. Both are 0 in other cycles.

The partition relies on three rules that the top's scheduler keeps. No two
granted banks name the same lane in one pass. A bank granted an atomic at edge E
is not granted at edge E+1. With four atomic units, banks 2j and 2j+1 are never
granted atomics in the same pass. A granted NOP lane makes no access and returns
0 with its mask bit set.

The partition ring segment shifts, captures and ignores updates as described
under Register ring. On a rise of ``bist_run`` the partition clears its fail bits
and runs March C- on its eight banks, raising ``bist_done`` when the run is
complete. A fall of ``bist_run`` stops the run and lowers ``bist_done``.

Measured figures
----------------

The workload run of the testbench prints these figures, which the sign-off
checks against the specification's goals.

.. list-table::
   :header-rows: 1
   :widths: 28 52 10 10

   * - Figure
     - Definition
     - Expected
     - Goal
   * - ``read_dwords_per_cycle``
     - LOAD lanes accepted divided by the cycles from the first to the last
       accepting edge plus one, over at least 64 back-to-back conflict-free
       instructions of 16 active LOAD lanes to one queue, popped whenever its
       count is above 0 so that the watermark never stops the stream
     - 16.0
     - at least 16
   * - ``request_latency_cycles``
     - largest number of core cycles from the accepting edge of a conflict-free
       return instruction to the edge that raises its queue's count
     - 9
     - at most 10
   * - ``pop_latency_cycles``
     - largest number of core cycles from the cycle in which a valid pop is high
       to the cycle in which its entry is on the data port
     - 2
     - at most 4
