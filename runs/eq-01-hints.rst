Equivalence of the placed partition
===================================

The first equivalence job (eq-01) compared the placed partition's netlist
(commit 4b80de7) with its RTL, from any start state and without hints. It
stopped with no answer after 2 min 35 s::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
    was found; name the reset, which may be core_rst_n=0

The reference also held x where the event unit read its PC, mask and cause
arrays with a two-bit context number past their three entries, which the
simulator reads as x and synthesis as any value.

Three changes followed: the event unit's views were padded to four entries with
the unused ones at 0 (commit 1276622), synthesis writes its inner stages as
hints, and the job starts from two cycles of reset (commit 6b33fb9). Run eq-02
then proved the placed partition equal to its RTL in 7 s at four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Hints
     - Reset named
     - x in reference
     - Result
     - Time
   * - eq-01
     - no
     - no
     - 4 places
     - no answer (exit 2)
     - 155 s
   * - eq-02
     - yes
     - yes
     - none that reaches a register
     - equivalent (exit 0)
     - 7 s
