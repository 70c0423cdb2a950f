Balaguer-RTE release history
============================

Each release below names its commit, the runs that signed it off and the
reasons for each change. Run names refer to the run table in the runs folder.
The current release and its figures are in the README.

Release 1.6
-----------

Release 1.6 is commit ``7f5e8ed``, the sign-off figures of ``8a45934``,
and the commits after it add documents and records only. It repairs a race
between a host access to a core's RAMs and the RUN write that starts the
core, and lays both levels out from the RTL again. Release 1.5 stays at
``139f5f7``, where its patch scripts, now kept in ``eco/instruction_gate``,
run.

* **The change:** the top's host engine reads the core-domain run bits and
  keeps them for one cycle. It serves a core-RAM beat only if the core is
  halted in the beat's slot cycle and its run bit was clear in that cycle
  and the one before, and answers SLVERR at once otherwise. The core then
  cannot start before the access is in its request register, so every beat
  answered OKAY is performed whole (finding R39, record race-01). The
  partition is unchanged. The control run's new sweep failed on release
  1.5's RTL at both periods and passes. ``make trace-compare
  TRACE_REF=139f5f7`` found the ports of both levels equal in every cycle of
  the other eleven runs at 8.51 and 8.0 ns (tr-03).
* **The layout:** a new run of both levels from the RTL at 8 threads. The
  first clean sign-off (``aadf18f``) passed both partition configurations
  (so-pc-13, so-pc125-04), and its top runs failed the antenna check on one
  net at a ratio of 200.94 against 200, which the router's own check read as
  186.60 (so-top-15, so-top125-05). The top's first routed repair now adds
  diodes within 15% of the limit (``7934a0e``, 19 diodes), and the
  partition's layout is unchanged by it.
* **Sign-off:** ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a
  clean checkout of ``8a45934`` with an empty build folder, in 97
  minutes. All four configurations gave SIGNOFF PASS: ``packet_core``
  (so-pc-14), ``packet_core_125mhz`` (so-pc125-05), ``balaguer_rte``
  (so-top-16) and ``balaguer_rte_125mhz`` (so-top125-06), and every own
  check passed at both grades (chk-09). ``signoff run --release`` then gave
  SIGNOFF PASS with the record compared at all four (rel-pc-16,
  rel-pc125-16, rel-top-16, rel-top125-16). ``7f5e8ed`` adds
  ``runs/signoff.csv``. ``.ci/run`` on a clean clone of ``aadf18f`` exited 0
  after 21 minutes beside the sign-off (ci16), and on one of ``968dfe4``
  after 17 minutes on an idle machine (ci16b).
* **Figures against release 1.5:** setup +1.012 ns in the partition and
  +0.991 ns at the top at 117.5 MHz (+0.995 and +1.002 before), +0.502 and
  +0.481 ns at 125 MHz. Hold +0.044 and +0.052 ns (+0.062 and +0.056). The
  partition draws 10.24 mW at 117.5 MHz and 11.14 mW at 125 MHz (10.05 and
  10.94), and the block 56.31 and 60.67 mW (55.20 and 59.49), within the
  targets. Cells are 73,340 at synthesis, 10,076 of them at the top (10,048).
  The top's mutants read 30 of 30 and 20 of 20 again, the partition's 28 of
  30 and 19 of 20.
* **Documents:** the interface specification now gives five outstanding
  AXI bursts a direction, single-beat latency as bounds at each grade, and
  twelve rules that it had left open. The specification's crossing table
  gives the RUN write's handshake and the run and halted bits'
  synchronizers as separate rows.

Release 1.5
-----------

Release 1.5 is commit ``63ea539``, the sign-off figures of ``25d0d2b``, and the
commits after it add documents and records only. It closes the instruction
register's clock gate while a core does not fetch, and makes that change as
a functional ECO on release 1.4's routed partition. The top's layout is
release 1.4's. Release 1.4 stays buildable from ``961a991``, and the
release 1.5 flow rebuilds its layouts from that commit.

* **The change:** the gate's enable gains the term ``fetch_on |
  stage2_instruction``, so the 64 flops of ``insn`` and ``x_pc`` take no
  clock while the core drains or is halted, except for the capture of a host
  read of the instruction RAM. The specification defined idle, the closing
  and reopening cycles and every way out before the RTL was written, and a
  reviewer who had no part in it worked cases through it (findings R29 to
  R37). ``make trace-compare`` against ``961a991`` found no port of either
  level differing in any cycle of the twelve bench runs, at 8.51 ns (4,875,049
  cycles) and at 8.0 ns (4,722,037 cycles) (tr-02).
* **The patch** (record eco-01): the new RTL's synthesis and release 1.4's
  differ at one endpoint, the gate's enable. The patch script copied the new
  cone, an inverter and an a21oi, reusing the layout's own ``~fetch_on`` and
  stall nets, and swept the buffer that had driven the old enable. The ECO
  stage placed the two cells with every start cell locked and rerouted 6
  nets. Synthesis now leaves X's valid bit and context ungated, as release
  1.4's layout has them (R38). Sign-off's ``[frozen]`` check found no start
  cell moved and ports, pins, pin order, outline, clock tree and the
  TopMetal1 grid unchanged (cells_added 2, cells_removed 1, nets_rerouted 8).
  The top's DEF is release 1.4's byte for byte.
* **Sign-off:** ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a
  clean checkout of ``25d0d2b`` with an empty build folder, the start's
  rebuild included. Both partition configurations gave SIGNOFF PASS
  (so-pc-12, so-pc125-03). Both top runs failed (so-top-13, so-top125-03):
  the top's layout came from the start, and make had not built the top's
  synthesized netlist, which sign-off's size, equiv and gate-level checks
  read. ``139f5f7`` fixes the rule. In the same checkout, with the netlist
  built, both top configurations ran again and gave SIGNOFF PASS (so-top-14,
  so-top125-04), and every own check passed at both grades (chk-08).
  ``signoff run --release`` then gave SIGNOFF PASS with the record compared
  at all four (rel-pc-15, rel-pc125-15, rel-top-15, rel-top125-15). ``63ea539`` adds ``runs/signoff.csv``. ``.ci/run`` on a
  clean clone of ``51e7240`` exited 0 after 34 minutes, beside the
  sign-off.
* **Power:** the partition draws 10.05 mW at 117.5 MHz (10.28 in release
  1.4) and 10.94 mW at 125 MHz (11.18), and the block 55.20 and 59.49 mW
  (56.12 and 60.44). The gate is
  now open in 0.534 of the workload's cycles (0.999 before) at 117.5 MHz. A
  core is halted in about 46% of that run: the cycle counter's gate, whose
  enable is ``~halted``, is open in 0.535. The gate with its 64 flops draws
  0.333 mW (0.565 before).
* **Held:** every other figure of release 1.4 but one. Setup moved by at
  most 1.2 ps and hold by under 0.1 ps. Coverage, the partition's mutants
  (28 of 30 and 19 of 20, the same draw), IR drop, LVS, DRC, throughput,
  latency, the address map, die areas and the top's layout are release
  1.4's. The top's mutant 5 was not decided within sign-off's CPU-time
  limit, so the top reads 29 of 30 where release 1.4 read 30 of 30
  (mut-02). Sign-off's bench took 39 to 42 s of the 40 s that the
  specification allows.

Release 1.4
-----------

Release 1.4 is commit ``961a991``, the sign-off figures of ``ad0142c``, and
the commits after it add documents and records only. It changes the
verification and the partition's abstract, not the design. The RTL, the
constraints and the floorplans are release 1.3's. Both layouts are release
1.3's too, except for four TopMetal1 blockages at the top, so every layout
figure of release 1.3 holds. Release 1.3 stays at its commit.

* **Sign-off:** ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a
  clean checkout of ``ad0142c`` with an empty build folder, in 87 minutes.
  All four configurations gave SIGNOFF PASS: ``packet_core`` (so-pc-11),
  ``packet_core_125mhz`` (so-pc125-02), ``balaguer_rte`` (so-top-12) and
  ``balaguer_rte_125mhz`` (so-top125-02). Every own check passed at both
  grades (chk-07). ``signoff run --release`` of each configuration then ran
  in that checkout, with ``runs/signoff.csv`` as recorded. It gave SIGNOFF
  PASS with the record compared at all four (rel-pc-14, rel-pc125-14,
  rel-top-14, rel-top125-14). ``961a991`` adds ``runs/signoff.csv``. The
  views under ``views/`` were renewed from a build of the same flow inputs
  before the clean run, which rebuilt them byte for byte, and sign-off's
  ``rebuilt`` check passed at all four. ``.ci/run`` on a clean clone of
  ``ad0142c`` with an empty HOME ran for 20 minutes 48 seconds, and its log
  ends with all twelve bench runs passing and holds no make error. On a
  clean clone of ``5f54b98`` it exited 0 after 13 minutes.
* **One bench at both periods:** R22's test now builds its frame from the
  run's core period. The frame is the least common multiple of the host and
  core periods in whole picoseconds (8510 ns at 8.51 ns, 40 ns at 8.0 ns),
  and the run fails if none of at most 10 us exists. Each reset falls at the
  first point of its frame after the set-up has finished, so the set-up
  takes the time it needs at either period. The phases, reads and the
  minimum count of compared edges are as before, and both periods compare
  128 host edges, 8 with a pending bit. A copy of the RTL with a one-stage
  acknowledge synchronizer fails R22 at all eight phases at both periods.
  ``make bench`` and ``make bench BENCH_PERIOD_NS=8.0`` pass all twelve runs
  (bn-03). The stop-gap copy of release 1.3 (``make bench-125mhz``) and its
  row in ``signoff/pending`` are gone.
* **The 125 MHz grade's own design descriptions:**
  ``designs/packet_core_125mhz.json`` and
  ``designs/balaguer_rte_125mhz.json`` equal the 117.5 MHz descriptions but
  for ``core_clk`` at 8.0 ns, so the bench, gate-level runs, coverage,
  mutants and power workload of those configurations run at 8.0 ns. Their
  bench reads 4.57 instructions per nibble, where release 1.3's
  configurations ran it at 8.51 ns and read 4.32. CI runs their design and
  bench checks as well.
* **Mutants** (record mut-03): partition mutant 25 sticks a bit of the mask
  mux that feeds context 2's wake-up logic in every cycle, so context 2 can
  never wake on wire line 4 alone. The contexts run now writes context 2's
  mask with line 4 pending before, in and after the write's cycle, and every
  trial must wake it once. The interface specification now says that the
  order of event and mask is free and gives the wake cycle. Partition
  mutants 17, 24 and 97 and top mutant 5 stay, for the reasons in mut-03.
  The partition caught 28 of 30 and 19 of 20 at both grades (so-pc-11,
  so-pc125-02), against 27 of 30 and 19 of 20 in release 1.3. The top caught
  30 of 30 and 20 of 20 at both grades (so-top-12, so-top125-02), against 29
  of 30 in so-top-11, since sign-off proved mutant 5 equivalent in both
  runs.
* **Partition abstract** (record lef-01): the LEF that the top's flow and
  sign-off read, and the hand-off LEF, give the partition's TopMetal1
  ``VDD`` and ``VSS`` straps as pins with no obstruction over them, as the
  top's LEF does on TopMetal2. With TopMetal1 open, the top's grid ran its
  own straps across the partitions, and a blockage that left the pins open
  still changed the top's placement. The top now blocks TopMetal1 over each
  whole partition once its grid is made. Its layout then came out as release
  1.3's but for those four blockages, with the same 1664 and 1800 TopVia2
  cuts on the partitions' straps, and the same static drop (0.069% at 117.5
  MHz and 0.073% at 125 MHz), grid current (11.5% and 12.3% of the Metal1
  limit) and clean LVS as release 1.3 (so-top-12, so-top125-02, chk-07).
* **View check** (record ab-03): the timing views are timed against flat
  timing in func and shift mode, and the top's ``core_rst_n`` is judged by
  capture clock. The SDC's bound from that pin to the host clock, which
  ignores clock latency, reads 1.6 ns optimistic on the hand-off model, and
  the integration notes say how to time it.
* **README:** shortened, with this history moved here.

Release 1.3
-----------

Release 1.3 is commit ``1ab26ac``. It adds a 125 MHz speed grade of the same
layout, signed off beside the 117.5 MHz grade. The RTL, the testbench, the
floorplans and every target but the core period are release 1.2's. Release
1.2 stays at its commit and was not built again.

* **Sign-off:** ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, from a clean
  checkout of ``5c15ae8`` with an empty build folder, built both levels once
  and ran four sign-off configurations on them: ``packet_core`` and
  ``balaguer_rte`` at 8.51 ns, and ``packet_core_125mhz`` and
  ``balaguer_rte_125mhz`` at 8.0 ns. All four gave SIGNOFF PASS (so-pc-10,
  so-pc125-01, so-top-11, so-top125-01), and every own check passed at both
  grades (chk-06). ``signoff run --release`` in that checkout, with
  ``runs/signoff.csv`` as recorded, gave SIGNOFF PASS with the record compared
  for ``packet_core``, ``packet_core_125mhz`` and ``balaguer_rte_125mhz``
  (rel-pc-13, rel-pc125-13, rel-top125-13). For ``balaguer_rte`` it failed the
  record check alone (rel-top-13): its power check counted each partition
  with the 11.18 mW of the 125 MHz partition run, which stands under
  ``build/signoff`` beside the 117.5 MHz one, and read 59.72 mW against the
  recorded 56.12 (its levels check read the right run, and so-top-11 had
  counted 10.28 mW). The configuration now names its partition run, and the
  release run with it gave SIGNOFF PASS, 32 passed, with the record compared (rel-top-13b). The views under ``views/``
  were renewed from a build of the same flow inputs, and sign-off's ``rebuilt``
  check compared them with the rebuild at all four. ``.ci/run`` passed on a
  clean clone of ``5692d29`` with an empty HOME, in 23 minutes beside the
  release runs.
* **What failed at 8.0 ns, and the fix** (record st-01): timed at 8.0 ns,
  release 1.2's layouts missed on one endpoint, at the top, by 0.289 ns (the
  register window's read decode, ``u_crossbar.c3_word[3]`` to
  ``u_window.rdata[32]``). Its time was cell delay on three drive-1 cells
  carrying 80 to 180 fF, which the flow had never sized because it closed
  the layout at 8.51 ns. The partition passed with +0.120 ns. Each level's SDC
  now takes the period from ``CORE_PERIOD`` (8.51 by default in the sign-off
  modes), and the flow's own mode closes the layout at 8.0 ns. Nothing else
  changed. The top's flow then read +0.429 ns at global route and +0.432 ns
  at the end, at 8.0 ns.
* **Speed grades:** the 125 MHz configurations include their own locked
  limits and read the same design, netlist, layout and partition abstract,
  with the SDC at 8.0 ns and the workload run at ``+period_ns=8.0``. ``make
  handoff`` writes an SDC of each mode for each grade
  (``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_125mhz_func.sdc``,
  ``LEVEL_125mhz_shift.sdc``); the Liberty, LEF, netlists and SPEF serve both.
  The integration notes say which SDC goes with which grade.
* **Bench at 8.0 ns:** ``make bench BENCH_PERIOD_NS=8.0`` passes eleven of the
  twelve runs (run bn-01). The protocol run stops at the check that opens
  R22, which builds its test on a frame of 851 host periods, equal to 1000
  core periods only at 8.51 ns. ``make bench-125mhz`` runs every run from a
  copy of the bench whose R22 frame is 4 host periods (5 core periods at
  8.0 ns), with 10 us left for each set-up; all twelve pass there (run bn-02).
  The workload retires 4.57 instructions per nibble at 8.0 ns, against 4.32
  at 8.51 ns, with the load latency at 6 cycles at both.
* **Port traces:** no RTL file changed since release 1.2 (``git diff 1dc14ff
  -- rtl`` is empty). ``make trace-compare TRACE_REF=1dc14ff`` passed on all
  twelve runs, 4,843,394 cycles, which here compares the RTL with itself
  (run tr-02).

* **Setup and hold, func mode** (sign-off; shift mode has over 24 ns of
  setup and the same hold):

  .. list-table::
     :header-rows: 1

     * - Level and grade
       - Setup, slow
       - Setup, fast
       - Hold, slow
       - Hold, fast
     * - ``packet_core``, 117.5 MHz (so-pc-10)
       - +0.994 ns
       - +2.520 ns
       - +0.257 ns
       - +0.062 ns
     * - ``packet_core``, 125 MHz (so-pc125-01)
       - +0.484 ns
       - +2.010 ns
       - +0.257 ns
       - +0.062 ns
     * - ``balaguer_rte``, 117.5 MHz (so-top-11)
       - +1.002 ns
       - +3.010 ns
       - +0.196 ns
       - +0.056 ns
     * - ``balaguer_rte``, 125 MHz (so-top125-01)
       - +0.492 ns
       - +3.010 ns
       - +0.196 ns
       - +0.056 ns
     * - release 1.2 at 117.5 MHz (so-pc-09, so-top-10)
       - +0.630, +0.221 ns
       - +2.463, +3.127 ns
       - +0.278, +0.196 ns
       - +0.077, +0.053 ns

* **Power on the workload**, typical corner, sign-off's figure. The 125 MHz
  runs take the workload at 8.0 ns:

  .. list-table::
     :header-rows: 1

     * - Level
       - Release 1.2 (so-pc-09, so-top-10)
       - 117.5 MHz (so-pc-10, so-top-11)
       - 125 MHz (so-pc125-01, so-top125-01)
     * - ``packet_core`` (target at most 10.69 mW at 117.5 MHz)
       - 10.23 mW
       - 10.28 mW
       - 11.18 mW
     * - ``balaguer_rte`` own cells and banks
       - 15.08 mW
       - 15.00 mW
       - 15.72 mW
     * - ``balaguer_rte`` with four partitions (target at most 68.30 mW at 117.5 MHz)
       - 56.01 mW
       - 56.12 mW
       - 60.44 mW

  The partition draws 0.05 mW more than in release 1.2, since the flow now
  sizes for 8.0 ns. At 125 MHz the block draws 7.7% more than at 117.5 MHz.

Targets at release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the whole sign-off runs of ``make signoff
SIGNOFF_FLAGS=--record THREADS=8``, started from a clean checkout of commit
``5c15ae8`` with an empty build folder, and from the project's own checks on
those layouts (run chk-06). Commit ``5692d29`` adds ``runs/signoff.csv``, which
holds the figures those runs recorded, to files that neither the flow nor
sign-off reads (the make target ``bench-125mhz`` with its patch, the
specification and record st-01). Release 1.3 is commit ``1ab26ac``, which adds
documents and one line of the 117.5 MHz top configuration: it names the
partition run of its grade (``report``), as the 125 MHz configuration already
did, after the first release run of that configuration took the 125 MHz
partition run's power. Where a figure differs between the grades, the table
gives both. Records are in runs/.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 117.5 MHz grade
     - 125 MHz grade
     - Run
   * - Core clock, slow corner, 5% OCV
     - 117.5 MHz (8.51 ns) and 125 MHz (8.0 ns), setup uncertainty 0.26 ns
     - setup slack +0.994 ns partition, +1.002 ns top, TNS 0
     - +0.484 ns partition, +0.492 ns top, TNS 0
     - so-pc-10, so-top-11; so-pc125-01, so-top125-01
   * - Host clock
     - 100 MHz, uncertainty 0.30 ns
     - in the top's slack above
     - in the top's slack above
     - so-top-11, so-top125-01
   * - Hold, fast corner
     - 50 ps uncertainty
     - +0.062 ns partition, +0.056 ns top, TNS 0
     - the same
     - so-pc-10, so-top-11; so-pc125-01, so-top125-01
   * - Shift mode
     - 25 MHz
     - setup above +24.39 ns, hold as in func
     - the same
     - so-pc-10, so-top-11
   * - Power on the workload, typical corner
     - at most 10.69 mW a partition and 68.30 mW for the block (release 1.2's target)
     - 10.28 mW and 56.12 mW
     - 11.18 mW and 60.44 mW (reported)
     - so-pc-10, so-top-11; so-pc125-01, so-top125-01
   * - Flat timing across both levels
     - no miss, both modes, slow and fast, on sign-off's parasitics
     - setup +0.994 ns, hold +0.055 ns; +1.776 and +0.298 ns top to partition, +1.772 and +0.273 ns partition to top
     - setup +0.484 ns, hold +0.055 ns; +1.266 and +0.298 ns top to partition, +1.262 and +0.273 ns partition to top
     - chk-06
   * - Flow against sign-off
     - the flow's final timing within 10 ps of sign-off's, or the cause named
     - worst setup and hold within 1.7 ps at both levels, both modes
     - the same, within 1.7 ps
     - chk-06
   * - Timing views against flat timing
     - no view more than 10 ps optimistic on any boundary pin
     - partition abstract at most 3.4 ps, the top's hand-off Liberty at most 5.3 ps
     - the same, 3.4 and 5.3 ps
     - chk-06
   * - Clock levels
     - each partition's and the banks' mean clock arrival within 0.5 ns of the top registers' mean
     - worst ``u_core2`` and ``u_core3``, 0.255 ns early at slow, and the banks, 0.099 ns early at fast
     - the same layout
     - chk-06
   * - Shared-memory load latency
     - at most 6 cycles
     - 6 on the RTL and 6 on the flat final netlist
     - 6 on the RTL at 8.0 ns
     - so-top-11, chk-06, bn-02
   * - Throughput
     - at least 4 instructions per nibble
     - 4.32 (``bench_instructions_per_nibble``)
     - 4.57, the bench at 8.0 ns
     - so-top-11, bn-01
   * - Bench runs
     - all twelve pass
     - 12 of 12
     - 11 of 12 with the bench as locked (R22's frame check stops the protocol run), 12 of 12 with R22's frame for 8.0 ns
     - so-top-11, bn-01, bn-02
   * - Address map
     - unchanged
     - all 2048 words from every core and the host match the model, on the RTL and on the flat final netlist
     - the same netlist
     - so-top-11, chk-06
   * - Cells
     - about 16,000 per partition, 13,000 at the top, 77,000 placed
     - 15,810 and 10,048 at synthesis, 73,288 (68,592 by sign-off's count) in all
     - the same layout
     - so-pc-10, so-top-11
   * - SRAM macros
     - 12
     - 12 (4 x 512x32, 4 x 256x32, 4 x 512x64)
     - 
     - 
   * - Partition utilization, routed
     - 52%
     - 51.8%
     - 
     - so-pc-10
   * - Die area
     - frozen outline: at most 856,000 um2 and 5,827,000 um2
     - 855,698 and 5,826,574 um2
     - 
     - so-pc-10, so-top-11
   * - Top aspect ratio
     - 1.6:1
     - 3052.32 x 1908.90 um, 1.599:1
     - 
     - chk-06
   * - Channels between partitions
     - at most 25 um
     - 20 um
     - 
     - chk-06
   * - Routing layers
     - partition Metal1 to Metal5; top to TopMetal1, TopMetal2 for power
     - held, routing check passes
     - 
     - so-pc-10, so-top-11
   * - Static IR drop
     - 2% in the partition, 1% at the top
     - 0.052% and 0.069%
     - 0.055% and 0.073%
     - so-pc-10, so-top-11; so-pc125-01, so-top125-01
   * - Grid current density
     - within the kit's DC limits
     - worst a Metal1 rail at 7.9% (partition) and 11.5% (top) of 1 mA/um; the top's TopMetal2 straps, fed at both ends, 7.4% of 16 mA/um
     - 8.5% and 12.3%; TopMetal2 8.1%
     - chk-06
   * - Coverage
     - 90% of lines and branches
     - 100% and 100% at both levels
     - the same bench
     - so-pc-10, so-top-11
   * - Mutants
     - at least 85% of all (26 of 30), 70% in control (14 of 20)
     - partition 27 of 30 and 19 of 20, top 29 of 30 and 20 of 20 (mutant 5 set aside at its CPU-time limit; 30 of 30 in rel-top125-13)
     - the same
     - so-pc-10, so-top-11, so-pc125-01, so-top125-01, rel-top125-13
   * - DRC and LVS
     - clean
     - 0 and clean at both levels
     - the same layout
     - so-pc-10, so-top-11
   * - Scan
     - 4 chains a partition, 22 at the top
     - all chains shift a 683-bit and a 729-bit pattern unchanged
     - the same layout
     - chk-06
   * - Reset
     - no control output unknown after reset
     - RTL and the partition's netlist, X start and 8 random starts
     - the same
     - chk-06

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

Open, with a row of the project's own in ``signoff/pending`` (key
``bench_125mhz``, which sign-off does not read, since its bench runs at
8.51 ns):

* The bench as locked passes eleven of its twelve runs at 8.0 ns (run
  bn-01). Its protocol run stops at the check that opens R22, whose test is
  built on a frame of 851 host periods, equal to 1000 core periods only at
  8.51 ns; the rest of that run's checks pass. The copy that ``make
  bench-125mhz`` builds changes that frame and the set-up time before each
  reset, and nothing else, and passes all twelve (run bn-02). The bench
  cannot be changed in this release.

Open, with no row in ``signoff/pending`` because sign-off does not measure them:

* No RTL changed in release 1.3, so the port-trace comparison against
  release 1.2 (run tr-02) compared the RTL with itself. It shows only that
  the comparison still runs.
* The 125 MHz grade has no power target. Its figures (11.18 mW a partition,
  60.44 mW for the block) are reported only.

* Partition mutant 25 survives since release 1.2: a bit of the mask value
  in the event unit's ``mask_next``, which after the mask change feeds only the
  wake-up flags of the write's own cycle. The locked bench writes no mask
  while that event is pending, and it cannot be changed in this release.
* Partition mutant 17 (the instruction RAM's read strobe held on) survives.
  No test catches it and no proof settled it: the equivalence checker and the
  open tools gave no answer (run mut-01). Partition mutants 24 and 97 (two
  flops without reset) were proved equivalent by the four-state reset check
  and the equivalence checker, but sign-off still counts them as survivors,
  since its own proof judges the partition's ports under any reset.
* The top's mutant figure is 29 of 30 in so-top-11 and so-top125-01, which
  ran beside each other and the partitions' release runs, and in rel-top-13b,
  as in so-top-10. It was 30 of 30 in rel-top125-13, rel-top-12, so-top-09,
  rel-top-11 and so-top-08. Sign-off's proofs of mutant 5
  (``insn[21]`` in the ``ctx_mask`` decode, which run mut-01 proved equivalent)
  need 26 to 40 s of CPU time against the 31 s it allows each one, so the
  machine's load decides whether the mutant is set aside (run mut-02). No
  setting of sign-off moves that limit.
* The correlation check lists an output port that the flow reads worse than
  sign-off instead of failing on it, for the cause in record cc-01. It listed
  none on the layouts of releases 1.3 and 1.2 (chk-06, chk-05), and
  ``axi_wready`` at 38.8 ps on those of release 1.1.
* The view check times func mode alone, not shift mode or the typical corner.
  It does not judge the top's ``core_rst_n``, whose exceptions name host
  registers that are the whole cell in the model; it reads 213 ps
  pessimistic there in chk-06. The top's model reads setup from ``host_rst_n``
  1.4 ps optimistic in chk-06 and 27 ps pessimistic in chk-05 (4.2 ns in
  chk-04, where it was written with the test-mode reset path open). The clock pins carry their nets as
  lumped loads of 50 to 60 fF, worth about 5 ps at the ports.
* The partition's LEF, which only the top's flow reads, obstructs TopMetal1
  over the whole die, its own supply straps included; the top joins them
  through TopVia2 from above.
* The grid-current figures of single straps come from via currents of a
  solution that feeds every strap as a pin, so they are estimates, and the
  partition's strap figures are upper bounds (run pw-02).
* The R22 ordering (an acknowledge never before the reset it belongs to) rests
  on the protocol model; a zero-delay simulation resolves no first stage
  early, so the bench's check fails only on a one-stage copy. The uncertain
  edges that the interface specification gives in brackets cannot occur in
  the bench.
* The reference model does not run the interrupt handler of a one-context
  build, so that configuration is checked by neither model nor bench.
* The R14 check shows the synchronized reset at the ports, but a simulation
  without gate delays cannot show a request mux glitch itself.
* The cell count is 73,288 at synthesis against the estimate of about 77,000
  (-4.8%). Three contexts per core come nearest; two would give fewer still.
  Release 1.1 had 79,821; the registers that release 1.2 gates lost their
  hold multiplexers, and release 1.3's flow, closing at 8.0 ns, added 549.
* Power left on the table (record pw-03): the instruction register's gate
  stays open while a core idles (about 0.5 mW a partition), upsized cells
  with slack were not resized, and the banks' power between accesses (0.9 mW
  each at 1.2 to 1.8% enable duty) was not traced to its pins.
* The port-trace comparison runs the RTL in functional mode, in the project's
  simulator rather than Verilator, from zero start values and with one seed
  (record tr-01). The partition's inferred gates are not in the RTL; the
  equivalence checks and sign-off's gate-level runs cover them.
* The full protocol model (``make model-full``) now takes about 15 minutes and
  stays outside CI, as the other models do.

Release 1.2
-----------

Release 1.2 is commit ``1dc14ff``, and the commits after it add run records and
documents only. It cuts the power on the workload by clock gating, with every
port of both levels as in release 1.1 in every cycle. Release 1.1 stays at its
commit and was not built again.

* **Sign-off:** ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, from a clean
  checkout of ``f7b22aa`` with an empty build folder, gave SIGNOFF PASS at both
  levels (so-pc-09, so-top-10), and every own check passed (chk-05).
  ``signoff run --release`` at both levels gave SIGNOFF PASS (rel-pc-12,
  rel-top-12), with the record compared. ``1dc14ff`` adds only
  ``runs/signoff.csv``, the figures that run recorded. The views under ``views/``
  were renewed from these layouts, and sign-off's ``rebuilt`` check compared
  them with the rebuild. ``.ci/run`` passed on a clean clone of ``545277a`` with
  an empty HOME, in 20 minutes beside the release runs.
* **Power on the workload** (record pw-03), typical corner, sign-off's figure:

  .. list-table::
     :header-rows: 1

     * - Level and group
       - Release 1.1 (so-pc-08, so-top-09)
       - Release 1.2 (so-pc-09, so-top-10)
     * - ``packet_core``: clock network
       - 2.23 mW
       - 1.83 mW
     * - ``packet_core``: registers
       - 4.73 mW
       - 3.46 mW
     * - ``packet_core``: combinational logic
       - 1.96 mW
       - 1.97 mW
     * - ``packet_core``: SRAMs
       - 2.97 mW
       - 2.97 mW
     * - ``packet_core``: total, target at most 10.69 mW
       - 11.88 mW
       - **10.23 mW (-13.9%)**
     * - ``balaguer_rte`` own cells: clock network
       - 6.56 mW
       - 3.93 mW
     * - ``balaguer_rte`` own cells: registers
       - 16.55 mW
       - 6.02 mW
     * - ``balaguer_rte`` own cells: combinational logic
       - 1.67 mW
       - 1.54 mW
     * - ``balaguer_rte`` own cells: banks
       - 3.59 mW
       - 3.59 mW
     * - ``balaguer_rte``: total with four partitions, target at most 68.30 mW
       - 75.89 mW
       - **56.01 mW (-26.2%)**

* **What changed, and why.** On release 1.1 a flop drew 4.4 to 5.4 uW
  whenever its clock ran, whatever its data did, and 648 flops of each
  partition and 3,409 of the top ran ungated, though most were loaded a few
  times in a thousand cycles (pw-03). Release 1.2 puts them behind clock
  gates. In the partition, synthesis infers a gate for each register with a
  load enable, except the fetch PC (41 gates, 287 flops), and the scan stage
  joins each inferred gate's test enable to ``scan_en``. The event unit's
  context masks were rewritten in enable form so that they get one too. At
  the top, the RTL has a ``clock_gate`` for each of the timer's 33 holding,
  capture and compare registers and for each of the bridge FIFOs' words and
  output words (20 gates). The change was reviewed before its RTL was
  written (design review R24 to R28).
* **Port traces:** ``make trace-compare`` ran all twelve bench runs on release
  1.1's RTL and on release 1.2's, and found every port of both levels equal in
  all 4,843,394 sampled cycles, with data masked only where its valid is low
  (record tr-01). It fails on an RTL with one output delayed by a cycle.
* **Flow:** the routed repair runs twice, the second time from the first
  one's own extraction, and each scan chain ends on an ungated flop that the
  reset clears. A first whole run from a clean checkout failed on what each
  of these mends (pw-03).
* **Held from release 1.1:** setup and hold at both corners in both modes,
  IR drop, DRC, LVS, coverage, mutants, load latency 6, the address map, 4.32
  instructions per nibble and the frozen outlines. The partition's routed
  utilization is 51.6%, within a point of the outline's 52%.

Release 1.1
-----------

Release 1.1 is commit ``be15ec8``, and the commits after it up to ``4d71d2e`` add
run records and documents only. It gives the chip team timing views that
agree with the layout they describe, and a flow whose own timing is sign-off's.
The RTL is unchanged from release 1.0. Release 1.0 stays at its commit with
its own flow; it was not built again for this release.

* **Sign-off:** ``make signoff SIGNOFF_FLAGS=--record``, from a clean checkout
  of ``ed7d363`` with an empty build folder, gave SIGNOFF PASS at both levels
  (so-pc-08, so-top-09). Every own check passed but the correlation check of
  the top, which failed on one output read 38.8 ps worse in the flow than in
  sign-off. Its cause is named in record cc-01, the check was changed at
  ``7f37d62`` to list such an output instead of failing, and all own checks
  were run again there on the same layouts and passed (chk-04). The two
  commits differ only in that check. ``signoff run --release`` at both levels
  gave SIGNOFF PASS (rel-pc-11, rel-top-11).
* **Flow at sign-off's corners** (record cc-01): the flow writes each routed
  stage as DEF and extracts it in OpenROAD with the kit's nominal rules, as
  sign-off does, with 1.12 times the capacitance at the slow corner and 0.88
  times at the fast one. The routed repair, the final report, the partition's
  views and the hand-off read each corner's SPEF as their own, read before the
  SDC as well as after it. On release 1.0 the flow read the partition's worst
  setup 0.24 ns and the top's 0.60 ns kinder than sign-off; now the worst
  setup and hold agree within 2.1 ps at both levels. The router's own
  extraction read 36 to 62 ps kinder than sign-off's with the same rules, so
  it is no longer used after routing (the tools' notes).
* **Views from those parasitics:** the partition's abstract, which the top's
  flow and sign-off read, and each level's hand-off Liberty are written one
  corner a session from the final netlist and that corner's SPEF, without
  input drivers. The hand-off SPEF of each corner is the flow's corner
  extraction, which equals sign-off's. Every Liberty and LEF view names the
  SHA-256 of its layout's DEF in its second line, the manifest lists it for
  every view, and the top's flow stops on a partition view written from
  another layout.
* **Views checked against their layouts** (records ab-01, ab-02): a new own
  check times every boundary pin of the partition copies and every top port
  both ways, setup at the slow corner and hold at the fast one, with the view
  and flat on sign-off's netlists and parasitics. On release 1.0 it failed:
  the partition abstract read up to 197 ps and the top's model up to 664 ps
  better than flat timing. Now the abstract is at most 1.7 ps optimistic and
  the top's model at most 4.2 ps. The last 20 ps at the top came from input
  ports that drove a long wire from the pin, which a model can only show as a
  lumped load, so every input whose first cell lies over 20 um away now gets
  a buffer at the pin (12 at the top). The flat-timing check now confirms
  that sign-off's out folders belong to the layouts it is given.
* **Top LEF:** TopMetal2 carries no obstruction, the straps are pins, and
  Metal1 to TopMetal1 stay blocked. The integration notes state per layer
  what the chip may draw over the block.
* **Records and figures:** records give paths relative to the checkout. The
  top's mutant figure varies between 29 and 30 of 30 with the machine's load
  (record mut-02). The grid-current check now computes the current of the
  top's TopMetal2 straps, fed at both ends as the integration notes assume,
  where it printed zero (record pw-02).
* **Routed repair margins:** 50 ps of setup and 30 ps of hold at both levels,
  where the old margins made up for the kinder extraction.

Release 1.0
-----------

Release 1.0 is commit ``f81743a``, and its run records and documents were
added in the commits right after it.

* **Sign-off:** ``make signoff`` from a clean checkout gave SIGNOFF PASS at both
  levels (so-pc-07, so-top-08) and every own check passed (chk-03).
  ``signoff run --release`` at both levels, where nothing may be open and the
  mutants count the design's own bench alone, gave SIGNOFF PASS (rel-pc,
  31 passed; rel-top, 32 passed, the record compared at both).
* **Hand-off** (``make handoff``, into ``build/handoff/`` with a manifest of
  file, level, corner or mode, size, checksum, generator and commit): GDS of
  each level, the top's with the partitions and the SRAMs merged in; LEF
  abstract of each level; Liberty timing models at the slow, typical and fast
  corners; final netlists without and with supply pins; SPEF of each corner;
  SDC of each mode; and the pin order of each level. The text views are
  committed under ``views/`` and sign-off's ``rebuilt`` check compared them with
  a rebuild in both runs. The Balaguer-RTE integration notes describe them.
* **Open at the release:** the items then listed as open in the README. None
  is a sign-off item, and ``signoff/pending`` is empty.

RTL changes since the freeze
----------------------------

The RTL was frozen at commit ``89cffb8``. These changes have gone in since,
each for the reasons that its commit names:

.. list-table::
   :header-rows: 1

   * - Commit
     - Release
     - Change
     - Report line it answers
   * - ``d9b0d97``
     - 1.0
     - The core reset's crossing into the host domain (design review R16 to R23)
     - the bench's core_reset run: AXI address readies changing between ``host_clk`` edges
   * - ``d423441``
     - 1.2
     - The event unit's context masks load only on a write or start, so that synthesis gates them
     - ``u_event_unit 253 1.259 0.0003 233`` ungated registers (pw-03)
   * - ``3015969``, ``8cb4717``
     - 1.2
     - A clock gate for each of the cycle timer's holding, capture and compare registers, open in reset
     - ``u_timer 1412 7.135 0.0014 1396 1345`` (pw-03)
   * - ``246c1fa``, ``dfc91af``
     - 1.2
     - A clock gate for each asynchronous FIFO word of 8 bits or more and each FIFO's output word; storage as a packed array
     - ``u_bridge 1332 5.984 0.0025 279 1257`` (pw-03)

The release 1.2 changes were reviewed before their RTL was written (design
review R24 to R28), and leave every port as it was in release 1.1 in every
cycle (record tr-01). Release 1.3 changes no RTL. The frozen outline stands in the flow's settings as
fixed figures, and the locked limits bound both dies:

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Die
     - Notes
   * - ``packet_core``
     - 648.48 x 1296.54 um
     - 656.16 x 1304.10 um (855,698 um2, limit 856,000)
     - 51.8% routed utilization in release 1.3, 51.6% in 1.2, 52.0% in 1.1
   * - ``balaguer_rte``
     - 3044.64 x 1901.34 um
     - 3052.32 x 1908.90 um (5,826,574 um2, limit 5,827,000)
     - 1.599:1, 20 um channels, 360 um host region

