Partition signed off
====================

Run so-pc-03 was the third whole sign-off run of the partition, with --record
(``signoff run signoff/packet_core.toml -j 6 --record``, 31 min 49 s). It ran on
the layout that the flow built at commit babcd17, the partition's RTL of commit
78d3869 (unchanged since) and the bench of the working tree between commits
d033e44 and 296d4df. It gave SIGNOFF PASS and wrote the partition's row of
runs/signoff.csv, which is committed with this record.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  crossings    2 of 2 items passed, 96 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  electrical   19 of 19 items passed, 197 s
    PASS  slack        42 of 42 items passed, 200 s
    PASS  corners      12 of 12 items passed, 200 s
    PASS  routing      6 of 6 items passed, 350 s
    PASS  macros       11 of 11 items passed, 435 s
    PASS  rtl          6 of 6 items passed, 466 s
    PASS  constrained  19 of 19 items passed, 567 s
    PASS  exceptions   3 of 3 items passed, 567 s
    PASS  clocks       10 of 10 items passed, 568 s
    PASS  sdc          20 of 20 items passed, 568 s
    PASS  lvs          11 of 11 items passed, 591 s
    PASS  bench        15 of 15 items passed, 965 s
    PASS  coverage     3 of 3 items passed, 1211 s
    PASS  gatesim      24 of 24 items passed, 1490 s
    PASS  power        3 of 3 items passed, 1512 s
    PASS  ir           2 of 2 items passed, 1569 s
    PASS  mutants      2 of 2 items passed, 1859 s
    PASS  drc          3 of 3 items passed, 1903 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_instructions_per_nibble=4.32 bench_shm_load_latency_cycles=6 synth_cells=16154 die_area_um2=8.5943e+05 core_area_um2=8.4448e+05 cell_area_um2=3.103e+05 wire_length_um=1.3158e+06 power_mw=11.853 period_ns=8.51 setup_slack_ns=0.6342 hold_slack_ns=0.047903 timed_endpoints=10943 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS packet_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
