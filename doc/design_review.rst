Balaguer-RTE design review
==========================

The plan of Balaguer-RTE was reviewed before any design work, by reviewers who
had no part in the plan and worked from the requirements and the plan alone.
They worked concrete cases through the plan step by step, recomputed its
budgets from the kit's SRAM and cell data, and reported only faults they could
show with a failing case. Findings that were reached separately more than once
are merged. Each fix below is part of the Balaguer-RTE specification and, where
it shows at the ports, of the Balaguer-RTE interface specification.

Each finding has a test or run that shows it closed. Testbench runs are named
by their plusargs (``+test=...``), and the protocol models are the Murphi models
run by ``make model``. The Result column gives the run that passed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 27 20 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R1
     - high
     - A nibble lasts 4.70 cycles, so at four instructions per nibble only
       5.6 cycles per 32-bit word may be lost. With context switches costing
       two cycles in and out (4 per word) and a second shared-memory store
       waiting up to 4 cycles for its slot, an ordinary 20-instruction RX
       handler with an 8-instruction background loop retires 3.68
       instructions per nibble.
     - A switch on an event redirects fetch without a flush and costs no
       cycle, ``ctx.wait`` costs one, and the ``shm_`` port has a two-entry
       request queue so that stores post. The per-word budget is stated for
       firmware.
     - ``+test=workload`` with RX and TX handlers and a background loop at
       minimum frame spacing, ``FIGURE instructions_per_nibble`` at least 4.0
       (locked goal).
     - ``+test=workload`` passed at commit 51c868e, FIGURE instructions_per_nibble 4.32
   * - R2
     - high
     - With the doorbell registers in the host domain behind the cores'
       fixed-latency window, four cores acknowledging in slots n to n+3 find
       the crossing handshake still busy (2.2 to 4.4 cycles per word), and
       three acknowledges are lost. A core reading back one frame after its
       store gets old or new data depending on clock phase. A core store
       during ``host_rst_n`` is taken into logic that is in reset.
     - Doorbells are single-owner bits. The host toggles request bits in
       ``reg_port``, each core toggles its acknowledge bit in the core-domain
       register window, and each bit crosses as a level through its own
       synchronizer. The copy delay is stated, writes by the other side are
       ignored, and either reset clears both bits of a pair.
     - ``+test=doorbell`` (the host rings all four cores in one write, each
       acknowledges and reads back at once, the host reads four
       acknowledges, and a core acknowledges during ``host_rst_n``) and the
       shared-memory protocol model.
     - ``+test=doorbell`` and ``+test=protocol`` passed at 51c868e; the shared-memory model found no error and led to the doorbell reset flags
   * - R3
     - high
     - The asynchronous AXI FIFOs were reset one side at a time. With the W
       FIFO full during a 256-beat burst, ``host_rst_n`` clears only the write
       pointer, and the core side pops 11 entries and writes three stale beats
       into the shared memory. With ``core_rst_n``, the host side replays R
       beats for which no AR was issued.
     - Each FIFO and the bridge's core-side engine are reset as a whole by
       either reset, both resets are synchronized into both clocks, release
       waits until both domains are out of reset, and AXI ready follows a
       synchronized running flag.
     - ``+test=host_reset`` (``host_rst_n`` with the W FIFO full, an AXI
       protocol checker, all 2048 words compared with the model, an access in
       the first cycle after release), ``+test=core_reset`` for
       ``core_rst_n`` with R beats queued, and the shared-memory protocol
       model.
     - ``+test=host_reset``, ``+test=core_reset`` and ``+test=protocol`` passed at 51c868e; the shared-memory model found no error
   * - R4
     - high
     - A 256-beat write is cut by ``core_rst_n`` after beat 100. AXI allows no
       B response before WLAST, so the planned SLVERR cannot be sent and the
       master hangs with WVALID high. After release, beats 101 to 256 enter the
       FIFO without an AW and shift the data of every later burst.
     - The host-domain slave counts the remaining beats, finishes a cut read
       with SLVERR beats through RLAST, takes and discards the rest of a cut
       write and answers it with SLVERR, and accepts no new address until the
       core domain runs. The behaviour is stated in the interface
       specification.
     - ``+test=core_reset`` (``core_rst_n`` after beat 100 of 256-beat writes
       and reads, then a 4-beat write in the first cycle after release, with
       the protocol checker and the model).
     - ``+test=core_reset`` and ``+test=protocol`` passed at 51c868e
   * - R5
     - high
     - The first partition outline (620 x 1,250 um) holds 404,210 um2 of cells
       and macros, already 52.2% before layout growth. The clock tree and
       repairs add 15 to 20% on IHP and the SRAM hold cells about 2,400 um2,
       so the routed partition lands at 58 to 60%. An outline taken from a
       netlist before the scan swap is smaller still.
     - The 52% is held on the routed partition, and the outline is sized from
       the scan-inserted cell area plus 18%. That gives about 0.89 mm2
       (665 x 1,340 um) for the partition and about 3,070 x 1,920 um for the
       top, with the hops rechecked at up to about 1.5 mm.
     - The floorplan check in CI on the placed partition, and the utilization
       script on the routed partition in the first full sign-off run.
     - routed partition at 51.8% (run pc-04); the plan's 18% growth had left it at 47.3% (run pc-02)
   * - R6
     - high
     - The data RAM was read in W straight into the register file. The
       derated SRAM output at 5.53 ns, the load alignment at 1.15 ns, the
       write-source mux at 0.30 ns and the fanout to 30 register-file flops at
       0.61 ns come, with setup and uncertainty, to about 8.5 ns against
       8.51 ns before any clock skew.
     - The aligned load goes into one load register. The register file takes
       it one cycle later through a second write port, which shared-memory
       returns share, and X bypasses from the load register, so load-use
       stays at one cycle.
     - The slow-corner setup report from the data RAM clock pin on the placed
       partition, and ``+test=isa`` (a data RAM load followed at once by its
       user).
     - ``+test=isa`` passed at 51c868e; data RAM to load register +0.842 ns at the slow corner on the routed partition (record r6-data-ram-path)
   * - R7
     - medium
     - Context 1 issues a shared-memory load and then ``ctx.wait``. Context 0
       is in X at c4, and at c6 it reads its own x10 while the return register
       holds context 1's x10. The register numbers match, so the bypass
       delivers the other context's data.
     - Each load in flight and its return carry the context number, pending
       bits are kept per context, and bypass and stall match both context and
       register.
     - ``+test=contexts`` (the resumed context reads the same register number
       0 to 6 cycles after the return, checked against the model) and the
       access-pipeline model.
     - ``+test=contexts`` and ``+test=protocol`` passed at 51c868e; the access-pipeline model found no error
   * - R8
     - medium
     - ``core_rst_n`` asserting asynchronously 0.3 ns before the edge that ends
       a store's c2 drops A_MEN and A_WEN inside their setup window of 0.31 to
       0.46 ns. The write is then undefined and a word can tear, although the
       contents must survive resets.
     - Flops that drive SRAM pins have no asynchronous reset, and the valid
       and enable flops of each memory request take a reset whose assertion is
       synchronized to ``core_clk``. The interface specification goes further
       and synchronizes the assertion of ``core_rst_n`` for the whole core
       domain.
     - ``+test=core_reset`` (``core_rst_n`` in the c2 cycle of stores, all
       2048 words compared with the model), and a netlist script that lists
       each flop driving an SRAM pin with its reset pin tied off.
     - ``+test=core_reset`` passed at 51c868e; the netlist script lists 64 flops on SRAM address, data and mask pins of the routed partition, all with the reset tied off
   * - R9
     - medium
     - A core reads the 64-bit timer as two 32-bit halves five cycles apart.
       Around a carry out of the low half the assembled value is off by 2^32
       cycles (36.6 s). A compare register written in two stores holds a mixed
       value for five cycles.
     - Reading a low half latches the high half into a shadow register for
       that source, and a compare register loads both halves when its high
       half is written.
     - ``+test=timer`` (the counter loaded near 2^32 - 3 and read from each
       core and the host, compares written in both orders around the count,
       checked against the model).
     - ``+test=timer`` passed at 51c868e

Second review
-------------

A second review worked six cases through the plan, again by reading alone.
Each case held for the plan as written. Three were already closed by the
design before the review (R10, R11 and R14), one by the specification's
choice where the plan was open (R13), and two needed a change to the RTL
(R12 and R15). Each has a directed check in the bench, and each check was seen
to fail on a copy of the RTL with that behaviour broken.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 27 20 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R10
     - high
     - A slot-aligned shared-memory load writes the register file through the
       second write port in c6. A data RAM load in X at c4 writes its load
       register through the same port in the same cycle. The plan lets X
       stall only for a pending register or a full queue, so one value is
       lost, and a bypass in c6 can hide it.
     - Already handled: a data RAM or local I/O load that would meet a return
       on the port stalls one cycle in X, a stall that the access-pipeline
       model needed. The interface specification lists it with the other
       stalls.
     - ``+test=isa``, R10 checks: loads into x5 and x6 with the local load in X at each of
       c1 to c8, both registers read back later and compared with the model,
       and the one lost cycle measured at c4.
     - ``+test=isa`` passed at 673491a; failed on an RTL copy with the case broken
   * - R11
     - high
     - The host has sent 100 of 256 write beats when ``core_rst_n`` is low for
       10 core cycles. If beats are discarded only while the core domain is in
       reset, about 148 remain afterwards, enter the empty W FIFO and are
       written at the next burst's address, or fill it and hang B. A long read
       never gets RLAST.
     - Already handled: the slave marks every burst it holds as cut when the
       core reset is seen and finishes it after the reset has ended, with
       SLVERR beats through RLAST or with the remaining W beats taken and
       dropped and one SLVERR response. New bursts queue behind it.
     - ``+test=axi``, R11 checks: 256-beat writes and reads cut after beat 100 by resets of
       10 and 4 core cycles, a write at once after, and all memory compared
       with the model.
     - ``+test=axi`` passed at 673491a; failed on an RTL copy with the case broken
   * - R12
     - high
     - Context 0 reads TIMER_LO at 0x0_FFFFFFFF, a wire event switches to
       context 1, which reads the timer after the carry, and context 0 then
       reads TIMER_HI from the shadow that context 1 overwrote. The value is
       off by 2^32 cycles. Captures read by two contexts mix their high halves,
       and a 64-bit write split by a switch mixes the staged low halves.
     - Each core request carries its context number on ``shm_req_ctx``, and
       the timer keeps a shadow and a staging register for every context of
       every core (24 in all with three contexts). With one context, the
       interrupt handler runs as context 1 and has its own.
     - ``+test=timer``, R12 checks: a timer read, two captures and a compare write split by a
       switch to a context that uses the same registers, across a carry.
     - ``+test=timer`` passed at 673491a; failed on an RTL copy with the case broken
   * - R13
     - medium
     - Context 1 is running when the frame-end event fires, and executes
       ``ctx.wait`` two cycles later. The plan gives each context only a
       bank, a PC and a mask, so an event that came before the wait may be
       lost and the frame never closed.
     - Settled by the specification: events set sticky bits in the core's
       pending register whether or not a context is waiting, and a context
       whose mask meets it when it executes ``ctx.wait`` is woken again at
       once. Firmware clears bits one by one, and a new event wins over a
       clear in the same cycle.
     - ``+test=contexts``, R13 checks: the frame-end event arriving from three cycles before the
       wait to eight cycles after it, with the wake-up cause and delay checked
       against the model.
     - ``+test=contexts`` passed at 673491a; failed on an RTL copy with the case broken
   * - R14
     - medium
     - Cores 0 and 1 have stores queued and ``core_rst_n`` falls just before
       a clock edge. A slot counter that clears at once switches the request
       mux while the bank pin flops capture and the valid flop, whose reset is
       synchronized, is still set, so a mix of the two stores is written to a
       word that neither addressed.
     - Already handled: the top synchronizes the assertion of ``core_rst_n``
       as well as its release, for the whole core domain, the partitions
       included, so the slot counter, the queues and the valid flops clear
       together at a clock edge, and static timing checks every reset pin
       against ``core_clk`` (recovery and removal).
     - ``+test=core_reset``, R14 checks: all four cores storing self-tagged words while the pin
       falls 4 ns to 1 ps before the edge of each of the five slots, every
       word then old or stored to its own address, and the reset seen at the
       ports exactly two edges after the pin.
     - ``+test=core_reset`` passed at 673491a; failed on an RTL copy with the case broken
   * - R15
     - medium
     - While ``core_rst_n`` is low the host rings a doorbell. The register port
       acknowledges the write, but both doorbell bits are held clear in the
       reset, so the ring is lost and the host later reads equal bits. The
       requirements let no port take a transfer while the logic behind it is
       in reset.
     - The register port holds a DB_REQ or RUN write with ``reg_ack`` low while
       the core reset is seen in ``host_clk``, then takes it: a DB_REQ write is
       acknowledged and ignored while CORE_RESET is still set, and a RUN write
       is carried over. A RUN handshake that a core reset cuts is raised again
       after it.
     - ``+test=protocol``, R15 checks and the earlier protocol steps: no acknowledge during the reset, the
       outcome after it, and RUN writes during and across a core reset.
     - ``+test=protocol`` passed at 673491a; failed on an RTL copy with the case broken

Third review
------------

The core reset's crossing into the host domain changed the reset
architecture, so the change was reviewed like the plan. R16 is the fault that
started it, seen in the bench. The proposed fix went, with the requirements
and the specifications, to a reviewer who had no part in it, and R17 to R21
are what that review showed. R22 and R23 came from the shared-memory protocol
model once it took the core reset in its steps (run model-02).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 27 20 8

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Result
   * - R16
     - high
     - The host-domain copy of the core's running flag is cleared straight
       from ``core_rst_n``, and it gates AWREADY and ARREADY and feeds the
       register port. At a core period of 11.3 ns the bench sees AWREADY high
       at the host edge where the pin falls, so the slave and a master can
       disagree on a handshake, and host flops fed from the copy can go
       metastable.
     - Two host copies. ``core_accept`` has three stages and only the first
       is cleared by the pin, so the ports stop two or three host edges after
       the pin falls and every output moves only at host edges. The core
       domain enters reset only after the synchronized pin reads low at four
       successive edges, at least 42.55 ns after the fall, so the ports have
       stopped before the logic behind them is in reset. ``core_alive``
       follows the core domain's own reset.
     - ``+test=core_reset``: the AXI and register-port checkers fail on any
       output change away from a rising host edge; a sweep of the pin's fall
       over a host period in 0.5 ns steps at core periods of 8.51 and
       11.3 ns, idle, in a read burst, in a write burst and with a DB_REQ
       write, checks the stop edge, the core logic's entry edge, the cut
       edge and the first access after the reset
     - ``+test=core_reset`` passed with the change; failed on the frozen RTL at both core periods (AWREADY changed between host edges)
   * - R17
     - high
     - With the proposal, the host clears its doorbell request bits as soon
       as it sees the pin, while the cores still run for two or three cycles.
       A core that had answered then sees its pair differ, raises the doorbell
       event and may answer a ring that nobody made.
     - Everything that a core reset clears on the host side (the link, the
       FIFO ends, the cut, the doorbell requests, the run request,
       CORE_RESET) follows ``core_alive``, the core domain's own reset, so it
       happens only once the cores are in reset. ``core_accept`` only stops
       new transfers.
     - ``+test=core_reset``, the sweep's doorbell case and cut-edge check
     - passed with the change; the sweep failed on the frozen RTL
   * - R18
     - high
     - A host FIFO end cleared at the pin, while the core end still runs, is
       seen there as a pointer that moved, and the engine pops an older
       burst's entry and writes it.
     - Already handled: each FIFO's read side takes a word only while the far
       side's link flag is seen up, and the far pointer has one register more
       than that flag, so a pointer that a reset throws away always arrives
       after the flag that hides it. With R17 the host ends also clear only
       once the core domain is in reset.
     - ``+test=core_reset``, the cut-edge check in the read and write bursts
       and the memory compared with the model after every reset
     - passed with the change
   * - R19
     - medium
     - The proposed entry (the reset output ORed from the synchronized pin and
       its copy three edges back) is not a filter: a 40 ns pulse resets the
       core domain after the pin has risen, and a reset of one cycle can be
       missed by the host, which then never brings the link down and up.
     - The entry takes four successive low samples, the reset holds for at
       least four cycles and ends one edge after the pin is seen high, and
       ``core_accept`` comes back only from a level that is high once the
       core domain is out of reset or has seen the pin high without entering
       it. A shorter pulse resets the core domain fully or not at all.
     - ``+test=core_reset``, pulses of 0.5 to 50 ns: the core domain is reset
       fully or not at all, and the link comes back after each
     - passed with the change; on a copy of the proposal the link never came back after a short pulse
   * - R20
     - medium
     - A RUN write taken just before the reset is seen reaches the running
       core domain, whose answer the host would acknowledge although the
       reset then clears the bits.
     - The register port does not acknowledge a RUN answer while
       ``core_accept`` is low. The write is raised again after the reset and
       acknowledged then, or at once after a pulse that left the core domain
       running.
     - ``+test=core_reset``, a RUN write taken at the stop edge in the idle
       case, and ``+test=protocol``, RUN writes cut by a reset
     - passed with the change
   * - R21
     - medium
     - The host clock must now run during a core reset, and several outcomes
       (the last edge at which a transfer is taken, the cut edge, W beats
       between them, the return) were not stated.
     - The interface specification states the stop, cut and return edges
       with the synchronizers' uncertainty, the W beats, and that both clocks
       must run while the pin is low (section Reset of one domain alone).
     - ``+test=core_reset``, every edge of the sweep against the interface
       specification's figures
     - passed with the change; the sweep failed on the frozen RTL
   * - R22
     - medium
     - A core reset clears the acknowledge bits, which cross into
       ``host_clk`` beside ``core_alive``. Either can arrive an edge first, so
       for one edge DB_PENDING shows a ring that nobody made while CORE_RESET
       still reads 0, and a second ring cancelled by the reset can read as
       answered (run model-02).
     - The acknowledge bits cross through three stages, one more than
       ``core_alive``, so DB_ACK, DB_PENDING and IRQ_STATUS never see the
       cleared bits before CORE_RESET is set.
     - The protocol model (run model-02); ``+test=protocol``, R22 checks:
       DB_PENDING and RESET_FLAGS read at every host edge around the cut at
       eight phases of a frame that is a whole number of host and core
       periods (8510 ns at 8.51 ns, 40 ns at 8.0 ns)
     - the model passed (model-02) and failed with the copies crossing unordered; ``+test=protocol`` passed at 8.51 and 8.0 ns, and failed at both only on a copy with a one-stage synchronizer, since a zero-delay simulation resolves no first stage early
   * - R23
     - medium
     - A host reset clears the held run bits at once, but the core domain can
       still take the RUN request in the edges that its synchronizer needs to
       see the drop, and then loads zeros, which halts every core although a
       host reset leaves them running.
     - The held run bits take no reset, so the core domain loads the written
       bits if it takes the request at all.
     - ``+test=protocol``, R23 checks: host resets in 80 steps of 1.53 ns
       through a RUN write's handshake, the run bits then old or written
     - ``+test=protocol`` passed with the change; failed on a copy whose run bits the host reset clears

   * - R24
     - high
     - Release 1.2 clock gating: the gates that synthesis infers would not
       exist, since the gate cell was barred from synthesis, and once
       allowed, synthesis ties each gate's test enable low and no flow step
       moves it. In shift a gate with its test enable low clocks its flops only
       when its functional enable happens to be high, which breaks every chain
       through the partition's inferred gates.
     - Synthesis may use the gate only for inference, and repair still may
       not. The scan stage joins each tied-low test enable to ``scan_en`` and
       stops when it joined fewer than synthesis inferred.
     - ``make check-scan-packet_core`` and ``check-scan-balaguer_rte``: every
       chain shifts a pattern through the final netlist
     - passed (chk-05); failed on a copy of the partition's final netlist with
       one inferred gate's test enable tied low (371 of 683 bits wrong in
       chain 2)
   * - R25
     - medium
     - The proposal gated the fetch PC too, which loads in at least 92% of
       running cycles, so it saves at most 0.02 mW; and the estimate of about
       1.5 mW saved per partition left too little margin to the 1.19 mW needed
       once the gates' own power is counted.
     - The fetch PC is left ungated. The saving was measured with a workload
       power run on a routed trial of the change before its RTL was
       committed (10.23 mW).
     - Sign-off's power check on the workload, partition
     - 10.23 mW against at most 10.69 mW (so-pc-09)
   * - R26
     - medium
     - Gating the registers that capture the host and MAC inputs would put
       the gate's delay (0.11 ns at the fast corner) into their clock. These
       are the partition's worst hold endpoints in release 1.1 (+0.080 ns), so
       they would miss hold or take delay cells on up to 83 input nets.
     - These registers stay in their release 1.1 form, clocked in every
       cycle. The change gates no register behind a partition input port.
     - Sign-off's slack and clocks checks, partition
     - hold +0.077 ns, clocks passed (so-pc-09)
   * - R27
     - low
     - The 2-bit response FIFO's gates would each drive two flops and save
       about 6 uW in all, for five more clock nets.
     - FIFOs narrower than 8 bits stay ungated.
     - The power breakdown's clock gate table
     - no gate on ``u_b_fifo`` (pw-03)
   * - R28
     - low
     - The crossing list of the top's sign-off configuration names the FIFOs'
       ``storage`` and ``read_data`` registers, and a name that matches nothing
       fails it. The proposal also gave the wrong reason for writing the top's
       gates by hand (the crossing exceptions, which cover no timer enable).
     - The registers keep their names. The specification gives the measured
       reason: synthesis infers no gate at the top.
     - Sign-off's crossings check, top
     - passed, 10 of 10 (so-top-10)
   * - R29
     - medium
     - Release 1.5's instruction register gate: the specification said the
       enable is low in the ``start`` cycle, but a host read's capture can
       fall in that cycle (a read of the instruction RAM just before RUN
       takes effect), and the gate then opens for the host's word.
     - The RTL was right. The specification names the exception.
     - ``make trace-compare`` against release 1.4 at 8.51 and 8.0 ns, which
       compares every port, ``host_rdata`` included, in every bench run
     - PASS at both periods, 12 runs each, no mismatch (tr-02)
   * - R30
     - medium
     - In scan capture (``scan_en`` low, ``test_mode`` high) the new enable
       holds the register for a loaded state with ``halted`` or
       ``draining`` set, so the netlist's capture response differs from
       1.4's, and the claim that every port is unchanged held only in
       functional operation.
     - The specification limits that claim to functional operation and says
       that capture responses differ and test patterns must be generated
       again. Shift is unchanged, since the gate's test enable is
       ``scan_en``.
     - ``make check-scan-packet_core`` and ``check-scan-balaguer_rte`` (shift
       through every chain of the final netlists); capture is not simulated
     - shift passed on both levels (chk-08); capture open
   * - R31
     - low
     - The specification's existing sentence on the gate cell said its latch
       holds the enable while the clock is low. The kit's model holds it while
       the clock is high.
     - Corrected.
     - the kit's cell model, read
     - corrected in the specification
   * - R32
     - medium
     - A core reset at an arbitrary point of the cycle (the partition alone,
       or the top in test mode, where the reset comes from its pin) can meet
       the gate's latch near a rising edge and cut a pulse on the
       register's clock short.
     - Only the register's word can be corrupted, and no stage reads it
       after a reset before it is loaded again. At the top in functional
       mode, ``core_rst_n`` moves just after a clock edge, while the latch
       holds. The specification says so.
     - ``+test=core_reset`` under ``make trace-compare``; sign-off's
       recovery and removal slack on the synchronized reset. A reset at an
       arbitrary phase is not simulated in the project.
     - trace compare passed (tr-02); recovery +3.376 ns and removal
       +0.521 ns in the partition (so-pc-12)
   * - R33
     - medium
     - The new term adds a gate level to the stall path into the gate's
       enable, which is captured at the gate's clock pin at the root of its
       subtree. No slack figure for that endpoint was in the records.
     - The patch's stage reports the endpoint's setup and hold slack before
       and after.
     - Sign-off's slack check; ``make eco-slack`` at ``139f5f7`` on the
       start and the patched layout
     - setup to the enable +1.212 ns at 8.51 ns and +0.702 ns at 8.0 ns, from
       +1.639 and +1.129; hold +0.618 ns (eco-01); slack passed (so-pc-12)
   * - R34
     - medium
     - The saving comes only from cycles in which a core does not fetch, and
       pw-03 gave none for them.
     - Measured on the patched layout with sign-off's workload, before and
       after, at both levels and both grades.
     - Sign-off's power check; ``make power-breakdown-packet_core`` and,
       at ``139f5f7``, ``power-before-packet_core``
     - partition 10.28 to 10.05 mW and 11.18 to 10.94 mW, block 56.12 to
       55.20 and 60.44 to 59.49 mW; enable duty 0.999 to 0.534 (so-pc-12,
       so-top-14, eco-01)
   * - R35
     - low
     - A mutant that holds the new term at 1 gives back release 1.4's
       behaviour, which no port shows, and would count against the mutant
       bar.
     - Sign-off replaces a mutant that it proves changes no output, which
       covers a power-saving enable.
     - Sign-off's mutants check, partition
     - 28 of 30 and 19 of 20, as release 1.4 (so-pc-12)
   * - R36
     - low
     - The specification said the port traces compare against release 1.4
       on every run at both periods, but ``make trace-compare`` compared
       against release 1.1 by default and runs one period at a time.
     - ``TRACE_REF`` defaults to release 1.4's commit, and the
       specification names the two runs.
     - ``make trace-compare`` and ``make trace-compare BENCH_PERIOD_NS=8.0``
     - both passed (tr-02)
   * - R37
     - low
     - "Every use is qualified by ``x_valid``" was too strong: the W stage's
       destination and data, the load register's size and offset and the
       data RAM's pins follow ``insn`` in every cycle and are qualified
       later.
     - Reworded: qualified, or loaded again before use.
     - ``make trace-compare``, which compares ``host_rdata`` in every cycle
       in which it is valid
     - passed (tr-02)
   * - R38
     - medium
     - Found in the patch run, not in the review: with the new enable,
       synthesis gates X's valid bit and context (3 flops on the stall
       enable), which release 1.4's layout has ungated, so the patch would
       need a new clock gate and clock branch.
     - Synthesis leaves ``u_fetch.x_valid`` and ``u_fetch.x_ctx`` ungated,
       as it leaves the fetch PC.
     - The patch script, which stops when the two syntheses' registers or
       clock gates differ
     - stopped on the first synthesis (``clockgate$_42`` added); passes with
       the setting (eco-01)
   * - R39
     - high
     - Found after release 1.5, not in a review: core 3 halted, a single-beat
       AXI write to its data RAM taken at host edge h, and a RUN write that
       sets bit 3 presented at h + 3. The engine saw the core halted in the
       beat's host slot S and sent the access, but the run bit rose in S, so
       the core started in S + 1 and its request register refused the access
       in S + 2. The partition answers a refused access with the same pulse
       and zero data as a write, so the beat was answered OKAY and not
       written. Reads returned 0 with OKAY in the same way, on every core
       and at both core periods.
     - The engine serves a core-RAM beat only if the core is halted in S and
       its run bit was clear in S - 1 and S, and answers SLVERR otherwise. A
       core starts in the cycle after it first sees its run bit, or later
       while an access is in its request register, so an access sent under
       that rule is taken whole.
     - ``+test=control``: a RUN write that starts the core, swept from 0 to
       12 host cycles after single-beat reads and writes of both RAMs (full,
       low-half and high-half strobes) and up to 44 after 4-beat bursts, on
       every core. Each beat must agree with the RAM, and both answers must
       occur for every kind.
     - fails on release 1.5's RTL at both periods (15, 17, 14 and 18 faults
       on cores 0 to 3 at 8.51 ns); passes with the repair

Found sound
-----------

The review checked these parts of the plan and found no fault:

* the bank map, with word address bits [10:9] selecting the bank, 4 KB per
  bank and each byte at its old address
* the c0 to c6 register chain, with the 512x64 bank read at 6.48 ns plus
  0.26 ns against 8.51 ns, and the cycle for the read mux freed by the old
  2048x64 macro's 9.05 ns access
* the slot order of a core store and a host load of the same word
* byte writes through the SRAM bit masks
* the partition macro area of 129,210 um2
* the 22 scan chains
* about 208 north-edge pins per partition on Metal2 and Metal4, and 548 pins
  on the top's south edge
* hold into the SRAMs at the fast corner (0.34 to 0.41 ns, one or two delay
  cells per pin)
* the split of the static IR drop into 2% in the partition and 1% at the top

A later change to the architecture is reviewed in the same way, and its
findings are added to this table. Findings R24 to R28 come from the review of
release 1.2's clock gating, made before its RTL was written, by a reviewer who
had the requirements, this specification and the proposed change. That
review also worked through each gated group against its enable, the resets of
each domain alone, scan, the FIFO's two clock domains and the top's timing,
and found no cycle in which a port changes.

Findings R29 to R37 come from the same kind of review of release 1.5's
instruction register gate, made on the specification's new section and the
proposed enable before the RTL was written. That reviewer traced halting with
and without a stall, restart, every order of host reads and writes, core
resets while halted, draining and running, scan, and every consumer of the
register while X is empty, and found no cycle in which a port changes in
functional operation. R38 came from the patch run, and R39 from a test of
release 1.5 after it was signed off.
