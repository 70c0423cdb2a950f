Both levels through whole sign-off on the final RTL
===================================================

Runs so-pc-05 and so-top-06 were whole sign-off runs with --record
(``signoff run signoff/LEVEL.toml -j 8 --record``), started one after the other
from a clean copy of commit b718522 beside the locked limits. They read the
layouts that the flow built from commit 0b8cebb, whose RTL is that of commit
89cffb8 and unchanged since. The bench was the twelve-run bench of b718522.

The partition gave SIGNOFF PASS in 19 min. The top passed all 30 of its
checks in 38 min, DRC taking 36 of them, including LVS with the signed
partition as a black box and the ``levels`` check on the partition's own run.
Its verdict was SIGNOFF FAIL only because signoff/pending still held the row
for the top's missing record, which this run wrote:

::

    PASS  lvs          11 of 11 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 2263 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row balaguer_rte:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL balaguer_rte (not signed off): 30 passed; failed: record

The row is removed and both rows of runs/signoff.csv are committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - packet_core (so-pc-05)
     - balaguer_rte (so-top-06)
   * - Verdict
     - SIGNOFF PASS
     - every check passed, record row stale
   * - Setup slack, slow corner, TNS
     - +0.554 ns, 0
     - +0.205 ns, 0
   * - Hold slack, fast corner
     - +0.047 ns
     - +0.067 ns
   * - Worst setup path
     - ``u_fetch.insn[28]`` to ``u_event_unit.ctx_sel[0]``
     - ``u_crossbar.c4_upper`` to ``u_crossbar.return_low[27]``
   * - Die
     - 656.16 x 1304.10 um
     - 3052.32 x 1908.90 um
   * - Utilization, routed
     - 51.9%
     -
   * - Static IR drop
     - 0.079% (limit 2%)
     - 0.103% (limit 1%)
   * - Power, workload, typical corner
     - 11.87 mW
     - 75.83 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 27 of 30, 16 of 20
     - 29 of 30, 20 of 20
   * - Gate-level runs
     - 24 of 24
     - 24 of 24

The partition's surviving mutants are flops whose reset was removed (the W
register's write flag, a host-port data stage, the request queue's write flag,
a host-port request flag), the instruction RAM's read strobe held on, and two
control mutants in the event unit and the execute stage. They are open for
better tests. The top's record is the first, so the run compared none of its
figures.
