Runs
====

Each row is one run of the flow or of sign-off. Setup WNS and TNS are at the
slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty, hold at the fast corner. Figures of the flow's own timing are
marked "flow"; those of the sign-off command are marked "sign-off". Overflow
counts global-route edges over the router's adjusted capacity; "router" counts
the detailed router's violations, and "DRC" the kit's deck. Area is the
standard-cell area without fill, with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - syn-01
     - packet_core
     - 856775e
     - synthesis, 1 to 3 contexts
     - met by estimate
     - 0
     -
     -
     -
     - 15,044 logic cells at 3 contexts
     - `syn-01-contexts.rst`_
   * - pc-01
     - packet_core
     - 169c3b9
     - detailed placement, 2 contexts, ideal clocks
     - +0.075 (flow)
     - 0
     -
     -
     -
     - 46.8% placed
     -
   * - pc-02
     - packet_core
     - 1e0b1cd
     - GDS
     - +0.638 (flow)
     - 0
     - +0.057
     - 5 edges, 0 over real tracks
     - router 0
     - 306,414 um2, 47.3%
     - `pc-02-outline.rst`_
   * - pc-03
     - packet_core
     - 622eca2
     - GDS
     - +0.848 (flow)
     - 0
     - +0.057
     -
     - router 0
     - 51.7%
     - `pc-02-outline.rst`_
   * - top-01
     - balaguer_rte
     - 8529ad4
     - global route of a placed copy
     -
     -
     -
     - 17% of the die, unroutable
     -
     -
     - `top-01-port-buffers.rst`_
   * - top-02
     - balaguer_rte
     - 4881206
     - detailed placement, global route of a copy
     -
     -
     -
     - 1% of the die
     -
     -
     - `top-01-port-buffers.rst`_
   * - eq-01
     - packet_core
     - 4b80de7
     - equivalence, placed netlist
     -
     -
     -
     -
     -
     -
     - `eq-01-hints.rst`_
   * - eq-02
     - packet_core
     - 6b33fb9
     - equivalence, placed netlist
     -
     -
     -
     -
     -
     -
     - `eq-01-hints.rst`_
   * - pc-04
     - packet_core
     - 88f38cb
     - GDS after routed repair
     - +0.774 (flow)
     - 0
     - +0.057 (flow)
     - 9 edges, 0 over real tracks
     - router 0
     - 51.8%
     -
   * - top-03
     - balaguer_rte
     - 88f38cb
     - GDS after routed repair
     - +0.838 (flow)
     - 0
     - +0.072 (flow)
     - 259 edges, 0 over real tracks
     - router 0
     - 339,350 um2, 75.5% with the partitions
     -
   * - so-pc-01
     - packet_core
     - 88f38cb
     - whole sign-off
     - +0.713 (sign-off)
     - 0
     - +0.043 (sign-off)
     -
     - 0
     - 307,090 um2
     - `so-pc-01.rst`_
   * - so-top-01
     - balaguer_rte
     - 88f38cb
     - sign-off of placement, grid, routing, antennas, macros, slack, clocks, electrical
     - +0.588 (sign-off)
     - 0
     - +0.042 (sign-off)
     -
     -
     - 339,350 um2
     -
   * - so-top-02
     - balaguer_rte
     - 88f38cb
     - whole sign-off
     - +0.588 (sign-off)
     - 0
     - +0.042 (sign-off)
     -
     - 0
     - 339,350 um2
     - `so-top-02.rst`_
   * - so-pc-02
     - packet_core
     - babcd17 layout, 2711813 sources
     - whole sign-off, all checks but record
     - +0.634 (sign-off)
     - 0
     - +0.048 (sign-off)
     -
     - 0
     - 310,299 um2, 52.0%
     - `so-pc-02.rst`_
   * - top-04
     - balaguer_rte
     - babcd17
     - detailed placement, ideal clocks
     - -2.149 (flow), on core_rst_n to u_core3; +0.86 on registers
     - -5.744
     - -0.388 before the clock tree
     -
     -
     - 303,339 um2 with scan
     - `top-04-placed-reset.rst`_
   * - pc-05
     - packet_core
     - babcd17
     - detailed placement, ideal clocks
     - +0.432 (flow)
     - 0
     - -0.398 before the clock tree
     -
     -
     - 296,968 um2 with scan
     -
   * - so-pc-03
     - packet_core
     - babcd17 layout, 78d3869 RTL
     - whole sign-off with --record: SIGNOFF PASS
     - +0.634 (sign-off)
     - 0
     - +0.048 (sign-off)
     -
     - 0
     - 310,299 um2, 52.0%
     - `so-pc-03.rst`_
   * - so-top-03
     - balaguer_rte
     - babcd17 layout, d033e44 sources
     - whole sign-off, stopped in DRC
     - +0.296 (sign-off)
     - 0
     - +0.067 (sign-off)
     -
     - not finished
     -
     - `so-top-03.rst`_
   * - mut-02
     - balaguer_rte
     - 4754413
     - mutants only
     -
     -
     -
     -
     -
     - 28 of 30 and 20 of 20 caught
     -
   * - so-top-04
     - balaguer_rte
     - babcd17 layout
     - whole sign-off, stopped in DRC after the RTL changed under it
     - +0.296 (sign-off)
     - 0
     - +0.067 (sign-off)
     -
     - LVS clean
     -
     - `so-top-05.rst`_
   * - pc-06
     - packet_core
     - 0b8cebb
     - GDS
     - +0.804 (flow)
     - 0
     - +0.040 (flow)
     -
     - router 0
     - 52%
     -
   * - top-05
     - balaguer_rte
     - 0b8cebb
     - GDS
     - +0.707 (flow)
     - 0
     - +0.071 (flow)
     -
     - router 0
     - 15,395 cells at synthesis
     -
   * - so-pc-04
     - packet_core
     - 0b8cebb
     - whole sign-off; bench stale
     - +0.554 (sign-off)
     - 0
     - +0.047 (sign-off)
     -
     - 0
     - 307,430 um2, 51.9%
     - `so-top-05.rst`_
   * - so-top-05
     - balaguer_rte
     - 0b8cebb
     - whole sign-off; bench stale
     - +0.205 (sign-off)
     - 0
     - +0.067 (sign-off)
     -
     - 0
     - 384,490 um2
     - `so-top-05.rst`_
   * - so-pc-05
     - packet_core
     - b718522, layout 0b8cebb
     - whole sign-off with --record: SIGNOFF PASS
     - +0.554 (sign-off)
     - 0
     - +0.047 (sign-off)
     -
     - 0
     - 307,432 um2, 51.9%
     - `so-top-06.rst`_
   * - so-top-06
     - balaguer_rte
     - b718522, layout 0b8cebb
     - whole sign-off with --record: 30 of 30 checks passed, stale pending row
     - +0.205 (sign-off)
     - 0
     - +0.067 (sign-off)
     -
     - 0
     - 384,495 um2
     - `so-top-06.rst`_
   * - chk-01
     - both
     - d576793, layout 0b8cebb
     - own checks on the routed layouts
     -
     -
     -
     -
     -
     - two check faults found and fixed, then all pass
     - `so-top-05.rst`_
   * - so-pc-06
     - packet_core
     - dc005f3, layout 0b8cebb
     - whole sign-off with --record: SIGNOFF PASS
     - +0.554 (sign-off)
     - 0
     - +0.047 (sign-off)
     -
     - 0
     - 307,432 um2, 51.9%
     - `so-top-07.rst`_
   * - so-top-07
     - balaguer_rte
     - dc005f3, layout 0b8cebb
     - whole sign-off with --record: SIGNOFF PASS
     - +0.205 (sign-off)
     - 0
     - +0.067 (sign-off)
     -
     - 0
     - 384,495 um2
     - `so-top-07.rst`_
   * - chk-02
     - both
     - 5df452a, layout 0b8cebb
     - own checks on the routed layouts, all pass
     - +0.707 (flat, flow's extraction)
     - 0
     - +0.071 (flat)
     -
     -
     - scan 4 and 22 chains, reset-X, SRAM pins, floorplan, clock levels
     -
   * - ci4
     - both
     - df3a7ae
     - CI dry run from a clean clone with an empty HOME
     -
     -
     -
     -
     -
     - mutants 28 of 30 and 17 of 20 (partition), 28 of 30 and 20 of 20 (top); coverage 100%
     -
   * - ft-01
     - both
     - fcd886e
     - flat timing on sign-off's parasitics (timing group of each level)
     - +0.205 (flat, top)
     - 0
     - +0.067 (flat)
     -
     -
     - inside partition +0.553, top to partition +0.787, partition to top +1.836
     - `ft-01.rst`_
   * - pw-01
     - both
     - fcd886e
     - power and static drop, grid current density
     -
     -
     -
     -
     -
     - drop 0.08% and 0.10%; worst rail 7.8% and 15.1% of its current limit
     - `pw-01.rst`_
   * - gl-01
     - both
     - fcd886e, bench 0c6c4b2
     - latency and address-map run on the flat final netlist
     -
     -
     -
     -
     -
     - FIGURE shm_load_latency_cycles 6; 8,192 words compared, X and two random starts
     - `gl-01.rst`_
   * - model-02
     - both
     - a73a842
     - protocol model with the core reset in steps
     -
     -
     -
     -
     -
     - 46,195,264 states, no error; variants 5 and 6 fail
     - `model-02.rst`_
   * - mut-01
     - both
     - fcd886e, 51e5a65
     - surviving mutants: checks and proofs
     -
     -
     -
     -
     -
     - partition 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20 (at 51e5a65)
     - `mut-01.rst`_
   * - rdc-01
     - balaguer_rte
     - d9b0d97
     - core reset crossing checks, frozen and fixed RTL
     -
     -
     -
     -
     -
     - 160 resets swept, all edges within the specification
     - `rdc-01.rst`_
   * - x2
     - balaguer_rte
     - d9b0d97 (working tree)
     - crossings, structure, equivalence, RTL, slack, electrical and clocks on the new layout: all pass
     - +0.155 (sign-off)
     - 0
     - +0.069 (sign-off)
     -
     -
     -
     - `rdc-01.rst`_
   * - so-pc-07
     - packet_core
     - f81743a
     - make signoff, whole sign-off with --record: SIGNOFF PASS
     - +0.554 (sign-off)
     - 0
     - +0.047 (sign-off)
     -
     - 0
     - 307,432 um2, 51.9%
     - `so-top-08.rst`_
   * - so-top-08
     - balaguer_rte
     - f81743a
     - make signoff, whole sign-off with --record: SIGNOFF PASS
     - +0.155 (sign-off)
     - 0
     - +0.069 (sign-off)
     -
     - 0
     - 382,460 um2; mutants 30 of 30 and 20 of 20
     - `so-top-08.rst`_
   * - chk-03
     - both
     - f81743a
     - own checks in make signoff, all pass
     - +0.156 (flat, sign-off's parasitics)
     - 0
     - +0.069 (flat)
     -
     -
     - flat final-netlist latency 6; grid current 7.8% and 9.3% of the limit
     - `so-top-08.rst`_
   * - rel-pc
     - packet_core
     - f81743a
     - signoff run --release: SIGNOFF PASS
     - +0.554 (sign-off)
     - 0
     - +0.047 (sign-off)
     -
     - 0
     - record compared
     - `so-top-08.rst`_
   * - rel-top
     - balaguer_rte
     - f81743a
     - signoff run --release: SIGNOFF PASS
     - +0.155 (sign-off)
     - 0
     - +0.069 (sign-off)
     -
     - 0
     - record compared
     - `so-top-08.rst`_
   * - pw-02
     - both
     - f81743a
     - grid current of the supply pin straps, fed at their ends
     -
     -
     -
     -
     -
     - top TopMetal2 strap 8.6% of its limit; partition TopMetal1 at most 4.5%, an upper bound
     - `pw-02.rst`_
   * - ab-01
     - both
     - f81743a
     - timing views against flat timing, release 1.0: FAIL
     -
     -
     -
     -
     -
     - partition abstract up to 197 ps, top's model up to 664 ps optimistic
     - `ab-01.rst`_
   * - mut-02
     - balaguer_rte
     - 1a9efbf
     - sign-off's proofs of top mutant 5 under load
     -
     -
     -
     -
     -
     - 30 of 30 in three runs; the proofs need 26 to 40 s of CPU time against 31 s
     - `mut-02.rst`_
   * - so-pc-08
     - packet_core
     - ed7d363
     - make signoff, whole sign-off with --record: SIGNOFF PASS
     - +0.554 (sign-off)
     - 0
     - +0.080 (sign-off)
     -
     - 0
     - 308,058 um2, 52.0%; mutants 28 of 30 and 19 of 20
     - `so-top-09.rst`_
   * - so-top-09
     - balaguer_rte
     - ed7d363
     - make signoff, whole sign-off with --record: SIGNOFF PASS
     - +0.137 (sign-off)
     - 0
     - +0.064 (sign-off)
     -
     - 0
     - 382,568 um2; mutants 30 of 30 and 20 of 20
     - `so-top-09.rst`_
   * - chk-04
     - both
     - ed7d363, 7f37d62
     - own checks in make signoff, then again after the correlation check's change: all pass
     - +0.135 (flat, sign-off's parasitics)
     - 0
     - +0.064 (flat)
     -
     -
     - flow against sign-off within 2.1 ps; views at most 4.2 ps optimistic
     - `so-top-09.rst`_
   * - cc-01
     - both
     - f81743a, ed7d363
     - the flow's final timing against sign-off's, before and after
     - +0.1353 (flow), +0.1375 (sign-off)
     -
     - +0.0636 (flow and sign-off)
     -
     -
     - release 1.0 read 0.24 ns (partition) and 0.60 ns (top) kinder
     - `cc-01.rst`_
   * - ab-02
     - both
     - ed7d363
     - timing views against flat timing, release 1.1: PASS
     -
     -
     -
     -
     -
     - partition abstract at most 1.7 ps, top's model at most 4.2 ps optimistic
     - `ab-02.rst`_
   * - rel-pc-11
     - packet_core
     - be15ec8
     - signoff run --release: SIGNOFF PASS
     - +0.554 (sign-off)
     - 0
     - +0.080 (sign-off)
     -
     - 0
     - record compared
     - `so-top-09.rst`_
   * - rel-top-11
     - balaguer_rte
     - be15ec8
     - signoff run --release: SIGNOFF PASS
     - +0.137 (sign-off)
     - 0
     - +0.064 (sign-off)
     -
     - 0
     - record compared; mutants 30 of 30 and 20 of 20
     - `so-top-09.rst`_

   * - pw-03
     - both
     - be15ec8, 1dc14ff
     - power breakdown on sign-off's workload, release 1.1 and 1.2: PASS
     -
     -
     -
     -
     -
     - 11.88 to 10.23 mW a partition, 75.89 to 56.01 mW the block
     - `pw-03.rst`_
   * - tr-01
     - both
     - 8cb4717
     - port traces against release 1.1, twelve bench runs: PASS
     -
     -
     -
     -
     -
     - 4,843,394 cycles, no mismatch
     - `tr-01.rst`_
   * - so-pc-09
     - packet_core
     - f7b22aa
     - whole sign-off, release 1.2: SIGNOFF PASS
     - +0.630 (sign-off)
     - 0
     - +0.077 (sign-off)
     -
     - 0
     - 304,250 um2, 51.6%; 10.23 mW
     - `so-top-10.rst`_
   * - so-top-10
     - balaguer_rte
     - f7b22aa
     - whole sign-off, release 1.2: SIGNOFF PASS
     - +0.221 (sign-off)
     - 0
     - +0.053 (sign-off)
     -
     - 0
     - 346,780 um2, 75.5% with the partitions; 56.01 mW
     - `so-top-10.rst`_
   * - chk-05
     - both
     - f7b22aa
     - every own check on the layouts of so-pc-09 and so-top-10: PASS
     - +0.221 (flat)
     - 0
     - +0.053 (flat)
     -
     -
     -
     - `so-top-10.rst`_
   * - rel-pc-12
     - packet_core
     - 1dc14ff
     - signoff run --release: SIGNOFF PASS
     - +0.630 (sign-off)
     - 0
     - +0.077 (sign-off)
     -
     - 0
     - record compared; mutants 27 of 30 and 19 of 20
     - `so-top-10.rst`_
   * - rel-top-12
     - balaguer_rte
     - 1dc14ff
     - signoff run --release: SIGNOFF PASS
     - +0.221 (sign-off)
     - 0
     - +0.053 (sign-off)
     -
     - 0
     - record compared; mutants 30 of 30 and 20 of 20
     - `so-top-10.rst`_
   * - st-01
     - both
     - 4ec4a27
     - release 1.2 layouts timed at 8.0 ns, then both levels closed at 8.0 ns (build g1)
     - -0.289, then +0.484 (sign-off, 8.0 ns)
     - -0.289, then 0
     - +0.053, then +0.055 (sign-off)
     -
     -
     - 1 failing endpoint, then none
     - `st-01.rst`_
   * - bn-01
     - both
     - 5c15ae8
     - bench at 8.0 ns: 11 of 12 runs, protocol stops at R22's frame check
     -
     -
     -
     -
     -
     - 4.57 instructions per nibble
     - `so-top-11.rst`_
   * - bn-02
     - both
     - 67cbce5
     - bench copy with R22's 8.0 ns frame, at 8.0 ns: 12 of 12 runs
     -
     -
     -
     -
     -
     - 4.57 instructions per nibble
     - `so-top-11.rst`_
   * - so-pc-10
     - packet_core
     - 5c15ae8
     - whole sign-off, release 1.3, 117.5 MHz: SIGNOFF PASS
     - +0.994 (sign-off)
     - 0
     - +0.062 (sign-off)
     -
     - 0
     - 305,986 um2, 51.8%; 10.28 mW
     - `so-top-11.rst`_
   * - so-pc125-01
     - packet_core
     - 5c15ae8
     - whole sign-off, release 1.3, 125 MHz: SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.062 (sign-off)
     -
     - 0
     - the same layout; 11.18 mW
     - `so-top-11.rst`_
   * - so-top-11
     - balaguer_rte
     - 5c15ae8
     - whole sign-off, release 1.3, 117.5 MHz: SIGNOFF PASS
     - +1.002 (sign-off)
     - 0
     - +0.056 (sign-off)
     -
     - 0
     - 343,678 um2, 75.4% with the partitions; 56.12 mW
     - `so-top-11.rst`_
   * - so-top125-01
     - balaguer_rte
     - 5c15ae8
     - whole sign-off, release 1.3, 125 MHz: SIGNOFF PASS
     - +0.492 (sign-off)
     - 0
     - +0.056 (sign-off)
     -
     - 0
     - the same layout; 60.44 mW
     - `so-top-11.rst`_
   * - chk-06
     - both
     - 5c15ae8
     - every own check at both grades on the layouts of so-pc-10 and so-top-11: PASS
     - +0.994 and +0.484 (flat)
     - 0
     - +0.055 (flat)
     -
     -
     -
     - `so-top-11.rst`_
   * - tr-02
     - both
     - 97e6c12
     - port traces against 1dc14ff, whose RTL is the same: PASS
     -
     -
     -
     -
     -
     - 4,843,394 cycles, no mismatch
     - `so-top-11.rst`_
   * - rel-pc-13
     - packet_core
     - 5692d29
     - signoff run --release, 117.5 MHz: SIGNOFF PASS
     - +0.994 (sign-off)
     - 0
     - +0.062 (sign-off)
     -
     - 0
     - record compared; mutants 27 of 30 and 19 of 20
     - `so-top-11.rst`_
   * - rel-pc125-13
     - packet_core
     - 5692d29
     - signoff run --release, 125 MHz: SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.062 (sign-off)
     -
     - 0
     - record compared; mutants 27 of 30 and 19 of 20
     - `so-top-11.rst`_
   * - rel-top-13
     - balaguer_rte
     - 5692d29
     - signoff run --release, 117.5 MHz: SIGNOFF FAIL, record (power counted with the 125 MHz partition run)
     - +1.002 (sign-off)
     - 0
     - +0.056 (sign-off)
     -
     - 0
     - 59.72 mW against 56.12 recorded
     - `so-top-11.rst`_
   * - rel-top-13b
     - balaguer_rte
     - 1ab26ac
     - signoff run --release, 117.5 MHz: SIGNOFF PASS
     - +1.002 (sign-off)
     - 0
     - +0.056 (sign-off)
     -
     - 0
     - record compared; mutants 29 of 30 and 20 of 20
     - `so-top-11.rst`_
   * - rel-top125-13
     - balaguer_rte
     - 5692d29
     - signoff run --release, 125 MHz: SIGNOFF PASS
     - +0.492 (sign-off)
     - 0
     - +0.056 (sign-off)
     -
     - 0
     - record compared; mutants 30 of 30 and 20 of 20
     - `so-top-11.rst`_
   * - lef-01
     - both
     - f9c1106
     - partition abstract with its TopMetal1 supply pins open, top rebuilt; sign-off lvs, ir, drc, timing, macros, grid: all pass
     - +1.134 (sign-off)
     - 0
     - +0.034 (sign-off)
     -
     - 0
     - 3464 TopVia2 cuts on the partitions' straps as before; grid current 8.0% of the limit
     - `lef-01.rst`_
   * - lef-02
     - balaguer_rte
     - 4927df6
     - GDS; TopMetal1 blocked over each whole partition after the grid is made
     - +0.432 (flow, 8.0 ns)
     - 0
     - +0.055 (flow)
     -
     -
     - final DEF equal to release 1.3's but for four blockages
     - `lef-01.rst`_
   * - mut-03
     - both
     - 7401253, 484e222
     - surviving mutants: the mask-write check, and why 17, 24, 97 and top 5 stay
     -
     -
     -
     -
     -
     - partition 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20
     - `mut-03.rst`_
   * - ab-03
     - both
     - c4fed3b
     - view check in func and shift mode, core_rst_n by clock, on release 1.3's build: PASS at both grades
     -
     -
     -
     -
     -
     - at most 3.4 ps (abstract) and 5.3 ps (model) optimistic
     - `ab-03.rst`_
   * - so-pc-11
     - packet_core
     - ad0142c
     - whole sign-off, release 1.4, 117.5 MHz: SIGNOFF PASS
     - +0.994 (sign-off)
     - 0
     - +0.062 (sign-off)
     -
     - 0
     - 305,986 um2, 51.8%; 10.28 mW; mutants 28 of 30 and 19 of 20
     - `so-top-12.rst`_
   * - so-pc125-02
     - packet_core
     - ad0142c
     - whole sign-off, release 1.4, 125 MHz, bench at 8.0 ns: SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.062 (sign-off)
     -
     - 0
     - the same layout; 11.18 mW; mutants 28 of 30 and 19 of 20
     - `so-top-12.rst`_
   * - so-top-12
     - balaguer_rte
     - ad0142c
     - whole sign-off, release 1.4, 117.5 MHz: SIGNOFF PASS
     - +1.002 (sign-off)
     - 0
     - +0.056 (sign-off)
     -
     - 0
     - 343,678 um2; 56.12 mW; mutants 30 of 30 and 20 of 20
     - `so-top-12.rst`_
   * - so-top125-02
     - balaguer_rte
     - ad0142c
     - whole sign-off, release 1.4, 125 MHz, bench at 8.0 ns: SIGNOFF PASS
     - +0.492 (sign-off)
     - 0
     - +0.056 (sign-off)
     -
     - 0
     - the same layout; 60.44 mW; mutants 30 of 30 and 20 of 20
     - `so-top-12.rst`_
   * - chk-07
     - both
     - ad0142c
     - every own check at both grades on the layouts of so-pc-11 and so-top-12: PASS
     - +0.994 and +0.484 (flat)
     - 0
     - +0.055 (flat)
     -
     -
     -
     - `so-top-12.rst`_
   * - bn-03
     - both
     - ad0142c
     - make bench at 8.51 and at 8.0 ns: 12 of 12 runs at both
     -
     -
     -
     -
     -
     -
     - `so-top-12.rst`_
   * - rel-pc-14
     - packet_core
     - 961a991
     - signoff run --release, 117.5 MHz: SIGNOFF PASS
     - +0.994 (sign-off)
     - 0
     - +0.062 (sign-off)
     -
     - 0
     - record compared
     - `so-top-12.rst`_
   * - rel-pc125-14
     - packet_core
     - 961a991
     - signoff run --release, 125 MHz: SIGNOFF PASS
     - +0.484 (sign-off)
     - 0
     - +0.062 (sign-off)
     -
     - 0
     - record compared
     - `so-top-12.rst`_
   * - rel-top-14
     - balaguer_rte
     - 961a991
     - signoff run --release, 117.5 MHz: SIGNOFF PASS
     - +1.002 (sign-off)
     - 0
     - +0.056 (sign-off)
     -
     - 0
     - record compared; mutants 30 of 30 and 20 of 20
     - `so-top-12.rst`_
   * - rel-top125-14
     - balaguer_rte
     - 961a991
     - signoff run --release, 125 MHz: SIGNOFF PASS
     - +0.492 (sign-off)
     - 0
     - +0.056 (sign-off)
     -
     - 0
     - record compared; mutants 30 of 30 and 20 of 20
     - `so-top-12.rst`_
   * - tr-02
     - both
     - 8e45b15
     - port traces of the twelve bench runs against release 1.4 (961a991), 8.51 and 8.0 ns: PASS
     - 
     - 
     - 
     - 
     - 
     - 4,875,049 and 4,722,037 cycles, no mismatch
     - `eco-01.rst`_
   * - eco-t1
     - packet_core
     - 8875d39
     - whole sign-off of the first patched layout, 117.5 MHz: SIGNOFF FAIL on rebuilt (views not yet renewed) and record (power 2.2% below the csv), all else passed
     - +0.995 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 
     - 0
     - 10.051 mW; frozen 9 of 9
     - `eco-01.rst`_
   * - eco-01
     - packet_core
     - 25d0d2b
     - functional ECO on release 1.4's routed partition, rebuilt from 961a991 in the clean checkout
     - +0.702 at the gate's enable (flow, 8.0 ns)
     - 0
     - +0.618 there (flow)
     - 
     - 0 (router)
     - 2 cells added, 1 removed, 6 nets rerouted
     - `eco-01.rst`_
   * - so-pc-12
     - packet_core
     - 25d0d2b
     - whole sign-off, release 1.5, 117.5 MHz: SIGNOFF PASS
     - +0.995 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 
     - 0
     - 305,993 um2; 10.05 mW; frozen 9 of 9; mutants 28 of 30 and 19 of 20
     - `so-top-14.rst`_
   * - so-pc125-03
     - packet_core
     - 25d0d2b
     - whole sign-off, release 1.5, 125 MHz: SIGNOFF PASS
     - +0.485 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 
     - 0
     - the same layout; 10.94 mW; frozen 9 of 9; mutants 28 of 30 and 19 of 20
     - `so-top-14.rst`_
   * - so-top-13
     - balaguer_rte
     - 25d0d2b
     - whole sign-off, release 1.5, 117.5 MHz: size, equiv and gatesim errored (no files.synth: make had not built the top's netlist); stopped in mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `so-top-14.rst`_
   * - so-top125-03
     - balaguer_rte
     - 25d0d2b
     - the same at 125 MHz
     - 
     - 
     - 
     - 
     - 
     - 
     - `so-top-14.rst`_
   * - so-top-14
     - balaguer_rte
     - 25d0d2b, netlist built as 139f5f7 does
     - whole sign-off, release 1.5, 117.5 MHz: SIGNOFF PASS
     - +1.002 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 
     - 0
     - 343,678 um2; 55.20 mW; frozen 4 of 4; mutants 29 of 30 and 20 of 20
     - `so-top-14.rst`_
   * - so-top125-04
     - balaguer_rte
     - 25d0d2b, netlist built as 139f5f7 does
     - whole sign-off, release 1.5, 125 MHz: SIGNOFF PASS
     - +0.492 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 
     - 0
     - the same layout; 59.49 mW; frozen 4 of 4; mutants 29 of 30 and 20 of 20
     - `so-top-14.rst`_
   * - chk-08
     - both
     - 139f5f7
     - every own check at both grades on the layouts of so-pc-12 and so-top-14: PASS
     - +0.995 flat at 8.51 ns, +0.485 at 8.0 ns
     - 0
     - 
     - 
     - 
     - 
     - `so-top-14.rst`_
   * - rel-pc-15
     - packet_core
     - 25d0d2b, csv of 63ea539
     - signoff run --release, 117.5 MHz: SIGNOFF PASS
     - +0.995 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 
     - 0
     - record compared
     - `so-top-14.rst`_
   * - rel-pc125-15
     - packet_core
     - 25d0d2b, csv of 63ea539
     - signoff run --release, 125 MHz: SIGNOFF PASS
     - +0.485 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 
     - 0
     - record compared
     - `so-top-14.rst`_
   * - rel-top-15
     - balaguer_rte
     - 139f5f7, csv of 63ea539
     - signoff run --release, 117.5 MHz: SIGNOFF PASS
     - +1.002 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 
     - 0
     - record compared; mutants 29 of 30 and 20 of 20
     - `so-top-14.rst`_
   * - rel-top125-15
     - balaguer_rte
     - 139f5f7, csv of 63ea539
     - signoff run --release, 125 MHz: SIGNOFF PASS
     - +0.492 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 
     - 0
     - record compared; mutants 29 of 30 and 20 of 20
     - `so-top-14.rst`_
   * - race-01
     - both
     - d3b38b6 on 27c2ce2 and 97a5192
     - control run with the start sweep: FAIL on release 1.5's RTL at 8.51 and 8.0 ns (15, 17, 14, 18 and 19, 13, 17, 21 faults on cores 0 to 3), PASS with the repair; all twelve runs PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - `race-01.rst`_
   * - lay-16a
     - both
     - 5002ee8
     - new run of both levels from the RTL, 8 threads, to GDS and views
     - +0.499 partition, +0.493 top (flow, 8.0 ns)
     - 0
     - +0.044, +0.053 (flow)
     - 
     - 
     - 15,818 and 10,084 cells at synthesis
     - `race-01.rst`_
   * - t16-pc
     - packet_core
     - c0030b2
     - whole sign-off of lay-16a's partition before the start sweep joined the bench, both grades: SIGNOFF FAIL on record alone (wire length 2.8% over release 1.5's csv), all else passed
     - +1.012, +0.502 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 
     - 0
     - 10.236 and 11.142 mW
     - `race-01.rst`_
   * - ci16
     - both
     - aadf18f
     - ``.ci/run`` on a clean clone, empty HOME, beside the sign-off: exit 0 in 1264 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `race-01.rst`_
   * - tr-03
     - both
     - aadf18f
     - port traces of the twelve bench runs against release 1.5 (139f5f7), 8.51 and 8.0 ns: eleven runs equal in every cycle; control differs from its first start-race trial on, and fails on release 1.5's RTL
     - 
     - 
     - 
     - 
     - 
     - 5,120,206 and 4,973,774 cycles compared
     - `race-01.rst`_
   * - so-pc-13
     - packet_core
     - aadf18f
     - whole sign-off, 117.5 MHz: SIGNOFF PASS
     - +1.012 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 
     - 0
     - 306,717 um2; 10.24 mW; mutants 28 of 30 and 19 of 20
     - `race-01.rst`_
   * - so-pc125-04
     - packet_core
     - aadf18f
     - whole sign-off, 125 MHz: SIGNOFF PASS
     - +0.502 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 
     - 0
     - the same layout; 11.14 mW; mutants 28 of 30 and 19 of 20
     - `race-01.rst`_
   * - so-top-15
     - balaguer_rte
     - aadf18f
     - whole sign-off, 117.5 MHz: SIGNOFF FAIL on antenna alone (net4865 at u_core3/evt_in[19], ratio 200.94 against 200), 30 passed
     - +1.002 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 
     - 0
     - 347,637 um2; 56.31 mW; mutants 30 of 30 and 20 of 20
     - `race-01.rst`_
   * - so-top125-05
     - balaguer_rte
     - aadf18f
     - the same at 125 MHz: SIGNOFF FAIL on antenna alone
     - +0.492 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 
     - 0
     - the same layout; 60.67 mW; mutants 30 of 30 and 20 of 20
     - `race-01.rst`_
   * - lay-16b
     - balaguer_rte
     - 7934a0e
     - the top again with antenna diodes within 15% of the limit in its first routed repair; the partition byte for byte as lay-16a
     - +0.482 (flow, 8.0 ns)
     - 0
     - +0.052 (flow)
     - 
     - 
     - 19 diodes added
     - `race-01.rst`_
   * - ant-t2
     - balaguer_rte
     - 7934a0e
     - sign-off antenna and routing checks alone on lay-16b: PASS
     - 
     - 
     - 
     - 
     - 0
     - 
     - `race-01.rst`_
   * - so-pc-14
     - packet_core
     - 8a45934
     - whole sign-off, release 1.6, 117.5 MHz: SIGNOFF PASS
     - +1.012 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 
     - 0
     - 306,717 um2; 10.24 mW; mutants 28 of 30 and 19 of 20
     - `race-01.rst`_
   * - so-pc125-05
     - packet_core
     - 8a45934
     - whole sign-off, release 1.6, 125 MHz: SIGNOFF PASS
     - +0.502 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 
     - 0
     - the same layout; 11.14 mW; mutants 28 of 30 and 19 of 20
     - `race-01.rst`_
   * - so-top-16
     - balaguer_rte
     - 8a45934
     - whole sign-off, release 1.6, 117.5 MHz: SIGNOFF PASS
     - +0.991 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 
     - 0
     - 347,735 um2; 56.31 mW; mutants 30 of 30 and 20 of 20
     - `race-01.rst`_
   * - so-top125-06
     - balaguer_rte
     - 8a45934
     - whole sign-off, release 1.6, 125 MHz: SIGNOFF PASS
     - +0.481 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 
     - 0
     - the same layout; 60.67 mW; mutants 30 of 30 and 20 of 20
     - `race-01.rst`_
   * - chk-09
     - both
     - 8a45934
     - every own check at both grades on the layouts of so-pc-14 and so-top-16: PASS
     - +0.992 flat at 8.51 ns, +0.482 at 8.0 ns
     - 0
     - +0.062 flat
     - 
     - 
     - views 2.7 and 6.1 ps optimistic at most
     - `race-01.rst`_
   * - rel-pc-16
     - packet_core
     - 8a45934, csv of 7f5e8ed
     - signoff run --release, 117.5 MHz: SIGNOFF PASS
     - +1.012 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 
     - 0
     - record compared
     - `race-01.rst`_
   * - rel-pc125-16
     - packet_core
     - 8a45934, csv of 7f5e8ed
     - signoff run --release, 125 MHz: SIGNOFF PASS
     - +0.502 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 
     - 0
     - record compared
     - `race-01.rst`_
   * - rel-top-16
     - balaguer_rte
     - 8a45934, csv of 7f5e8ed
     - signoff run --release, 117.5 MHz: SIGNOFF PASS
     - +0.991 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 
     - 0
     - record compared; mutants 30 of 30 and 20 of 20
     - `race-01.rst`_
   * - rel-top125-16
     - balaguer_rte
     - 8a45934, csv of 7f5e8ed
     - signoff run --release, 125 MHz: SIGNOFF PASS
     - +0.481 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 
     - 0
     - record compared; mutants 30 of 30 and 20 of 20
     - `race-01.rst`_
   * - ci16b
     - both
     - 968dfe4
     - ``.ci/run`` on a clean clone, empty HOME, idle machine: exit 0 in 1041 s; its bench's twelve runs took 56 s
     - 
     - 
     - 
     - 
     - 
     - 
     - `race-01.rst`_

.. _syn-01-contexts.rst: syn-01-contexts.rst
.. _pc-02-outline.rst: pc-02-outline.rst
.. _top-01-port-buffers.rst: top-01-port-buffers.rst
.. _eq-01-hints.rst: eq-01-hints.rst
.. _so-pc-01.rst: so-pc-01.rst
.. _so-top-02.rst: so-top-02.rst
.. _so-pc-02.rst: so-pc-02.rst
.. _so-pc-03.rst: so-pc-03.rst
.. _so-top-03.rst: so-top-03.rst
.. _top-04-placed-reset.rst: top-04-placed-reset.rst
.. _so-top-05.rst: so-top-05.rst
.. _so-top-06.rst: so-top-06.rst
.. _so-top-07.rst: so-top-07.rst
.. _ft-01.rst: ft-01.rst
.. _pw-01.rst: pw-01.rst
.. _gl-01.rst: gl-01.rst
.. _model-02.rst: model-02.rst
.. _mut-01.rst: mut-01.rst
.. _rdc-01.rst: rdc-01.rst
.. _so-top-08.rst: so-top-08.rst
.. _pw-02.rst: pw-02.rst
.. _ab-01.rst: ab-01.rst
.. _mut-02.rst: mut-02.rst
.. _cc-01.rst: cc-01.rst
.. _ab-02.rst: ab-02.rst
.. _so-top-09.rst: so-top-09.rst
.. _pw-03.rst: pw-03.rst
.. _tr-01.rst: tr-01.rst
.. _so-top-10.rst: so-top-10.rst
.. _st-01.rst: st-01.rst
.. _so-top-11.rst: so-top-11.rst
.. _lef-01.rst: lef-01.rst
.. _mut-03.rst: mut-03.rst
.. _ab-03.rst: ab-03.rst
.. _so-top-12.rst: so-top-12.rst
.. _eco-01.rst: eco-01.rst
.. _so-top-14.rst: so-top-14.rst
.. _race-01.rst: race-01.rst
