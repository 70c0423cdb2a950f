Whole sign-off of the partition
===============================

Run so-pc-02 was the second whole sign-off run of the partition, on the layout
that the flow built at commit babcd17 and the sources of commit 2711813
(``signoff run signoff/packet_core.toml -j 4``, 30 min 30 s on a loaded
machine). Every check passed but record, which fails until runs/signoff.csv
holds a row for the partition. The bench, coverage, mutants, gate-level runs,
power and IR drop ran for the first time, now that the configuration names the
shared-memory bank macro that the top's bench needs.

Verdicts of this run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 7 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  crossings    2 of 2 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  electrical   19 of 19 items passed, 391 s
    PASS  parasitics   3 of 3 items passed, 391 s
    PASS  slack        42 of 42 items passed, 392 s
    PASS  corners      12 of 12 items passed, 392 s
    PASS  antenna      1 of 1 items passed, 404 s
    PASS  routing      6 of 6 items passed, 477 s
    PASS  placement    3 of 3 items passed, 481 s
    PASS  grid         7 of 7 items passed, 489 s
    PASS  rtl          6 of 6 items passed, 491 s
    PASS  lvs          11 of 11 items passed, 517 s
    PASS  exceptions   3 of 3 items passed, 1026 s
    PASS  clocks       10 of 10 items passed, 1026 s
    PASS  constrained  19 of 19 items passed, 1026 s
    PASS  sdc          20 of 20 items passed, 1026 s
    PASS  bench        15 of 15 items passed, 1277 s
    PASS  coverage     3 of 3 items passed, 1472 s
    PASS  macros       11 of 11 items passed, 1489 s
    PASS  drc          3 of 3 items passed, 1490 s
    PASS  power        3 of 3 items passed, 1498 s
    PASS  ir           2 of 2 items passed, 1564 s
    PASS  gatesim      24 of 24 items passed, 1637 s
    PASS  mutants      2 of 2 items passed, 1826 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - so-pc-01
     - so-pc-02
   * - Setup slack, slow corner (ns)
     - +0.713
     - +0.634
   * - Hold slack, fast corner (ns)
     - +0.043
     - +0.048
   * - Clock skew (ns)
     -
     - 0.106
   * - Utilization
     -
     - 52.0%
   * - Power, workload (mW)
     - not run
     - 11.85
   * - Static IR drop
     - not run
     - 0.05% (0.6 mV)
   * - Lines and branches covered
     - not run
     - 99.8% and 99.6%
   * - Mutants caught
     - not run
     - 27 of 30, 20 of 20 in control logic
   * - DRC markers
     - 0
     - 0

The setup slack fell by 79 ps because each scan chain now ends on a flop that
the reset clears (commit 1f1d214), which moved the chain ends. The IR drop is
taken with the partition fed at its TopMetal1 pins, as sign-off does for a
block, so the top's share of the drop is not in it.
