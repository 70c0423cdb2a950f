Number of hardware contexts
===========================

The specification plans about 16,000 cells per partition and lets the number of
hardware contexts go from 1 to 3 after trial synthesis. We synthesized the
partition (commit 856775e) at the slow corner with each setting and counted
logic cells, with buffers and ties set aside.

.. list-table::
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - All cells
     - Buffers and ties
     - Logic cells
     - Registers
   * - 1
     - 9,787
     - 478
     - 9,309
     - 1,386
   * - 2
     - 12,631
     - 806
     - 11,825
     - 1,881
   * - 3
     - 16,125
     - 1,081
     - 15,044
     - 2,471

Three contexts come nearest the planned 16,000, so ``NUM_CONTEXTS`` is 3 from
commit 551d345 on. Nothing was added or removed to reach the figure. Each
context adds a register bank of 15 words with its clock gates and its share of
the two read multiplexers, a PC and an event mask, about 3,200 cells.
