Balaguer-RTE specification
==========================

Balaguer-RTE is the real-time Ethernet engine of the SoC. Four packet cores run
EtherCAT and PROFINET on two 100 Mb/s ports, with one core on the receive side
and one on the transmit side of each port. The cores share a 16 KB frame and
process-data memory with the host, which reaches it through a 64-bit AXI4
slave. The block is built in IHP SG13G2 and runs at 117.5 MHz. The same
layout is also signed off at 125 MHz, as a second speed grade (section Speed
grades).

This release rebanks the shared memory. The previous design kept it in one
RM_IHPSG13_1P_2048x64_c2_bm_bist macro, which the current SG13G2 SRAM release
no longer offers. The memory is now made of four RM_IHPSG13_1P_512x64_c2_bm_bist
banks. Firmware sees no change. The address map is the same, and a
shared-memory load whose slot is free still returns six cycles after issue.
The technology set-up leaves the 2048x64 macro out of its macro list, so a
forgotten instance of it stops the build.

Ports, address maps, registers, the instruction set and the behaviour under
reset are specified in the Balaguer-RTE interface specification and are not
repeated here.

Hierarchy
---------

The block has two levels. The partition ``packet_core`` holds one packet core
with its instruction RAM and data RAM. It is hardened once and placed four
times without change, as ``u_core0`` (port 0 RX), ``u_core1`` (port 0 TX),
``u_core2`` (port 1 RX) and ``u_core3`` (port 1 TX), west to east. The top,
``balaguer_rte``, holds the shared memory with its crossbar, the AXI slave and
bridge, the cycle timer, the event router and the register port.

.. list-table:: SRAM macros
   :header-rows: 1

   * - Macro
     - Wrapper
     - Use
     - Count
     - Size (um)
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``sram_512x32``
     - instruction RAM, one per core
     - 4
     - 416.64 x 191.34
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``sram_256x32``
     - data RAM, one per core
     - 4
     - 416.64 x 118.78
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``sram_512x64``
     - shared-memory bank, at the top
     - 4
     - 784.48 x 191.34

Each wrapper ties the BIST inputs off and A_DLY to 1. The host loads the
instruction and data RAMs over AXI while the core is halted.

Packet core
-----------

Pipeline
~~~~~~~~

Each core is an RV32E pipeline with three stages, fetch (F), execute (X) and
write-back (W).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F
     - The instruction RAM reads the address that X presented at the end of the
       previous cycle. Its output goes straight into the instruction register.
   * - X
     - Decode, register read from the running context's bank, bypass, ALU,
       bit-field unit, branch resolution. The next PC goes to the instruction
       RAM address pins, and load and store addresses go to the data RAM or to
       the shared-memory request queue.
   * - W
     - Register write. A data RAM load is read, aligned and captured in the
       load register.

The SRAMs set this shape. The table gives their clock-to-output delay at the
slow corner (1.08 V, 125 C) from the kit's Liberty, and with the 5% on-chip
variation derate that sign-off applies.

.. list-table:: SRAM read timing, slow corner
   :header-rows: 1

   * - Macro
     - Clock to output (ns)
     - With 5% OCV (ns)
     - Left of 8.51 ns after 0.4 ns setup and 0.26 ns uncertainty (ns)
     - Left of 8.0 ns (ns)
   * - Instruction RAM, 512x32
     - 6.45
     - 6.77
     - 1.08
     - 0.57
   * - Data RAM, 256x32
     - 5.2 to 5.26, by load
     - 5.46 to 5.53
     - 2.32
     - 1.81
   * - Shared-memory bank, 512x64
     - 6.48
     - 6.80
     - 1.05
     - 0.54
   * - Withdrawn 2048x64 macro
     - 9.05
     - 9.50
     - none
     - none

The 1.08 ns left after the instruction RAM covers only the wire to the
instruction register, so F contains no logic. The address side is easier. The
SRAMs' address setup is negative (about -0.6 ns at the slow corner), which is
what lets the branch target computed in X reach the instruction RAM in the same
cycle. A taken branch therefore costs one cycle.

The load path
~~~~~~~~~~~~~

The data RAM leaves more time, but the load alignment (byte and halfword
select, sign or zero extension) has to fit behind it. The first plan wrote the
aligned load straight into the register file, and the design review showed that
this path does not close (finding R6). The worked budget below is for that
first plan.

.. list-table:: Data RAM to register file, first plan, slow corner
   :header-rows: 1

   * - Step
     - ns
   * - Data RAM clock to output, with 5% OCV
     - 5.53
   * - Load alignment
     - 1.15
   * - Write-source mux of the register file
     - 0.30
   * - Fanout to 30 register-file flops
     - 0.61
   * - Setup of a register-file flop, with the slow data slew after that fanout
     - 0.5 to 0.7
   * - Setup uncertainty
     - 0.26
   * - Total, against 8.51
     - 8.35 to 8.55

There is no margin left for clock skew or wire, so we split the path. The
aligned load goes into one load register and nothing else. That path is 5.53 +
1.15 + 0.4 + 0.26 = 7.34 ns, which leaves 1.17 ns for wire and skew. In the
next cycle the register file takes the load register through a second write
port, which costs about 0.65 + 0.30 + 0.61 + 0.6 + 0.26 = 2.42 ns. Shared-memory
returns use the same second port. X bypasses from the load register as it does
from the W register, so a data RAM load followed at once by its user still
costs one cycle. When a data RAM load and a shared-memory return would write
the second port in the same cycle, the data RAM load waits one cycle.

Longest path
~~~~~~~~~~~~

An X result reaches the next instruction through a bypass from the W register
in the same cycle. The bit-field unit (``bfext``, ``bfexts``, ``bfins``) sits
in that loop and makes it the core's longest path: register read, bypass mux,
shifter, mask and sign fill, result mux and W register. Our first estimate from
the slow-corner cell delays is about 6.4 ns including setup and uncertainty,
which leaves about 2 ns for wire and skew. The SRAMs block Metal1 to Metal4
over their whole area, so the datapath is placed in one piece and the loop
does not route over an SRAM. The placed partition's timing replaces this
estimate.

Events and contexts
~~~~~~~~~~~~~~~~~~~

The event unit holds ``NUM_CONTEXTS`` hardware contexts, set in the core
package. Two are planned and the architecture accepts one to three. Each
context has its own register bank, PC and event mask, so a switch saves
nothing. The event sources are the broadside port, the 16 wire event lines,
the four timer compares and the host doorbell, numbered as the interface
specification lists them (section Hardware contexts and events).

Context 0 is the background task and is always ready. At each instruction
boundary the highest-numbered ready context runs. The event unit chooses the
next context from a registered ready set and redirects fetch to that context's
PC without a flush. The instructions already fetched for the old context
complete, so a switch on an event costs no cycle. ``ctx.wait`` resolves in X
and costs one. With one context the events act as interrupts, and firmware
saves the registers that its handler uses.

The throughput target leaves little room. A nibble lasts 40 ns, or 4.70
cycles, so four instructions per nibble allow 0.70 lost cycles per nibble, or
5.6 in the 37.6 cycles between two 32-bit words. That is why switches are free
and why shared-memory stores are posted to a two-entry request queue instead
of stalling X. A shared-memory load marks its destination register pending in
the issuing context, and X stalls only on an instruction of that context that
reads or writes a pending register, or on a shared-memory access when the
queue is full. Each load carries its context number, and the bypass and stall
logic match both context and register, so a return cannot be bypassed to
another context's instruction (finding R7). The return writes the issuing
context's bank even after a switch.

Sizing
~~~~~~

The number of contexts moves the partition's size more than anything else.
Each context adds a register bank of 15 x 32 = 480 flops with its clock gates
and its share of the two read multiplexers, and a PC and an event mask. The
specification plans about 16,000 cells per partition and lets the number of
contexts go from 1 to 3 after trial synthesis, so we synthesized the partition
at each setting and chose the one that comes nearest. Counts are logic cells at
the slow corner with buffers and ties set aside (run syn-01 in the run table).

.. list-table:: First synthesis of the partition against NUM_CONTEXTS
   :header-rows: 1

   * - ``NUM_CONTEXTS``
     - All cells
     - Logic cells
     - Registers
   * - 1
     - 9,787
     - 9,309
     - 1,386
   * - 2
     - 12,631
     - 11,825
     - 1,881
   * - 3
     - 16,125
     - 15,044
     - 2,471

Three contexts come nearest, so ``NUM_CONTEXTS`` is 3. Nothing was added or
taken out to reach the figure. With three contexts the workload run measures
4.32 instructions per nibble against the required 4.0.

.. list-table:: Cell counts at synthesis
   :header-rows: 1

   * - Figure
     - Plan
     - Synthesis
   * - Cells per partition
     - about 16,000
     - 16,154
   * - Scan flops per partition
     - about 1,800
     - 2,471
   * - Standard-cell area per partition, after scan insertion
     - about 275,000 um2
     - 296,968 um2
   * - Cells at the top, outside the partitions
     - about 13,000
     - 13,008
   * - Placed cells, four partitions and the top
     - about 77,000
     - 77,624

The cell ceilings of the locked limits are twice the plan's figures (32,000 per
partition and 26,000 at the top).

Shared memory
-------------

Banks and slots
~~~~~~~~~~~~~~~

The memory holds 2048 words of 64 bits in four banks of 512 words. Word address
bits [10:9] select the bank and bits [8:0] the row, so bank b holds bytes
4096 b to 4096 b + 4095 and each byte keeps the address it had in the single
macro. Byte masks come from the cores' byte strobes or the AXI write strobes.

Access follows a fixed schedule of five slots (core 0, core 1, core 2, core 3,
host), as in the engines of "Hardware Implementation of an OPC UA Server for
Industrial Field Devices", section II.C, whose fair and deterministic schedule
is the basis of their real-time guarantees. Firmware counts cycles, so a fixed
schedule suits it. The slot counter starts when the core domain leaves reset.
One access goes to the memory per cycle, to the one bank that its address
selects, so the timing that firmware sees is that of the single macro. The
ordering rules and collision outcomes are in the interface specification
(section Ordering and collisions).

Load timing per hop
~~~~~~~~~~~~~~~~~~~

A load is timed from the cycle in which it is in X (c0), and its value is used
in c6. Each hop has one register and at most about 1.5 mm of wire. The
withdrawn macro gave its data 9.05 ns after the clock, more than a period, so
its read took two cycles. A 512x64 bank reads in one (6.48 ns plus 0.26 ns
uncertainty is 6.74 ns against 8.51 ns), and the cycle it frees carries the
64-bit bank mux and the five-way crossbar. The latency firmware sees stays at
six cycles.

The budget below uses these slow-corner figures, with the 5% derate included:
0.65 ns clock to output and 0.4 ns setup for a flop, 0.26 ns uncertainty and
1.0 ns per mm of wire. A buffered route on Metal4 (about 0.63 ohm and 0.17 fF
per um in the kit's routing RC set) comes to about 0.6 ns per mm, so the wire
allowance has margin for detours. All figures are estimates until the placed design is timed.

.. list-table:: Shared-memory load, budget per hop (estimates, slow corner)
   :header-rows: 1

   * - Cycle
     - From, to
     - Logic (ns)
     - Wire
     - Path, setup and uncertainty (ns)
     - Slack (ns)
   * - c0
     - X stage to the head of the request queue, in the core
     - address add, queue write
     - inside the partition
     - inside the X loop
     - see Longest path
   * - c1
     - queue head to the crossbar request register
     - partition output 0.3, five-way request mux 0.9
     - up to 1.5 mm, 1.5
     - 4.01
     - 4.50
   * - c2
     - crossbar request register to the bank pins
     - bank decode and fanout 0.5, A_MEN and A_WEN setup 0.46
     - up to 0.8 mm, 0.8
     - 2.67
     - 5.84
   * - c3
     - bank clock to the bank read register
     - bank read 6.80
     - beside the pins, 0.1
     - 7.56
     - 0.95
   * - c4
     - bank read registers to the return register
     - read mux over four banks and the register window 0.9, lane select 0.35
     - up to 0.8 mm, 0.8
     - 3.36
     - 5.15
   * - c5
     - return register to the partition's return register
     - partition input 0.3, byte alignment 1.15
     - up to 1.5 mm, 1.5
     - 4.26
     - 4.25
   * - c6
     - partition return register to X
     - bypass mux, as from the W register
     - inside the partition
     - inside the X loop
     - see Longest path

The bank read in c3 is the tight hop, and it has no logic. Its read register is
placed at the bank's output pins, and the clock tree balances the bank's clock
pin against that register. At the fast corner the banks need 0.34 to 0.41 ns of
hold on their inputs, which one or two delay cells per pin provide.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Work
   * - ``shm_crossbar`` with four ``sram_512x64``
     - core
     - slot counter, request mux, bank decode, bank read registers, read mux,
       return registers
   * - ``axi_slave``
     - host
     - AXI4 front end, bursts, responses in order, beat counting under reset
   * - ``axi_bridge``
     - both
     - asynchronous FIFOs for AW, W and AR towards the core domain and R and B
       towards the host, and the engine that uses the host slot
   * - ``cycle_timer``
     - core
     - 64-bit counter, four captures, four compares, shadow and staging
       registers, ``evt_out``
   * - ``event_router``
     - core
     - registers ``evt_in``, detects edges, strobes captures, sends events to
       the cores
   * - ``reg_port``
     - host
     - doorbell requests, run control, interrupt to the host

The cores reach the timer, capture, compare and doorbell registers through the
register window behind the shared memory, in their slots and with the same
latency. A read of a 64-bit register's low half latches its high half into a
shadow register for that source, and a compare register takes both halves when
its high half is written. The counter therefore cannot be seen torn (finding
R9). A core has one shadow and one staging register for each of its contexts,
selected by the context number that each request carries on ``shm_req_ctx``, so
a context switch between the two halves of an access cannot tear it either.
With three contexts this takes 24 registers of 32 bits, against 8 with one
shadow and one staging register for each core.

Clock crossings and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

All crossings are at the top and go through ``sync_cell``, a two-stage
synchronizer wrapper (three stages for the pin's copy of the core reset and
for the doorbell acknowledge bits). The partitions have only ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Method
   * - AXI AW, W and AR
     - host to core
     - asynchronous FIFO with Gray-coded pointers
   * - AXI R and B
     - core to host
     - asynchronous FIFO with Gray-coded pointers
   * - Doorbell request bits
     - host to core
     - one level per bit, each bit through a synchronizer
   * - Doorbell acknowledge bits
     - core to host
     - one level per bit, each bit through a three-stage synchronizer, one stage more than ``core_alive`` (finding R22)
   * - RUN write
     - host to core
     - request and acknowledge handshake
   * - Run and halted bits
     - core to host
     - one two-stage synchronizer per bit
   * - Core reset pin (``core_accept``)
     - pin to host
     - three stages, the first cleared by ``core_rst_n``; stops the host ports before the core domain enters reset
   * - Core-domain reset (``core_alive``)
     - core to host
     - two stages from the core domain's own reset; drops the link, the doorbells and the run request once the core logic is in reset
   * - ``core_rst_n``, ``host_rst_n``
     - both
     - each reset synchronized into both clocks

Each crossing path is bounded by a maximum delay of one core period (8.51 ns,
or 8.0 ns at the 125 MHz grade), the shorter period, and its hold check is
removed. Each such exception carries its reason
in the constraints.

Inside the core domain ``core_rst_n`` is synchronized on both edges, as the
interface specification states (section Clocks and resets). A core-domain
flop therefore sees its reset change just after a clock edge, and no SRAM pin
can move between edges (finding R8).

A core reset reaches the host side along two paths (finding R16). The pin
clears the first stage of ``core_accept`` at once, and the host ports stop
taking transfers two or three host edges later. The core domain's own entry
waits until the synchronized pin has read low at four successive edges, at
least five core periods after the fall. So the ports have stopped before the
logic behind them is in reset:

.. list-table:: Core reset entry at the specified clocks
   :header-rows: 1

   * - Event
     - Edge after the pin falls
     - Time after the fall (ns)
   * - Host ports stop (``core_accept`` low)
     - host edge 2 or 3
     - 10.0 to 20.5
   * - Core logic in reset
     - core edge 6 or 7
     - 42.55 to 59.6
   * - Link, doorbells and run request dropped (``core_alive`` low)
     - host edge 2 or 3 after that
     - 52.6 to 80.1

The margin of at least 22 ns holds while two host periods and the aperture
are shorter than five core periods. ``core_alive`` follows the core domain's
reset itself, so nothing on the host side that a core reset clears (the
doorbell requests, the run request, the FIFO ends) is cleared while the cores
still run, and a core never sees a doorbell move that the host did not ring.
The entry sequencer also holds the reset for at least four cycles, so that
``core_alive`` always sees it. ``core_accept`` comes back only once the core
domain has left reset, or has read the pin high again without entering it. The
interface specification gives the edges of the return (section Reset of one
domain alone). Flops that drive SRAM pins have no reset
at all. ``host_rst_n`` is asserted asynchronously in the host domain and
released through a synchronizer.

A reset of one domain leaves the other running. Each AXI FIFO and the bridge's
core-side engine are reset as a whole when either domain is reset, and leave
reset only when both domains have, so no entry written before a reset can be
replayed after it (finding R3). While the core domain is in reset, the
host-domain slave counts the remaining beats of the bursts it has accepted and
finishes them with SLVERR (finding R4). Doorbell bits have one owner each, and
both bits of a pair clear when either domain is reset (finding R2). The
interface specification gives the complete behaviour at the ports (section
Reset of one domain alone). Shared-memory contents survive both resets.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``, 117.5 MHz grade
     - 117.5 MHz
     - 8.51 ns
     - 0.26 ns
     - 50 ps
   * - ``core_clk``, 125 MHz grade
     - 125 MHz
     - 8.0 ns
     - 0.26 ns
     - 50 ps
   * - ``host_clk``, asynchronous to ``core_clk``
     - 100 MHz
     - 10.0 ns
     - 0.30 ns
     - 50 ps
   * - both clocks in mode ``shift``
     - 25 MHz
     - 40 ns
     - 0.30 ns at the top, 0.26 ns in the partition
     - 50 ps

The block has two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0,
and in ``shift`` both are 1. Setup and hold are checked at the slow corner
(1.08 V, 125 C) and at the fast corner (1.32 V, -40 C for the cells, with the
SRAMs' fast views), with extracted parasitics and a 5% OCV derate, early and
late.

Speed grades
~~~~~~~~~~~~

One layout of each level is signed off twice: at 117.5 MHz, the block's
specified clock, and at 125 MHz, which gives a core five cycles per 40 ns wire
nibble instead of 4.7. Only the core clock's period in ``func`` differs
between the grades. The host clock, scan shift, uncertainties, derates, port
budgets and outlines are the same.

Each level's SDC serves both grades. The environment variable ``CORE_PERIOD``
(8.51 or 8.0) picks the period, and any other value stops the SDC. Sign-off's
configurations ``packet_core`` and ``balaguer_rte`` read it without the
variable, which gives 8.51 ns; ``packet_core_125mhz`` and
``balaguer_rte_125mhz`` set it to 8.0 in both modes and read the same netlist
and layout. Each grade has its own design description, the same but for
``core_clk``'s period, so sign-off runs the testbench, the gate-level
simulations and the power workload at the grade's period. The flow's own mode
closes the layout at 8.0 ns, so the 117.5 MHz grade is met with about 0.5 ns
to spare. Run record st-01 shows why a single flow target is enough: at 8.0 ns
the release 1.2 layouts, closed at 8.51 ns, missed on one path whose cells the
flow had never had cause to size.

Firmware and the cycle timer count core cycles, so every delay counted in
cycles is 6.4% shorter at 125 MHz. The workload retires 4.57 instructions per
nibble on the slowest core at 8.0 ns, against 4.32 at 8.51 ns.

Port budgets at the top
~~~~~~~~~~~~~~~~~~~~~~~

The budgets are the external delays at the top's ports. The time left inside
is the period minus the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in and out
     - Left inside at 117.5 MHz
     - Left inside at 125 MHz
   * - ``p0rx_``, ``p0tx_``, ``p1rx_``, ``p1tx_``, ``evt_`` (abutted)
     - ``core_clk``
     - 3.0 ns
     - 5.25 ns
     - 4.74 ns
   * - ``axi_`` (abutted)
     - ``host_clk``
     - 5.0 ns
     - 4.70 ns
     - 4.70 ns
   * - ``reg_``
     - ``host_clk``
     - 5.5 ns
     - 4.20 ns
     - 4.20 ns
   * - other ports on ``core_clk``
     - ``core_clk``
     - 25% of the period, 2.13 or 2.0 ns
     - 6.12 ns
     - 5.74 ns
   * - other ports on ``host_clk``
     - ``host_clk``
     - 25% of the period, 2.5 ns
     - 7.20 ns
     - 7.20 ns
   * - all ports in ``shift``
     - 40 ns
     - 25% of the period, 10 ns
     - 29.7 ns
     - 29.7 ns

Partition budgets
~~~~~~~~~~~~~~~~~

Partition inputs other than clock and scan are registered inside, and the
outputs come from registers. For the MAC groups the top's 3.0 ns is passed
down, plus 0.5 ns for the short drop from the top's south-edge pins to the
partition's south edge. The shared-memory, event and host buses run from a top
register to a partition register in one core cycle. At 8.51 ns we allow
1.0 ns for the top's wire (up to 1.5 mm, buffered) and split the rest evenly,
so the partition sees 4.75 ns outside. The 125 MHz grade keeps the same
external delays, so the partition's own side of those buses shrinks by the
0.51 ns. Top and partition are both timed on the real paths in the end: the
top's sign-off reads the partition's timing views, and flat timing times
both levels together.

.. list-table:: ``packet_core`` port budgets against ``core_clk``
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside at 117.5 MHz
     - Left inside at 125 MHz
   * - ``mac_`` in and out
     - 3.5 ns
     - 4.75 ns
     - 4.24 ns
   * - ``shm_``, ``evt_``, ``host_`` in and out
     - 4.75 ns
     - 3.50 ns
     - 2.99 ns
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 25% of the period
     - 6.12 ns
     - 5.74 ns
   * - scan ports in ``shift``
     - 10 ns
     - 29.74 ns
     - 29.74 ns

Flat timing across the hierarchy, run by a project script on the routed top
with the partitions' parasitics, checks that these shares add up.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle whose standard cells (without fill) and macros
fill 52% of its core on the routed layout. We size it from the scan-inserted
cell area plus the growth that the clock tree, timing repair and the SRAM hold
cells add between placement and routing. An outline taken from the netlist
before the scan swap, or without that growth, comes out too small (finding R5).

The plan allowed 18% for the growth, as IHP blocks often grow by 15 to 20%. The
first routed partition grew by 3.5% and came out at 47.3% (run pc-02), so the
flow now sizes with 4%:

.. list-table:: Partition outline from the synthesized netlist
   :header-rows: 1

   * - Item
     - Derivation
     - Area (um2)
   * - Standard cells as synthesized
     -
     - 243,004
   * - Standard cells after scan insertion and ties
     - 2,475 scan flops
     - 296,043
   * - Standard cells on the routed layout
     - 296,043 x 1.04
     - about 307,900
   * - Macros
     - 416.64 x 191.34 + 416.64 x 118.78
     - 129,208
   * - Cells and macros, routed
     -
     - about 437,100
   * - Core at 52%
     - 437,100 / 0.52
     - about 840,600
   * - Core chosen on the row and track grid, height twice the width
     - 648.48 x 1,296.54 um
     - 840,780
   * - Die, with a 3.84 um margin
     - 656.16 x 1,304.10 um
     - 855,698

The routed partition fills 51.9% of that core, with 307,432 um2 of standard
cells (sign-off run so-pc-05). This is the outline frozen at RTL freeze. The
flow's settings hold this core and die as fixed figures, so a later change to
the netlist cannot move them, and the floorplan check fails on a layout whose
core or die differs. The locked limits bound the die at 856,000 um2.

The instruction RAM sits in the north-west corner in R0, with its pins facing
south. The data RAM sits in the south-west corner in MX, so its pins face
north. The datapath lies between the two and along their east side in one
piece, so the bypass loop does not cross an SRAM. Macros stay in R0 or MX
because their supply pins run upright on Metal4.

The partition's pins sit on the part of each edge east of the SRAMs, on the
vertical layers Metal2 and Metal4. Signals route on Metal1 to Metal5.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Groups
     - Pins
   * - south, east part
     - ``mac_``
     - 75
   * - north, east part
     - ``shm_`` 87, ``host_`` 83, ``evt_`` 21, clock, reset and scan 12
     - 203

Top
~~~

The data flow sets the top's floorplan. The four partitions stand in a row
along the south edge, in the order of their MAC groups, so each broadside bus
drops straight from its pins into its partition. East of them a region 360 um
wide holds the AXI host side and the event router above their pins. A
strip along the north edge holds the shared memory. The four banks form a 2x2
block with the lower pair flipped, so all bank pins face a horizontal channel
in the middle, and a vertical gap separates the two pairs. The crossbar sits
where the two channels cross, and each bank's read register sits in the
channel at that bank's pins. The partitions' ``shm_`` buses rise through the
vertical gap and beside the block. The timer, the core side of the AXI bridge
and the register port fill the strip beside the banks.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Four partitions
     - 4 x 656.16 = 2,624.6
     - 1,304.10
   * - Three channels of 20 um (limit 25 um)
     - 60
     -
   * - Strip of port buffers under the partitions
     -
     - 26.46
   * - East region
     - 360
     -
   * - North strip
     -
     - about 570
   * - Die (1.599:1), frozen at RTL freeze
     - 3,052.32
     - 1,908.90

The top's core (3,044.64 x 1,901.34 um) and die stand as fixed figures in the
flow's settings too, and the locked limits bound its die at 5,827,000 um2
(5,826,574 um2 drawn).

The east region grew from the planned 300 um to 360 um because at 300 um global
routing overflowed by 8,218 tracks in the strip between the partitions and the
lower banks. The partitions stand three rows above the south edge, so that the
broadside port buffers sit straight above their pins (run top-01).

In the strip the banks take 2 x 784.48 = 1,569 um of width and 2 x 191.34 =
383 um of height, which leaves about 137 um for the horizontal channel and the
bank halos. With the block centred over the channel between ``u_core1`` and
``u_core2``, the longest ``shm_`` hop runs from the north-edge pins of
``u_core3`` to the crossbar and comes to about 1.5 mm. The shorter hops are
about 0.4 mm (``u_core1``), 0.8 mm (``u_core2``) and 1.1 mm (``u_core0``).

The top's south edge carries 548 pins, west to east in the order that the
abutting MAC and fabric bridge fixes: ``p0rx_``, ``p0tx_``, ``p1rx_``,
``p1tx_``, ``evt_``, AXI write, AXI read. Each MAC group of 75 pins lies below
its partition. The 20 event pins and the 228 AXI pins share the 360 um of the
east region, so they alternate between Metal2 and Metal4.
The clocks, resets, scan ports and the register port sit on the north edge.
The top routes signals up to TopMetal1.

Power
-----

The static IR drop limit is 3% of the supply on each rail. A cell inside a
partition sees the drop inside the partition on top of the top's drop to the
partition's pins, so the limit is shared, 2% inside the partition and 1% at the
top. At the nominal 1.2 V that is 24 mV and 12 mV.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - partition
     - Metal1
     - followpin rails along the rows
   * - partition
     - Metal5
     - straps over the SRAMs, crossing their Metal4 supply pins (straps across the rows as well left channels that the grid generator could not repair, so the TopMetal1 straps reach the rails through via stacks)
   * - partition
     - TopMetal1
     - straps, which are the partition's supply pins
   * - top
     - TopMetal2
     - straps that join the partitions' TopMetal1 pins
   * - top
     - TopMetal1, Metal5
     - straps over the top's cells and the banks

Grid sizing
~~~~~~~~~~~

The grid is sized from the static drop budget and from the kit's DC current
limits, which the technology LEF gives per um of width and per cut: 1 mA/um on
Metal1, 2 mA/um on Metal2 to Metal5, 15 on TopMetal1 and 16 on TopMetal2, 0.4 mA
a cut on Via1 to Via4, 1.4 on TopVia1 and 10 on TopVia2. A partition draws
11.9 mW at the typical corner (run so-pc-06), or 9.9 mA on each rail at 1.2 V,
over a core of 0.84 mm2.

* **Rails.** A Metal1 rail of 0.44 um carries 0.44 mA at the limit. Each
  segment between two TopMetal1 straps of its net, 75.6 um apart, is fed at
  both ends and serves half a row on either side. At the partition's mean
  density that is about 3 uA a segment. The worst segment carries 34 uA (run
  pw-01), 8% of the limit, and drops I x R / 8 = 34 uA x 23 ohm / 8, about
  0.1 mV, along the segment.
* **Via stacks.** Each rail meets each TopMetal1 strap of its net through a
  stack of five-cut arrays on Via1 to Via4 and two TopVia1 cuts, 2.0 and
  2.8 mA at the limit. The worst stack carries 87 uA.
* **TopMetal1 straps.** Each net has a 2.2 um strap every 75.6 um, about nine
  across the partition, each carrying 1.2 mA against 33 mA at the limit. The
  top's TopMetal2 straps cross them every 50 um, so a strap's own drop between
  two feeds is about 46 uA x 0.48 ohm / 8, under 0.01 mV. The partition's own
  drop analysis feeds the whole strap as a pin and leaves that out. The straps
  take 5.8% of TopMetal1, which carries no partition signal.
* **Metal5.** Straps of 1.8 um every 20 um cross the SRAMs' upright Metal4
  supply pins. Over the rows Metal5 is left to signals. A Metal5 strap there
  would run along the rails and could join them only where a via stack
  stands, which the TopMetal1 straps already give, and it would take 5% of the
  layer's tracks. The measured drop, 0.08% against the 2% share, and the rails'
  8% of their current limit show that the rails need no more.
* **Top.** The block draws about 76 mW, 63 mA a rail, of which 40 mA passes
  into the four partitions through TopVia2 onto their TopMetal1 pins. TopMetal2
  straps of 5 um every 50 um (80 mA each at the limit) carry it from the
  chip's grid, and take 20% of TopMetal2, which holds no signal. The top's own
  cells hang on the same rails, stacks and TopMetal1 straps as a partition's,
  and its worst rail segment carries 41 uA, 9.3% of the limit, and its worst
  TopVia2 pair 0.34 mA, 1.7% (run chk-03).

The drop of each level and the worst current density of each layer are
measured on the final layouts by sign-off's static analysis and the project's
grid-current check, and the run records give them. The SRAMs' share rests on
their Liberty power at the typical corner and the supply pins of their LEF
abstract, so figures on the SRAM straps and pins are estimates.

The grid was sized for release 1.1's power, above. Release 1.2 draws less at
both levels, so every rail, stack and strap carries less current than these
figures.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Power is measured by sign-off on the ``+test=workload`` run, at the typical
corner (1.2 V, 25 C), with the final netlist and its extracted parasitics. The
top's figure holds its own cells and the four partitions, each at its own
run's figure. The target of release 1.2 is 10% below release 1.1 at each
level, at most 10.69 mW for the partition and 68.30 mW for the whole block,
with no port changing in any cycle.

On release 1.1 a flop drew 4.4 to 5.4 uW whenever its clock ran, almost all
of it in its clock pin, whatever its data did, and a flop behind a closed
gate about 0.3 uW. Most of the power went to registers that were clocked in
every cycle but loaded a few times in a thousand (record pw-03):

.. list-table::
   :header-rows: 1

   * - Level
     - Registers, release 1.1
     - Clocked in every cycle
     - Their data change per cycle
     - Their power
   * - ``packet_core``
     - 2,475
     - 648
     - 0.019
     - 3.29 mW of 11.88
   * - ``balaguer_rte``, own cells
     - 3,665
     - 3,409
     - 0.013
     - 16.54 mW of 28.37

Release 1.2 puts those registers behind clock gates (section Clock tree and
clock gating). The partition's gates come from synthesis and the top's from
the RTL. Nothing else changes: the instruction RAM is already disabled while
its core stalls, and the data RAM and each bank are enabled only in a cycle
with an access, so no SRAM enable moves to another cycle.

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - Level and group
     - Release 1.1
     - Release 1.2
   * - ``packet_core``, clock network
     - 2.23
     - 1.83
   * - ``packet_core``, registers
     - 4.73
     - 3.46
   * - ``packet_core``, combinational logic
     - 1.96
     - 1.97
   * - ``packet_core``, SRAMs
     - 2.97
     - 2.97
   * - ``packet_core``, total (target 10.69)
     - 11.88 (so-pc-08)
     - 10.23 (so-pc-09), 13.9% less
   * - ``balaguer_rte``, own cells
     - 28.37
     - 15.08
   * - ``balaguer_rte``, total with the partitions (target 68.30)
     - 75.89 (so-top-09)
     - 56.01 (so-top-10), 26.2% less

Release 1.3 keeps the RTL and closes the layout at 8.0 ns. The partition
then draws 10.28 mW at 117.5 MHz (so-pc-10) and the block 56.12 mW
(so-top-11), within the same targets. At 125 MHz, with the workload run at
8.0 ns, they draw 11.18 mW and 60.44 mW (so-pc125-01, so-top125-01). The
faster grade has no power target.

Record pw-03 listed what was left. The largest were the instruction
register's gate, which stayed open while a core idled (0.57 mW a partition on
release 1.1), and the clock trees' own buffers. Upsized cells on paths with
more than 0.5 ns of slack draw under 0.5 mW a partition, so downsizing them
was not tried.

Release 1.5 closes the instruction register's gate while its core does not
fetch (section The instruction register's gate). The plan was to take the
0.57 mW that the gate and its 64 flops drew, times the share of the workload
in which a core is halted. On release 1.4's layout, the cycle counter's gate,
whose enable is ``~halted``, is open in 0.535 of the workload's cycles, so a
core is halted in about 46% of them and the estimate was 0.26 mW a partition.
``make power-breakdown-packet_core`` on sign-off's run, and the same
breakdown on release 1.4's layout (``make power-before-packet_core`` at
commit ``139f5f7``), give:

.. list-table:: The instruction register's gate on the workload
   :header-rows: 1

   * - Grade
     - Enable duty, 1.4 / 1.5
     - Gate and its 64 flops, 1.4 / 1.5 (mW)
     - Partition, 1.4 / 1.5 (mW)
     - Block, 1.4 / 1.5 (mW)
   * - 117.5 MHz
     - 0.999 / 0.534
     - 0.565 / 0.333
     - 10.28 / 10.05 (so-pc-12)
     - 56.12 / 55.20 (so-top-14)
   * - 125 MHz
     - 0.999 / 0.548
     - 0.602 / 0.363
     - 11.18 / 10.94 (so-pc125-03)
     - 60.44 / 59.49 (so-top125-04)

The saving is 0.23 to 0.24 mW a partition, all of it in the clock network
and the registers behind the gate. The instruction RAM's enable does not
change, since the RAM was already disabled while its core does not fetch.

Release 1.6 lays both levels out from the RTL again. On the new layouts the
partition draws 10.24 mW at 117.5 MHz and 11.14 mW at 125 MHz, and the block
56.31 and 60.67 mW (so-pc-14, so-pc125-05, so-top-16 and so-top125-06). The partition's figure is 0.18 mW above
release 1.5's patched layout of the same RTL, which kept release 1.4's
placement.

Clock tree and clock gating
---------------------------

``core_clk`` enters on the north edge. Each partition has its own tree, and
its insertion delay is part of its timing abstract. The top's tree drives the
four partitions' clock pins and balances the top's registers and the bank
clock pins against that insertion delay. ``host_clk`` has a tree at the top
only.

Every clock gate is the kit's scan-enabled integrated gate sg13g2_slgcp_1. Its
latch is open while the clock is low and holds the enable while it is high,
so the gated clock cannot glitch, and its test enable follows ``scan_en``, so every gated flop is
clocked during shift and the chains are the same as without gates.

Gates come from two places:

.. list-table::
   :header-rows: 1

   * - Level
     - Gated registers
     - Gate
   * - partition
     - register file words, the instruction register, the load register, the
       counters and the shared-memory queue's slots
     - ``clock_gate`` in the RTL
   * - partition
     - every register with a load enable but the fetch PC (context PCs,
       causes and masks, the MAC port's words and flags, the queue's tags),
       287 flops behind 41 gates
     - inferred by synthesis
   * - top
     - the cycle timer's staging, shadow, capture and compare registers (33
       gates), each asynchronous FIFO word of 8 bits or more and each FIFO's
       output word (20 gates), the banks' read data
     - ``clock_gate`` in the RTL

Synthesis infers a gate from a register's load enable and ties its test enable
low. The scan stage joins each such test enable to ``scan_en`` and stops if it
joined fewer than synthesis inferred. The fetch PC is left out because it
loads in nearly every running cycle, so its gate would save nothing and would
delay the instruction RAM's address. At the top, synthesis infers no gate from
these RTL enables, so the top's large register groups have gates written into
the RTL, one per register with the former load condition as enable. The 2-bit
response FIFO stays ungated, since a gate draws about 2 uW, about what it
would save on two flops.

Each gated clock net gets its own subtree from the tree builder, and the gate
sits at its root, so the subtree stops with the gate.

The instruction register's gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 closes the gate of the instruction register (``insn`` and
``x_pc``, 64 flops in ``core_fetch``) while its core idles. Up to release 1.4
its enable was ``~stall`` alone, so it stayed open in every cycle in which X
did not stall, halted cycles included.

**When a core idles.** Context 0 is always ready, so a running core always
fetches: with every context above 0 waiting, context 0 runs, and a
``ctx.wait`` in context 0 refetches its own next instruction. A core does not
fetch while ``fetch_on`` is low. ``fetch_on`` is ``~halted & ~draining`` in
``core_host_port``, both flops: it falls in the cycle after the host's RUN bit
is seen low (``draining`` set), stays low through the drain and while the core
is halted, and rises in the cycle after ``start``. A core idles in each cycle
in which ``fetch_on`` is low and the host port is not capturing an instruction
RAM read. That capture is the cycle after the host's read enables the RAM, in
which ``stage2_instruction`` in ``core_host_port`` is set: the host port reads
the instruction RAM through the instruction register.

**The enable.** The gate's enable is ``~stall & (fetch_on |
stage2_instruction)``, so one term is added: ``fetch_on | stage2_instruction``.
All three new inputs come straight from flops (``fetch_on`` through one gate).
The gate's latch holds the enable while the clock is high, so the enable
decides whether the rising edge at the end of the same cycle reaches the
register:

* **Closing.** In the first cycle with ``fetch_on`` low, the enable is low and
  the edge at its end does not load the register. In 1.4 that edge loaded the
  word in F, which X then dropped: ``x_valid`` is loaded with ``f_valid &
  fetch_on & ~kill`` and falls at the same edge. If X stalls then, both
  releases hold the register until the stall ends, and the closing edge is the
  one that ends the stall.
* **Reopening.** ``start`` is set while ``halted`` is still high, so the enable
  is low in the ``start`` cycle, unless a host read's capture falls in it (the
  gate then opens for that word, which ``host_rdata`` takes one cycle later).
  The RAM reads address 0 at the end of the ``start`` cycle, ``halted`` falls,
  and in the next cycle ``fetch_on`` is high and the enable is high (X is
  empty, so ``stall`` is low). The edge at its end loads the first word, as in
  1.4.

**What the register holds while closed.** The last word and PC it loaded: the
last instruction that entered X before the drain (a stalled one, or the word
killed in the last running cycle), or the word of the last host read. No stage
uses it then. Every use in the core is qualified by ``x_valid`` (through
``x_fire``, ``stall``, ``wait_now`` and ``redirect``), or lands in a register
that is loaded again before it is used (the W stage's destination and data,
the load register's size and offset, the data RAM's pins while it is
disabled). ``x_valid`` is low from the closing edge until the first word after
``start`` is loaded, since it is loaded with ``f_valid & fetch_on & ~kill``.
The host port reads the register only in the cycle after a capture
(``stage3_instruction``), and the gate is open for that capture.

**Each way out of idle.**

* *Wake by an event.* A halted core is not woken by events: they only set
  pending bits, and only RUN restarts it. A running core never idles, so an
  event that wakes a context meets an open gate, as in 1.4.
* *A RUN write.* ``run_q`` rises, ``start`` follows, and the register reopens
  in the cycle after ``start`` (above). The first word loaded is the RAM's
  word at address 0, read at the ``start`` edge, whatever the register held.
* *A core reset while idle.* ``core_rst_n`` sets ``halted`` and clears
  ``draining`` and ``stage2_instruction``, so the enable stays low. The
  register has no reset and keeps its word. Reset also clears ``x_valid``, so
  the word is not used, and the next start loads address 0 first. A core
  reset while running lowers ``fetch_on`` at once. At the top, ``core_rst_n``
  reaches the partition just after a ``core_clk`` edge (the interface
  specification, section Clocks and resets), while the latch holds, so no
  clock pulse is cut short. A reset at another point of the cycle (the
  partition alone, or the top in test mode) can cut one short, which can
  corrupt only the register's word, and that word is not used after a
  reset.
* *A host write to the instruction RAM while halted.* The gate stays closed,
  so the register does not load the RAM's output after the write. In 1.4 it
  loaded the RAM's output in every halted cycle. That output changes only at
  a read, or at a write if the RAM's read enable were held on, when the RAM
  passes the written word to its output. Both ways out re-read the RAM before
  anything uses the register: a host read loads it again in its capture
  cycle, and a start loads address 0.
* *Scan shift.* The gate's test enable is ``scan_en``, so during shift the
  gate passes every clock edge, whatever the enable, and the chains are as in
  1.4. In capture (``scan_en`` low) the enable is the functional one, so a
  capture from a loaded state with ``halted`` or ``draining`` set now holds
  the register where 1.4 loaded it. Capture responses of the netlist differ
  from 1.4's there, and any test patterns must be generated again.

**What does not change.** In functional operation, the register's value at
every cycle in which it is used, and so every port of the partition and the
top, cycle by cycle. The new term only removes loads whose value no stage
reads. ``make trace-compare`` compares every port of both levels with release
1.4 on every bench run, once at each core period (``TRACE_REF`` and
``BENCH_PERIOD_NS``).


Scan
----

Mux-D scan flops are swapped in after the floorplan, and the chains are
stitched by location after the first global placement. No chain mixes clocks,
so no lockup latches are needed. Each chain ends on a flop that the level's
reset clears and whose clock no gate stops, so ``scan_out`` is known after
reset in functional mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
   * - 4 per partition, 16 in all
     - ``u_core0`` to ``u_core3``
     - ``core_clk``
   * - 4
     - top
     - ``core_clk``
   * - 2
     - top
     - ``host_clk``

Each of the 22 chains has a port pair at the top (``scan_in[21:0]``,
``scan_out[21:0]``). With the plan's 1,800 scan flops, a partition chain is
about 450 flops long. In ``shift`` the SRAMs are disabled and both resets come
straight from their pins.

How the released layout is built
--------------------------------

Both levels are laid out from the RTL by the flow that ``make signoff`` runs,
at 8 threads, the count at which the layouts repeat byte for byte. The views
in the repository name the checksum of the DEF that each level's layout came
from, and sign-off's ``rebuilt`` check compares them with the views it
rebuilds. CI takes the partition through the same flow to placement.

Release 1.5 was made as a functional patch on release 1.4's routed partition,
with release 1.4's top as it stood. Release 1.6 changes the top's host engine,
so both levels were laid out again instead. The patch scripts are kept in
``eco/instruction_gate`` and run at commit ``139f5f7``.

Verification
------------

The reference model and this specification come before the RTL. The model runs
the ISA with the custom instructions, the slot schedule, the bank map and the
timer. The self-checking testbench at the top must be written from the two
specifications by an engineer other than the RTL's author. It runs firmware
assembled with the GNU RISC-V assembler and compares the shared memory and
the ports against the model. Its runs are listed below. The sign-off command
allows twelve runs, and all of them together must finish within 40 seconds.
Every run takes the core period from ``+period_ns`` and must pass at 8.51 ns
and at 8.0 ns (``make bench BENCH_PERIOD_NS=8.0``).

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - Both ports at line rate with minimum frame spacing, ordinary RX and TX
       handlers and a background loop that is always ready. Prints
       ``FIGURE instructions_per_nibble`` for the slowest core, which must be
       at least 4.0. Its activity is used for power.
   * - ``+test=latency``
     - Slot-aligned loads from each core and the host to each bank and the
       register window. Prints ``FIGURE shm_load_latency_cycles``, the worst
       case, which must be at most 6. Checks that each byte has the same
       address from all sources.
   * - ``+test=collide``
     - Accesses from several sources to one word in one slot frame, against
       the ordering rules.
   * - ``+test=core_reset``
     - ``core_rst_n`` alone in mid-traffic, after beat 100 of 256-beat AXI
       bursts, with R beats queued and in the c2 cycle of stores, then an
       access in the first cycle after release. All 2048 words are compared
       with the model.
   * - ``+test=host_reset``
     - ``host_rst_n`` alone with the W FIFO full and with R beats queued, and
       a core acknowledge during the reset, then an access in the first cycle
       after release.
   * - ``+test=axi``
     - Burst types, sizes, strobes, response codes and order, under an AXI
       protocol checker.
   * - ``+test=isa``
     - RV32E, Zicsr and the bit-field instructions, unsupported encodings, and
       the pipeline costs, including a data RAM load followed at once by its
       user.
   * - ``+test=contexts``
     - Switches, priorities, ``ctx.wait``, and a resumed context reading the
       register number of an outstanding load 0 to 6 cycles after its return.
   * - ``+test=doorbell``
     - The host rings all four cores in one write, each core acknowledges and
       reads back at once, and the host reads four acknowledges.
   * - ``+test=timer``
     - The counter loaded near 2^32 - 3 and read from each core and the host,
       and compares written in both orders around the count.
   * - ``+test=control``
     - Run control, halt and restart, RAM loading over AXI, the register port,
       and a RUN write that starts a core swept across accesses to its RAMs,
       where every beat answered OKAY must have been performed and every beat
       answered SLVERR must have done nothing.

Two small Murphi models are checked before the RTL they describe is written,
and ``make model`` runs both outside CI. The shared-memory protocol model
covers the slots, ordering, the doorbells and the AXI bridge with both resets.
The access-pipeline model follows the core cycle by cycle through the request
queue, the pending bits, the context tags and the return bypass, with only the
stalls and bypasses stated here. Both check ownership, data, order and
deadlock at the smallest size at which requests collide. Each counterexample
becomes a testbench case. A model that runs longer than five minutes is cut
down, and what it then leaves out is stated in this section.

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the
sign-off command on each. The project's own scripts cover what that command
does not measure:

* partition utilization on the routed layout
* channel widths between the partitions
* the top's aspect ratio
* pin order on the top's south edge
* scan shift through each of the 22 chains
* no control output unknown after reset, in a four-state simulation
* flat timing across the hierarchy

CI runs the lock, design and bench checks (design and bench at both speed
grades), the flow through global placement of the partition with equivalence
checking of its netlist, the early sign-off checks, and a script that holds
the placed design to the floorplan and scan targets of this document
(utilization, keep-outs, pin sides, macro orientation, chains, routing
layers). The design review's findings and the run that covers each of them are
listed in the Balaguer-RTE design review.

Port traces against an earlier release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power changes such as clock gating and register enables must leave every port
of both levels as it was in the release before, cycle by cycle.
``make trace-compare`` shows this. It takes ``rtl/`` at commit ``TRACE_REF``
(release 1.4's ``961a991`` unless set) out of git into ``build/trace``, builds
the bench once on that RTL and once on the working tree's ``rtl/``, and runs
all twelve runs on both with the same seed and core period. The bench, the
reference model and the firmware are the same files on both sides. A sampling top instantiates the testbench and
records, at every rising edge of the clock, the value each port held just
before that edge:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Sampled at
   * - ``top_core``
     - ``balaguer_rte`` ports other than the clocks and the host group
     - ``core_clk``
   * - ``top_host``
     - ``axi_*``, ``reg_*`` and ``host_rst_n``
     - ``host_clk``
   * - ``u_core0`` to ``u_core3``
     - every port of the partition instance but its clock
     - the instance's own ``core_clk`` pin

The port lists are read from each side's RTL, so a port that is added, removed
or resized shows up as a difference. A partition's inputs are outputs of the
top, so the top's internal nets to and from each core are compared as well.
Because a partition is sampled at its own clock pin, a clock that the top
gates shows up as a moved edge.

Handshakes, valids, readies, resets, scan, events, ``reg_ack``, ``reg_irq``
and ``reg_rdata`` (0 outside the ack cycle) must be equal in every cycle, and
so must the top's inputs, which come from the bench. Data ports may differ only
in a cycle where the interface specification leaves them unused, which is when
their qualifier reads 0 in both traces. The rules are kept as one table,
``checks/port_trace/masks.txt``:

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Qualifier
   * - ``balaguer_rte``
     - ``p*_out_data``, ``p*_out_flags``
     - ``p*_out_valid``
   * - ``balaguer_rte``
     - ``axi_bid``, ``axi_bresp``
     - ``axi_bvalid | !host_rst_n``
   * - ``balaguer_rte``
     - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - ``axi_rvalid | !host_rst_n``
   * - ``packet_core``
     - ``mac_in_data``, ``mac_in_flags``
     - ``mac_in_valid``
   * - ``packet_core``
     - ``mac_out_data``, ``mac_out_flags``
     - ``mac_out_valid``
   * - ``packet_core``
     - ``shm_req_write``, ``shm_req_addr``, ``shm_req_wdata``, ``shm_req_strb``, ``shm_req_ctx``
     - ``shm_req_valid``
   * - ``packet_core``
     - ``shm_rsp_data``
     - ``shm_rsp_valid``
   * - ``packet_core``
     - ``host_write``, ``host_addr``, ``host_wdata``, ``host_strb``
     - ``host_req``
   * - ``packet_core``
     - ``host_rdata``
     - ``host_rvalid``

The AXI payload is compared while ``host_rst_n`` is low, because every AXI
output is 0 in a host reset. A qualifier that reads x or z keeps its ports
compared.

The report, ``build/trace/report.txt``, gives each run's exit and verdict on
both sides, then for every run and group the cycles compared, the cycles in
which some port was masked, the cycles that differ and the first difference
with its time, port and both values. A last table lists the bits that each
qualifier masked and in how many cycles. The target exits non-zero on any
difference, on a run that failed or is missing, on a trace that is cut short
or cannot be read, on a mask row that matches no port, and when it cannot find
or build the reference. For example, with ``mac_out_valid`` of the partition
delayed by one register, the workload run reads::

   workload     u_core1      24351    24351       1637  111987.345 ns, balaguer_rte.u_core1.mac_out_valid, reference 1, candidate 0

``TRACE_RTL`` points the candidate side at another RTL folder, ``TRACE_REF``
names another reference commit, and ``TRACE_SEED`` sets the seed of both
sides. The comparison runs outside CI. It takes about two minutes on four
threads and leaves about 1.2 GB of traces in ``build/trace``.
