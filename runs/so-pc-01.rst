First whole sign-off of the partition
=====================================

Run so-pc-01 was the first whole sign-off run of the routed partition (flow at
commit 88f38cb, run as ``signoff run signoff/packet_core.toml -j 4``, 17 min
38 s). Every layout, timing and deck check passed, DRC and LVS among them.
Every check that needs the bench failed to start, because the partition's bench
is the top's bench and the configuration did not name the shared-memory bank
macro that the top's RTL instantiates::

    error run: the bench does not build: %Error-MODMISSING: rtl/sram_512x64.sv:14:3:
    Cannot find file containing module: 'RM_IHPSG13_1P_512x64_c2_bm_bist'

The macro is now listed in the partition's configuration. The record check
failed because runs/signoff.csv had no row yet, as expected before a run with
--record.

Verdicts of this run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    ERROR coverage     1 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    ERROR bench        0 of 1 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    ERROR mutants      0 of 1 items passed, 10 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  crossings    2 of 2 items passed, 67 s
    ERROR gatesim      0 of 2 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  macros       11 of 11 items passed, 96 s
    ERROR power        0 of 1 items passed, 107 s
    ERROR ir           0 of 1 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 121 s
    PASS  corners      12 of 12 items passed, 122 s
    PASS  slack        42 of 42 items passed, 122 s
    PASS  rtl          6 of 6 items passed, 189 s
    PASS  constrained  19 of 19 items passed, 247 s
    PASS  clocks       10 of 10 items passed, 247 s
    PASS  exceptions   3 of 3 items passed, 247 s
    PASS  sdc          20 of 20 items passed, 248 s
    PASS  routing      6 of 6 items passed, 260 s
    PASS  lvs          11 of 11 items passed, 422 s
    PASS  drc          3 of 3 items passed, 1053 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s

Figures: setup slack +0.713 ns at the slow corner, hold slack +0.043 ns at the
fast corner, 10,943 timed endpoints, 307,090 um2 of cells, 1.33 m of wire.
Power, IR drop, gate-level simulation, coverage and mutants were not run.
