Whole sign-off of the top, stopped in DRC
=========================================

Run so-top-03 was the second whole sign-off run of the top, on the layout that
the flow built at commit babcd17 with the sources of commit d033e44
(``signoff run signoff/balaguer_rte.toml -j 4``). The three faults of run
so-top-02 are gone: the netlist reads, every loaded net has parasitics, and the
bench passes. The run was stopped after 60 min, during DRC's extra rules, to
free the machine for CI; DRC, gate-level runs, mutants, IR drop, levels and
record therefore have no verdict from it. DRC of the layout before it (run
so-top-02) was clean.

LVS errored only on the partition's inside::

    error inside/packet_core: nothing shows that this macro is clean: give its
    SPICE as netlist, or give its gds and sign that off first

The top's LVS had finished before the partition's own run (so-pc-02) showed the
same GDS clean; run so-pc-03 then signed the partition off.

Verdicts before the stop::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 5 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  placement    3 of 3 items passed, 163 s
    PASS  crossings    8 of 8 items passed, 224 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  antenna      1 of 1 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  macros       11 of 11 items passed, 596 s
    PASS  parasitics   3 of 3 items passed, 613 s
    PASS  electrical   19 of 19 items passed, 617 s
    PASS  slack        48 of 48 items passed, 619 s
    PASS  corners      12 of 12 items passed, 644 s
    PASS  routing      6 of 6 items passed, 716 s
    PASS  exceptions   3 of 3 items passed, 852 s
    PASS  clocks       16 of 16 items passed, 852 s
    PASS  constrained  19 of 19 items passed, 852 s
    PASS  sdc          21 of 21 items passed, 854 s
    ERROR lvs          11 of 12 items passed, 1061 s
    PASS  coverage     3 of 3 items passed, 1143 s
    PASS  rtl          6 of 6 items passed, 1228 s
    PASS  power        4 of 4 items passed, 1228 s

Setup slack +0.296 ns at the slow corner and hold +0.067 ns at the fast corner
come from the partial run of the same layout (build folder balaguer_rte.partial2),
with clock skew 0.314 ns.
