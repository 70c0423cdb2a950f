so-pc-10, so-pc125-01, so-top-11 and so-top125-01: release 1.3 at both speed grades
===================================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of commit ``5c15ae8`` into an empty build folder. It built both levels from
synthesis to GDS once, with the flow closing at 8.0 ns, wrote the hand-off
views (``handoff: PASS, 30 views``), ran the two partition configurations
side by side and then the two top configurations, and then every own check
at both grades (chk-06). The make exited 0 after 114 minutes, and all four
configurations gave SIGNOFF PASS::

    SIGNOFF PASS packet_core: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS packet_core_125mhz: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS balaguer_rte: 31 passed; not applicable: frozen, faults, record
    SIGNOFF PASS balaguer_rte_125mhz: 31 passed; not applicable: frozen, faults, record

The partition's survivors are those of release 1.2 (17, 24, 25 and 97). The
top's only survivor in both runs is mutant 5, whose proofs sit at sign-off's
CPU-time limit (record mut-02); the four configurations ran side by side
with the partitions' release runs. ``runs/signoff.csv`` holds the figures
that these runs recorded (commit ``5692d29``). The layouts and views were the
same, byte for byte, as those of the build that st-01 describes.

.. list-table::
   :header-rows: 1

   * - Figure
     - packet_core, 117.5 / 125 MHz
     - balaguer_rte, 117.5 / 125 MHz
     - Release 1.2 (so-pc-09, so-top-10)
   * - Setup WNS, slow corner
     - +0.994 / +0.484 ns
     - +1.002 / +0.492 ns
     - +0.630, +0.221 ns
   * - TNS
     - 0 / 0
     - 0 / 0
     - 0, 0
   * - Hold, fast corner
     - +0.062 ns
     - +0.056 ns
     - +0.077, +0.053 ns
   * - Power, workload
     - 10.28 / 11.18 mW
     - 56.12 / 60.44 mW
     - 10.23, 56.01 mW
   * - Static IR drop (typical)
     - 0.052% / 0.055%
     - 0.069% / 0.073%
     - 0.042%, 0.090%
   * - Cells at synthesis
     - 15,810
     - 10,048
     - 15,674, 10,043
   * - Routed utilization
     - 51.8%
     - 75.4% with the partitions
     - 51.6%, 75.5%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - the same
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

Own checks (chk-06)
-------------------

Every own check passed, at 8.51 ns and, where the period or the power
enters, at 8.0 ns on the 125 MHz configurations' out folders. At 8.51 ns::

    flat func slow setup partition           +0.994 ns  u_core0/u_fetch.insn[22]$_DFF_P_/Q -> u_core0/u_event_unit.g_pc[2].pc_reg[31]$_DFFE_PP_/D
    flat func slow setup top                 +1.004 ns  u_bridge.u_engine.ram_core[1]$_DFFE_PP0P_/Q -> u_bridge.u_engine.slot_wdata[21]$_DFFE_PP0P_/D
    flat timing: PASS

and at 8.0 ns::

    flat func slow setup partition           +0.484 ns  u_core0/u_fetch.insn[22]$_DFF_P_/Q -> u_core0/u_event_unit.g_pc[2].pc_reg[31]$_DFFE_PP_/D
    flat func slow setup top                 +0.494 ns  u_bridge.u_engine.ram_core[1]$_DFFE_PP0P_/Q -> u_bridge.u_engine.slot_wdata[21]$_DFFE_PP0P_/D
    flat func fast hold top                  +0.055 ns  u_halted_sync/meta[0]$_DFF_P_/Q -> u_halted_sync/q[0]$_DFF_P_/D
    flat timing: PASS

.. list-table::
   :header-rows: 1

   * - Check
     - 117.5 MHz grade
     - 125 MHz grade
   * - Flat timing, both modes
     - setup +0.994 ns, hold +0.055 ns, no failing endpoint
     - setup +0.484 ns, hold +0.055 ns, no failing endpoint
   * - Timing views against flat timing, worst optimism
     - partition 3.4 ps, top 5.3 ps
     - the same
   * - Flow's timing against sign-off's
     - within 1.7 ps, both levels, both modes
     - the same
   * - Grid current, worst segment
     - Metal1 7.9% (partition), 11.5% (top); TopMetal2 straps 7.4%
     - 8.5%, 12.3%; 8.1%
   * - Clock levels
     - banks 0.186 ns early at slow, 0.099 ns at fast (bound 0.5 ns)
     - same layout
   * - Scan shift
     - 4 chains of the partition and 22 of the top, 683 and 729-bit patterns
     - same layout
   * - Four-state reset
     - RTL and partition netlist, X start and 8 random starts
     - same RTL
   * - Latency and address map on the flat final netlist
     - 6 cycles, 8,192 words, all 2,048 distinct, X and two random starts
     - a zero-delay run, the same in cycles at either period

The view check reads the top's ``core_rst_n`` 213 ps pessimistic, which it
does not judge (its exceptions name host registers that are the whole cell
in the model).

Bench at 8.0 ns (bn-01, bn-02)
------------------------------

``make bench BENCH_PERIOD_NS=8.0`` on commit ``5c15ae8``'s RTL (bn-01) passed
eleven runs. The protocol run stopped at R22's own precondition::

    %Error: balaguer_rte_tb.sv:216: Assertion failed in balaguer_rte_tb.check: R22: a core period of 8.000 ns repeats no frame of 8510.0 ns
    R22 no pending doorbell before CORE_RESET at a core reset: FAIL

R22's test drops core resets at the same point of a frame after which both
clocks' edges meet again, and the bench's frame is 851 host periods, which is
1000 core periods only at 8.51 ns. ``make bench-125mhz`` (bn-02) builds a
copy of the bench with a frame of 4 host periods, 5 core periods at 8.0 ns.
A first try of the copy failed, since the bench looks for the next frame
point one microsecond ahead, and with 40 ns frames the set-up before each
reset ran past it (``R22: set-up ran past the reset``). With 10 us ahead,
about the most the 8.51 ns frame gave, all twelve runs pass::

    workload     PASS   1508 ms FIGURE instructions_per_nibble 4.57
    latency      PASS  11655 ms FIGURE shm_load_latency_cycles 6
    protocol     PASS   9562 ms
    12 passed, 0 failed
    R22: 128 host edges compared, 8 with a pending bit

Port traces (tr-02)
-------------------

``make trace-compare TRACE_REF=1dc14ff`` passed (12 runs, 72 groups,
4,843,394 cycles, no mismatch, 4 minutes). No RTL file changed since
``1dc14ff``, so this compares the RTL with itself.

Release runs
------------

``signoff run --release`` of each configuration ran in the same checkout on
the same build, with ``runs/signoff.csv`` as recorded. Three passed with the
record compared::

    SIGNOFF PASS packet_core: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS packet_core_125mhz: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS balaguer_rte_125mhz: 32 passed; not applicable: frozen, faults

The first release run of ``balaguer_rte`` (rel-top-13) failed its record
check alone::

        note: each packet_core counts with the 11.18 mW of its own run
    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 59.718, recorded as 56.123 (within 1.12)

With both grades' partition runs of the same layout under ``build/signoff``,
its power check took the 125 MHz run, while its levels check read the
117.5 MHz one (``packet_core (passed in .../signoff/packet_core/report.json)``).
so-top-11 had counted the 117.5 MHz run's 10.28 mW. The 125 MHz top
configuration already named its partition run, and commit ``1ab26ac`` makes
the 117.5 MHz one do the same. Its release run then passed (rel-top-13b)::

        note: each packet_core counts with the 10.28 mW of its own run
    SIGNOFF PASS balaguer_rte: 32 passed; not applicable: frozen, faults

The top's mutants were 29 of 30 in rel-top-13b (mutant 5) and 30 of 30 in
rel-top125-13; the partition's 27 of 30 and 19 of 20 in both.
