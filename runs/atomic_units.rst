Atomic units per partition
==========================

The plan estimated 26,000 cells for a partition with eight atomic units and
named ``LDS_ATOMIC_UNITS`` (4 to 8) as the lever on its size. We synthesized the
partition through the flow's synthesis (slow corner, LVT, RVT and SLVT, no ABC
adder map, DFFHQx4 kept out) with both settings.

.. code-block:: text

   8 units:  33403 cells   Chip area for module '\lds_partition': 6532.9
   4 units:  31337 cells   Chip area for module '\lds_partition': 6308.7

Both areas include the eight bank macros (2,751.9 um2 of Liberty area). Four
units save 2,066 cells, about half of what the plan expected, because the bank
crossbar, the return crossbar and the fanout buffers of the lane registers make
most of the partition. Four units come nearest the 26,000 estimate, so we set
``LDS_ATOMIC_UNITS`` to 4.

The cost is a longer atomic path, because a shared unit now takes its read data
from two macros. This record first also gave a fall of the atomic peak from 16 to
8 a cycle, which is wrong: a bank takes at most one atomic every two cycles, so
16 units reach the same peak of 16 a cycle as 32 when each pair's atomics
alternate between its banks, which the bench's workload run measures. The
routing record shows what that did to the floorplan.
