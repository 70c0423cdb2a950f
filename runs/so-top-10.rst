so-pc-09 and so-top-10: release 1.2 signed off
==============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of commit ``f7b22aa`` into an empty build folder. It built both levels from
synthesis to GDS, wrote the hand-off views (``handoff: PASS, 26 views``), ran
the whole sign-off of the partition and then of the top, and then every own
check (chk-05). Both levels gave SIGNOFF PASS::

    SIGNOFF PASS packet_core: 30 passed; not applicable: frozen, levels, faults, record
        note: survivor 17 (all): rtl/sram_512x32.sv:22: '~write' stuck at 1, in the logic of u_fetch.u_instruction_ram.rdata
        note: survivor 24 (all): rtl/core_host_port.sv:114: u_host_port.stage2_data is never reset
        note: survivor 25 (all): rtl/core_event_unit.sv:149: bit 12 of the value after 'mask_next[k] = write_value;' stuck at 0 in 'mask_next[k] = '0;', in the logic of u_event_unit.mask_next (Yosys's $mux, pin A, bit 12 of 32)
        note: survivor 97 (control): rtl/core_shm_queue.sv:69: u_shm_queue.shm_req_write is never reset
    SIGNOFF PASS balaguer_rte: 31 passed; not applicable: frozen, faults, record
        note: survivor 5 (all): rtl/core_csr.sv:72: u_core0.u_fetch.insn[21] stuck at 1 in 'CSR_CTX_MASK: read_data = selected_mask;', in the logic of u_core0.u_csr.read_data (Yosys's $eq, pin A, bit 1 of 12)

``runs/signoff.csv`` holds the figures that these runs recorded (commit
``1dc14ff``).

Two earlier whole runs did not stand. The first, from a clean checkout of
``850dfed``, signed off the partition with the same figures as above, failed
the top's electrical check on two bank address pins (0.619 and 0.616 ns
against their 0.595 ns slew limit), and failed the own four-state reset check
on ``scan_out`` from three random starts. Record pw-03 gives both causes and
their fixes (commits ``07bad06`` and ``be1614e``). The second, of ``84ddbe9``,
was stopped once the reset check's cause was found, since its partition was
the first run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - packet_core (so-pc-09)
     - balaguer_rte (so-top-10)
     - Release 1.1 (so-pc-08, so-top-09)
   * - Setup WNS, slow corner
     - +0.630 ns
     - +0.221 ns
     - +0.554, +0.137 ns
   * - TNS
     - 0
     - 0
     - 0, 0
   * - Hold, fast corner
     - +0.077 ns
     - +0.053 ns
     - +0.080, +0.064 ns
   * - Static IR drop (typical)
     - 0.042%
     - 0.090%
     - 0.079%, 0.080%
   * - Power, workload
     - 10.23 mW
     - 56.01 mW (own cells 15.08 mW)
     - 11.88, 75.89 mW
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20; 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Cells at synthesis
     - 15,674
     - 10,043
     - 16,111, 15,377
   * - Routed utilization
     - 51.6%
     - 75.5% (sign-off's figure)
     - 52.0%, 76.1%

The partition's new mutant survivor 25 is a bit of the mask written in
``mask_next``, which after the event unit's change feeds only the wake-up
flags of the write's own cycle. The locked bench writes no mask while that
event is pending, so nothing sees it. The bench cannot be changed in this
release, so it stays a listed miss; the figure is above the 85% bar.
The partition has 437 fewer cells at synthesis than release 1.1, since the
gated registers lose their hold multiplexers, and its routed utilization is
0.45 points under the outline's 52%, within the point that the specification
allows.

Own checks (chk-05)
-------------------

::

    flat timing: PASS         setup +0.221 ns, hold +0.053 ns; top to partition +0.734 / +0.312 ns,
                              partition to top +1.402 / +0.263 ns (func, slow / fast)
    abstract timing: PASS     partition at most 3.0 ps optimistic, top's model at most 4.2 ps
    correlation: PASS         both levels, both modes, slow and fast
    clock levels: PASS        worst the banks, 0.174 ns early at slow and 0.072 ns at fast
    SCAN SHIFT PASS           4 chains, 683-bit pattern; 22 chains, 729-bit pattern
    reset x: PASS             RTL and the partition's netlist, X start and 8 random starts
    netlist latency: PASS     8,192 words, X start and 2 random starts
    sram_pin_flops: PASS      both levels
    grid current: PASS        worst a Metal1 rail, 10.3% (partition) and 9.4% (top) of 1 mA/um;
                              the top's TopMetal2 straps 7.4% of 16 mA/um, fed at both ends
    floorplan check: passed   both levels, partition 51.5% routed, top aspect 1.599:1, channels 20 um

The top's mutant 5 survived here and not in release 1.1's run. Its proofs
need about as much CPU time as sign-off allows each one (record mut-02), and
the partition's release run was running beside this one. The top's figure,
29 of 30, is above the 85% bar.

Release runs
------------

``signoff run --release`` ran on the same build, in the checkout of
``f7b22aa`` whose ``runs/signoff.csv`` held the figures above, which is the
content of ``1dc14ff``. The partition's run started before the top's figures
were recorded; it reads only the partition's rows.

::

    SIGNOFF PASS packet_core: 31 passed; not applicable: frozen, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS balaguer_rte: 32 passed; not applicable: frozen, faults
    PASS  record       17 of 17 items passed, 0 s

The partition's release run kept the survivors 17, 24, 25 and 97 (27 of 30,
19 of 20). The top's release run had no survivor (30 of 30, 20 of 20); it ran
beside the project's CI run for its first 20 minutes and alone during its
mutants. The record check compared each run's figures with ``runs/signoff.csv``.
