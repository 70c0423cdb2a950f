First whole sign-off of the top
===============================

Run so-top-02 was the first whole sign-off run of the routed top (flow at
commit 88f38cb with the top's RTL of commit d41536c, run as
``signoff run signoff/balaguer_rte.toml -j 6``, 37 min). Placement, grid,
antennas, routing, slack, clocks, electrical, constraints, DRC and LVS passed.
DRC took 37 min of the run on the 3.06 x 1.91 mm die.

Three faults stopped the rest.

* The netlist that sign-off writes from the DEF could not be read::

      ERROR: Cannot add cell `\_00694__inverted' because a signal with the same
      name was already created

  The flow's reset tree named an inverter like its output net. This stopped
  rtl, structure, crossings, equiv, power, ir and the gate-level runs on the
  final netlist. The tree's cells now carry their own names (commit a17eeb4).
* 1,427 of 19,418 loaded nets had no parasitics at every corner: the tree nets
  of the first fault, and every net that carried one of the diodes the flow put
  beside each partition pin. The flow now adds diodes only where the antenna
  check asks for one (commit 7ae4e9f).
* The bench failed its axi run: a 17-beat FIXED burst was accepted, where AXI4
  allows 16 at most and the interface specification now refuses it (commit
  78d3869). The gate-level runs from random starts also failed workload and
  control (a transmitted word read from memory that the firmware had not
  written), which the bench has to answer.

The levels check failed because the partition's report was older than a
change of the top's RTL, and record because runs/signoff.csv has no row yet.

Verdicts of this run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 6 s
    PASS  design       14 of 14 items passed, 7 s
    ERROR rtl          0 of 1 items passed, 13 s
    ERROR structure    0 of 1 items passed, 13 s
    ERROR crossings    0 of 1 items passed, 13 s
    ERROR equiv        0 of 1 items passed, 13 s
    ERROR power        0 of 1 items passed, 90 s
    ERROR ir           0 of 1 items passed, 90 s
    PASS  placement    3 of 3 items passed, 137 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  antenna      1 of 1 items passed, 167 s
    PASS  routing      6 of 6 items passed, 516 s
    FAIL  bench        14 of 15 items passed, 523 s
    ERROR coverage     1 of 2 items passed, 527 s
    FAIL  parasitics   0 of 3 items passed, 547 s
    PASS  electrical   19 of 19 items passed, 549 s
    PASS  slack        48 of 48 items passed, 556 s
    ERROR mutants      0 of 1 items passed, 556 s
    PASS  corners      12 of 12 items passed, 559 s
    PASS  macros       11 of 11 items passed, 560 s
    FAIL  gatesim      8 of 12 items passed, 563 s
    PASS  exceptions   3 of 3 items passed, 693 s
    PASS  clocks       16 of 16 items passed, 694 s
    PASS  constrained  19 of 19 items passed, 694 s
    PASS  sdc          21 of 21 items passed, 695 s
    PASS  lvs          11 of 11 items passed, 1018 s
    PASS  drc          3 of 3 items passed, 2220 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

Figures: setup slack +0.588 ns at the slow corner, hold slack +0.042 ns at the
fast corner, 17,718 timed endpoints, 339,350 um2 of cells, 2.29 m of wire,
bench_instructions_per_nibble 4.32, bench_shm_load_latency_cycles 6.
