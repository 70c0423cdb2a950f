Balaguer-RTE interface specification
====================================

Balaguer-RTE is the real-time Ethernet engine of the SoC. Four packet cores
(port 0 RX, port 0 TX, port 1 RX, port 1 TX) run firmware from their own
instruction RAMs, exchange 32-bit words with the MAC over broadside buses and
share a 16 KB frame and process-data memory with the host. The host reaches
that memory, a register window and the cores' RAMs over a 64-bit AXI4 slave,
and rings the cores through doorbells on a small register port.

This page states what is seen at the ports and in the registers, precisely
enough to write a testbench from it. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.
Addresses are byte addresses unless a table says otherwise. A register bit
that is not listed reads 0 and ignores writes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 117.5 MHz (8.51 ns), or 125 MHz (8.0 ns) in the faster speed grade. Cores, shared memory, timer, event router.
   * - ``host_clk``
     - in
     - Host clock, 100 MHz (10.0 ns), asynchronous to ``core_clk``. AXI slave and register port.
   * - ``core_rst_n``
     - in
     - Core-domain reset, active low, asynchronous at the pin.
   * - ``host_rst_n``
     - in
     - Host-domain reset, active low, asynchronous at the pin.
   * - ``scan_en``, ``test_mode``
     - in
     - Both 0 in functional mode, both 1 in scan shift.
   * - ``scan_in[21:0]``, ``scan_out[21:0]``
     - in, out
     - Scan chains. Chains 4n to 4n+3 run through core n, chains 16 to 19 through the top's ``core_clk`` flops and chains 20 and 21 through its ``host_clk`` flops.

Inside the core domain, ``core_rst_n`` goes through a two-stage synchronizer
and a short sequencer, so every flop of the core domain sees a reset that
changes just after a ``core_clk`` edge, and no SRAM pin ever moves between
edges (review finding R8). Counting the first rising edge after the pin changes
as edge 1, and allowing one more edge where the pin changes within the first
stage's aperture before edge 1:

* the core logic enters reset just after edge 6 (or 7) after the pin falls,
  once the synchronized pin has read low at four successive edges. At
  117.5 MHz that is 42.55 to 51.06 ns after the fall (plus one period);
* it stays in reset while the pin is low, and for at least four cycles;
* it leaves reset just after edge 3 (or 4) after the pin rises, so edge 4 is
  the first at which it samples an input, and a MAC word or wire event held
  during the cycle that ends at edge 4 is the first one taken.

The pin must be held low for at least eight ``core_clk`` cycles, with both
clocks running, for a reset. A shorter pulse either resets the core domain in
the same way or leaves it running. A pulse of under two cycles never resets it.
In either case the host ports pause as described below. ``host_rst_n`` is
asserted asynchronously in the host domain and released through a two-stage
synchronizer. In scan shift (``test_mode`` = 1) both resets come straight from
their pins and every SRAM is disabled.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other domain running. Shared-memory, instruction
RAM and data RAM contents survive both resets.

While ``core_rst_n`` holds the core domain in reset:

* the cores, the crossbar, the timer and the event router are idle, and every
  ``p*_out_valid`` and ``evt_out`` bit is 0;
* MAC input words are ignored;
* the AXI slave accepts no new address (``axi_awready`` and ``axi_arready`` are 0);
* a read burst already accepted is finished with SLVERR beats through RLAST,
  with ``axi_rdata`` = 0;
* a write burst already accepted has its remaining W beats taken and discarded,
  and is answered with one B response of SLVERR after its last beat;
* both bits of every doorbell pair are cleared.

The host domain learns of a core reset only through two ``host_clk``
synchronizers, so every AXI and register-port output changes only just after a
``host_clk`` edge while ``host_rst_n`` is high. Host edges below count from the
first rising edge of ``host_clk`` after the event, with one more edge where the
event falls within a first stage's aperture.

* **Stop.** The pin clears the first stage of the ``core_accept`` copy at once.
  ``core_accept`` falls just after host edge 2 (or 3) after the pin falls, 10.0
  to 20.5 ns at 100 MHz. An AW or AR handshake, a DB_REQ write or a RUN write
  can still be taken at that edge and none after it. The core logic enters
  reset at least 42.55 ns after the fall, so every transfer is taken while the
  logic behind it runs. The order holds while two host periods and the
  aperture are shorter than five core periods (a host clock above 48 MHz at the
  specified core clock).
* **Cut.** The ``core_alive`` copy follows the core domain's own reset and falls
  just after host edge 2 (or 3) after the core logic enters reset. From that
  edge RUN_STATUS bit 8 reads 0 and CORE_RESET reads 1. At the next edge the
  slave cuts the bursts it holds, the doorbell request bits clear and a pending
  RUN request is dropped. An R beat or B response that leaves its FIFO at the
  cut edge, and so is offered from just after that edge, goes out with its own
  response, and every later beat of a cut burst is SLVERR. W beats taken
  before the cut are carried to the core domain and may be written while it
  still runs. Later ones are dropped. A cut write is answered SLVERR after its
  last beat even if its data was already written.
* **Return.** ``core_alive`` rises just after host edge 2 (or 3) after the core
  logic leaves reset, and the bridge's link on the host side with it.
  ``core_accept`` rises just after host edge 3 (or 4) after core edge 4 (or 5)
  from the pin's rise, which is always later. The first AW or AR handshake, and
  the first DB_REQ or RUN write, can be taken at the next host edge. At the
  specified clocks that edge falls 56 to 93 ns after the pin rises. The bridge's
  core side starts just after core edge 3 (or 4) after the host side's link
  flag, which follows ``core_alive`` by one host edge, so an address taken at
  once waits that long in its FIFO.

An AXI write to a halted core's instruction or data RAM makes two 32-bit
accesses for each beat: the RAM takes the low word at the end of the second
``core_clk`` cycle after the beat's host slot S, and the high word at the end of
the third. A word whose RAM edge comes after the core logic enters reset is
lost. With the entry just after core edge N after the pin falls (N = 6, or 7),
and the pin falling in cycle S + k, the low word is written if k >= 3 - N and
the high word if k >= 4 - N, so a beat is left half written exactly when the
pin falls N - 3 cycles before its slot. The words written form a run from the
start of the burst, and the burst is answered SLVERR.

A doorbell rung, or a RUN write taken, before ``core_accept`` falls reaches a
core domain that still runs, and the reset then clears it like any other
state. A RUN write that the core domain answers while ``core_accept`` is low is
held until the flag is back: after a reset it is raised again and
acknowledged then, and after a pulse that left the core domain running it is
acknowledged at once.

A pulse too short to reset the core domain still stops the host ports until
``core_accept`` is back, 3 (or 4) host edges after the pin rises and the
synchronized pin reads high again, and changes nothing else: ``core_alive``,
the link, the doorbells and CORE_RESET are untouched.

While ``host_rst_n`` holds the host domain in reset:

* every AXI and register-port output is 0 (no valid, no ready, no ack, no irq);
* the host slot of the shared memory goes unused;
* a host access already in the core pipeline completes, and its answer is dropped;
* the cores keep running, because their run bits are held in the core domain
  (see Run control). A RUN write whose handshake the host reset cuts may or
  may not take effect, and if it does, the core domain loads the bits that
  were written;
* both bits of every doorbell pair are cleared.

After a host reset the slave takes addresses again from host edge 4 (or 5)
after ``host_rst_n`` rises, where the host side's link flag rises, and the
bridge's core side is live just after core edge 3 (or 4) after that flag.

Each asynchronous FIFO of the AXI bridge, and the bridge's core-side engine,
is reset as a whole whenever either domain is reset, and leaves reset only when
both domains have left it. No entry written before a reset is ever replayed
after it.

MAC broadside ports
-------------------

Each core has one broadside group. The top's groups map to the cores as
``p0rx_`` to core 0, ``p0tx_`` to core 1, ``p1rx_`` to core 2 and ``p1tx_`` to
core 3. Every group has the same signals, all timed against ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``_in_data[31:0]``
     - in
     - Word from the MAC.
   * - ``_in_valid``
     - in
     - One-cycle strobe, one per word. There is no back-pressure.
   * - ``_in_flags[3:0]``
     - in
     - Sideband of the word: bit 0 first word of a frame, bit 1 last word of a frame, bit 2 error, bit 3 passed to firmware.
   * - ``_out_data[31:0]``
     - out
     - Word to the MAC.
   * - ``_out_valid``
     - out
     - High while a word is offered. It stays high until the MAC takes it.
   * - ``_out_flags[3:0]``
     - out
     - Sideband of the offered word, same meaning as the input flags.
   * - ``_out_ready``
     - in
     - The MAC takes the word at a rising edge where ``_out_valid`` and ``_out_ready`` are both high.

At 100 Mb/s a word of eight nibbles arrives every 320 ns, or 37.6 core
cycles.

Wire events and timer outputs
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``evt_in[15:0]``
     - in
     - Wire event lines, synchronous to ``core_clk``. A rising edge of line k is event k.
   * - ``evt_out[3:0]``
     - out
     - Bit i is high for one cycle when timer compare i matches.

Register port
-------------

The register port runs on ``host_clk``. A request is taken at a rising edge at
which ``reg_req`` is 1 and ``reg_ack`` is 0. ``reg_ack`` is then 1 for exactly the
next cycle, and during that cycle ``reg_rdata`` holds the read data (0 for a
write). The requester holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` until it
sees ``reg_ack``. It may present the next request in the cycle after the ack, so
one access takes two cycles. Outside the ack cycle ``reg_rdata`` is 0.

A write to DB_REQ or to RUN reaches logic that a core-domain reset clears, so
the port does not take it from the edge where ``core_accept`` falls until both
host copies of the core domain's state are back (section Reset of one domain
alone). The request waits with ``reg_ack`` low, and is then taken by the rules
below: a DB_REQ write is then acknowledged and ignored if CORE_RESET is still
set, and a RUN write is carried to the core domain and acknowledged once taken
there. Reads, and writes to the other registers, are taken during a core reset
as at any other time.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request.
   * - ``reg_write``
     - in
     - 1 for a write.
   * - ``reg_addr[7:0]``
     - in
     - Byte address; bits 1:0 are ignored.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge, one cycle.
   * - ``reg_rdata[31:0]``
     - out
     - Read data in the ack cycle.
   * - ``reg_irq``
     - out
     - Interrupt to the host, a level.

.. list-table:: Register port registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x42525445
     - Block identifier.
   * - 0x04
     - DB_REQ
     - R, W1T
     - 0
     - Doorbell request bits [3:0], one for each core. Writing 1 to bit n toggles request n.
   * - 0x08
     - DB_ACK
     - RO
     - 0
     - Acknowledge bits [3:0] as seen in the host domain.
   * - 0x0C
     - DB_PENDING
     - RO
     - 0
     - DB_REQ xor DB_ACK. Bit n is 1 while core n has not answered its doorbell.
   * - 0x10
     - RUN
     - RW
     - 0
     - Bit n lets core n run. The bits are held in the core domain. A write is carried there by a handshake, and its ``reg_ack`` comes once the core domain has taken it, so the write holds the register port until then. A read returns the core domain's bits.
   * - 0x14
     - RUN_STATUS
     - RO
     - 0
     - Bits [3:0]: core n is running (not halted). Bit 8: the core domain is out of reset.
   * - 0x18
     - IRQ_STATUS
     - R, W1C
     - 0
     - Bit n is set when DB_PENDING bit n falls from 1 to 0. A bit that is set in the cycle of a W1C clear of it stays set.
   * - 0x1C
     - IRQ_ENABLE
     - RW
     - 0
     - ``reg_irq`` is 1 while IRQ_STATUS and IRQ_ENABLE have a common bit.
   * - 0x20
     - RESET_FLAGS
     - R, W1C
     - see Doorbells
     - Bit 0 (CORE_RESET) is set while the core domain's reset is seen in ``host_clk`` (``core_alive`` low). Writing 1 clears it once that reset is no longer seen. A write while that reset is still seen has no effect. While it is set, writes to DB_REQ are acknowledged and ignored. A pulse on ``core_rst_n`` that leaves the core domain running does not set it.

Any other offset reads 0 and ignores writes.

AXI4 slave
----------

The slave runs on ``host_clk`` with a 17-bit byte address, 64-bit data and
4-bit IDs. It has the AW, W, B, AR and R channels with these signals:
``axi_awid``, ``axi_awaddr[16:0]``, ``axi_awlen[7:0]``, ``axi_awsize[2:0]``,
``axi_awburst[1:0]``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata[63:0]``,
``axi_wstrb[7:0]``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``, ``axi_bid``,
``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_arid``,
``axi_araddr[16:0]``, ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``,
``axi_arvalid``, ``axi_arready``, ``axi_rid``, ``axi_rdata[63:0]``, ``axi_rresp[1:0]``,
``axi_rlast``, ``axi_rvalid`` and ``axi_rready``. There are no lock, cache,
protection, QoS or user signals.

Bursts of type FIXED, INCR and WRAP are supported with sizes of 1 to 8 bytes,
following the AXI4 rules for beat addresses: INCR with 1 to 256 beats, FIXED
with 1 to 16, and WRAP with 2, 4, 8 or 16 beats and an address aligned to its
size. A burst must not cross a 4 KB boundary. A burst that breaks these rules, or has
the reserved burst type 3 or a size above 8 bytes, is answered with SLVERR on
every beat (reads) or in its B response (writes), and writes nothing.

Every beat is decoded on its own address. Narrow and unaligned writes write
exactly the bytes whose strobes are set. Narrow reads return the whole 64-bit
word in which the beat lies.

.. list-table:: Host address map
   :header-rows: 1

   * - Address
     - Target
     - Response
   * - 0x00000 to 0x03FFF
     - Shared memory, 2048 words of 64 bits
     - OKAY
   * - 0x04000 to 0x040FF
     - Register window (see below)
     - OKAY
   * - 0x10000 + 0x1000 n + 0x000 to 0x7FF
     - Instruction RAM of core n (512 words of 32 bits)
     - OKAY while core n is halted and its run bit is clear, else SLVERR
   * - 0x10000 + 0x1000 n + 0x800 to 0xBFF
     - Data RAM of core n (256 words of 32 bits)
     - OKAY while core n is halted and its run bit is clear, else SLVERR
   * - anything else
     - none
     - DECERR

A write beat with SLVERR or DECERR writes nothing, and a read beat with either
returns 0. A core-RAM beat is decided in its host slot. It is served, and
answered OKAY, if the core was halted in the slot's cycle and its run bit in
the core domain was clear in that cycle and the one before. A core does not
start while such a beat is in progress, so a RUN write that starts the core
decides only whether a beat racing it is served, never whether a served beat
is done: a beat answered OKAY was performed whole, both 32-bit words of it,
and a beat answered SLVERR wrote nothing and returns 0. In a burst that meets
the start, the beats served form a run from its first beat. The B response of
a burst is the worst of its beats' responses (DECERR above SLVERR above
OKAY). Responses are returned in the order in which
bursts were accepted, on each channel. Whether a read burst and a write burst
that are both waiting are served in one order or the other is free, so the host
must wait for a B response before reading what it wrote. Each beat is one
shared-memory access in the host slot, so a burst is not atomic: a core can see
some of its beats and not others.

Host accesses to the register window are 32 bits wide in each lane. A 64-bit
read of an aligned LO and HI pair returns LO in the low lane and the high half
latched by that same read in the high lane, so the 64-bit value is consistent.
A host 64-bit write of a LO and HI pair loads both halves from the beat itself.
A register-window lane with any strobe set is written whole.

The slave takes W beats only after their AW, counts them from AWLEN and does
not read WLAST. It holds at most five bursts outstanding in each direction:
four queued, and one whose B response or last R beat waits for BREADY or
RREADY.
The bridge serves one beat in each host slot (every fifth core cycle) for the
shared memory and the register window. A beat to a core's RAM takes two slots,
with the second 32-bit access two cycles after its slot. A host beat enters
the host slot as c1, and its data is in the return register at the end of c4.

With a 100 MHz host clock and an idle slave, a single-beat shared-memory read
takes 15 to 19 ``host_clk`` cycles at 117.5 MHz and 14 to 19 at 125 MHz,
counted from the AR handshake edge to the first edge with RVALID high. A
single-beat write takes 10 to 15 cycles at 117.5 MHz and 10 to 14 at 125 MHz,
from its W beat's handshake edge to the first edge with BVALID high. Each
count is made of a two-stage pointer synchronizer and a FIFO output register
in each direction, the engine's take, legality and prepare cycles (a write
whose AW came first needs only the prepare cycle), the wait for the host slot
(0 to 4 core cycles) and, for a read, c2 to c4 of the slot.

Shared memory
-------------

The shared memory holds 2048 words of 64 bits in four banks of 512 words. Word
address bits [10:9] (byte address bits [13:12]) select the bank and bits [8:0]
the row, so bank b holds bytes 4096 b to 4096 b + 4095. A byte has the same
address from every source: host byte address A (A below 0x4000) and core byte
address 0x4000 + A name the same byte.

Slot schedule
~~~~~~~~~~~~~

Access follows a fixed schedule of five slots: core 0, core 1, core 2, core 3,
host, then again from core 0. One access goes to the memory in each slot. The
schedule starts when the core domain leaves reset: the first cycle after the
internal release is a core 0 slot. A request that misses its slot waits for the
next one, at most four cycles.

A core load is timed from the cycle in which it is in X (c0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - c0
     - core
     - Address computed, request registered at the head of the core's two-entry request queue
   * - c1
     - top
     - The slot owner's request is registered in the crossbar
   * - c2
     - top
     - Bank decode drives one bank's pins, the bank captures the access
   * - c3
     - bank
     - Bank read, output registered beside the bank
   * - c4
     - top
     - Read mux over the four banks and the register window, 32-bit lane select, return register
   * - c5
     - top to core
     - Return crosses to the core, byte alignment, return register of the core
   * - c6
     - core
     - A dependent instruction in X uses the value through the bypass

A load is slot-aligned when c1 is its core's slot. Its value is then usable by
the instruction in X six cycles after the load was (``shm_load_latency_cycles``
= 6). An unaligned load adds up to four cycles. A load that waits behind
another request of the same core in the queue waits for a further slot.

A store enters the queue and costs X no cycle unless the queue is full. It is
written at the end of c2 of its slot, like a load's read.

Ordering and collisions
~~~~~~~~~~~~~~~~~~~~~~~

* Requests of one core reach the memory in program order.
* Accesses from different sources are ordered by their slots. A load returns
  the value written by the last store whose slot came before the load's slot.
* A core store and a host load of the same word in one slot frame (core slots
  0 to 3, then the host slot 4): the host load returns the new value.
* A host store and a core load of the same word in one frame: the core load,
  whose slot comes first, returns the old value. In the next frame it returns
  the new one.
* Two cores storing to the same word in one frame: the higher-numbered core's
  slot comes later, so its bytes win where both strobes are set, and bytes
  written by only one of them are merged.
* A host write burst over a word that a core is reading: each beat is written
  in its own host slot, so the core sees each word either before or after its
  beat, never a torn word. It can see a burst half written.
* A shared-memory access never stalls another source.

Register window
~~~~~~~~~~~~~~~

The register window sits behind the shared memory and is reached in the same
slots with the same latency, from the cores at 0x8000 to 0x80FF and from the host
at 0x04000 to 0x040FF. Registers are 32 bits wide.

.. list-table:: Register window
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - TIMER_LO
     - RW
     - 0
     - Cycle timer bits [31:0]. A read latches bits [63:32] into the reader's shadow. A write stages the value in the writer's staging register.
   * - 0x04
     - TIMER_HI
     - RW
     - 0
     - A read returns the reader's shadow. A write loads the timer with this value and the writer's staged low half in one cycle.
   * - 0x08
     - TIMER_CTRL
     - RW
     - 1
     - Bit 0: the timer counts ``core_clk`` cycles.
   * - 0x0C
     - CAPTURE_CFG
     - RW
     - 0
     - For capture i, byte i: bit 7 enable, bits [3:0] the wire event line that captures.
   * - 0x10 + 8 i
     - CAPTURE_i_LO
     - RO
     - 0
     - Capture i bits [31:0]; a read latches bits [63:32] into the reader's shadow.
   * - 0x14 + 8 i
     - CAPTURE_i_HI
     - RO
     - 0
     - Returns the reader's shadow.
   * - 0x30 + 8 i
     - COMPARE_i_LO
     - RW
     - 0
     - Compare i bits [31:0]. A read latches [63:32] into the reader's shadow. A write stages the value.
   * - 0x34 + 8 i
     - COMPARE_i_HI
     - RW
     - 0
     - A read returns the shadow. A write loads compare i with this value and the writer's staged low half.
   * - 0x50
     - COMPARE_CTRL
     - RW
     - 0
     - Bit i enables compare i.
   * - 0x54
     - DB_REQ
     - RO
     - 0
     - Doorbell request bits [3:0] as seen in the core domain.
   * - 0x58
     - DB_ACK
     - R, W1T
     - 0
     - Acknowledge bits [3:0]. A core n store with bit n set toggles acknowledge n. Other bits of a core's store, and every host store, are ignored.
   * - 0x5C
     - EVT_LEVEL
     - RO
     - 0
     - The registered levels of ``evt_in[15:0]``.
   * - 0x60
     - SOURCE_ID
     - RO
     -
     - The number of the reader: 0 to 3 for a core, 4 for the host.
   * - 0x64
     - HOST_RESET
     - R, W1C
     - see Doorbells
     - Bit 0 is set in every core's copy while the host domain's reset is seen in ``core_clk``. A core's store of 1 clears its own copy once that reset is no longer seen. A write while that reset is still seen has no effect. While a core's copy is set, its DB_ACK stores are ignored. The host reads 0.

Any other offset reads 0 and ignores writes. There is one shadow register and
one staging register for each context of each core, and one staging register
for the host. Each core request carries the number of the context that issued
it (``shm_req_ctx``), and a core's access uses the registers of that context.
Reading any 64-bit register's LO latches that register's high half into the
reader's shadow, and reading any HI returns the shadow, so firmware reads LO
first and then the HI of the same register. Reads by another source or by
another context of the same core never disturb it, so a context switch
between the two halves of a read or of a write cannot tear the value. With
``NUM_CONTEXTS`` = 1 the interrupt handler runs as context 1 and has registers
of its own, so it need not save the interrupted code's shadow. The host reads
both halves in one 64-bit access and does not use a shadow.

The timer counts from 0 after the core domain leaves reset. A compare matches
in a cycle where the timer equals the compare value and its enable is set. A
match raises event 24 + i in every core and ``evt_out[i]`` for one cycle. A
read returns the timer's value in c3 of its slot. ``evt_out[i]`` is high in the
cycle after the match. A capture takes the timer value in the cycle after a
rising edge of its line is registered. A compare raises its event in every
cycle in which the timer equals it and it is enabled, so a stopped timer that
sits on the compare value raises it in every cycle. A wire event line that is
high when the core domain leaves reset counts as a rising edge.

Doorbells
~~~~~~~~~

Each core has a request bit owned by the host and an acknowledge bit owned by
that core. The host rings core n by toggling DB_REQ bit n on the register port.
Core n answers by toggling DB_ACK bit n in the register window. A request is
pending while the two bits differ. Each bit reaches the other domain as a
level through its own two-stage synchronizer. A toggle of a request bit is seen
in the register window's DB_REQ, and raises the doorbell event in core n, at
most three ``core_clk`` cycles after the ``host_clk`` edge that wrote it. A toggle
of an acknowledge bit is seen in the register port's DB_ACK at most four
``host_clk`` cycles after the ``core_clk`` edge that wrote it. Measured on the
RTL, a request toggle arrives two to three ``core_clk`` edges after the
``host_clk`` edge that wrote it, and an acknowledge toggle three to four
``host_clk`` edges after the end of the store's c2. The acknowledge bits cross
through three stages, one more than the copy of the core domain's reset, so an
acknowledge that a core reset clears never shows in DB_ACK, DB_PENDING or
IRQ_STATUS before CORE_RESET does. A reset of either domain
clears both bits of every pair, and a DB_PENDING bit cleared that way does not
set IRQ_STATUS.

A reset cancels requests, and both sides must be able to tell a cancelled
request from an answered one. The register port's CORE_RESET flag and each
core's HOST_RESET flag in the register window serve for that. A request whose
two bits agree while CORE_RESET is set was cancelled, not answered. A flag
reads as its stored bit or the other domain's reset as seen in its own clock,
so it stays set while the other domain's reset is still seen, even across a
reset of its own domain. After power-up the flag of whichever domain leaves
reset first is set, so software clears it at boot. A reset of the other domain
that ends inside a reset of the flag's own domain leaves the flag clear, because
the own reset clears the stored bit and the other reset is no longer seen. HOST_RESET is cleared by
bit 0 of a store to 0x64 with any strobe set in that lane. Firmware and host software keep two rules, which the protocol
model of the shared memory assumes:

* a core acknowledges once for each read that shows its request pending, and
  reads DB_REQ again after clearing its HOST_RESET flag;
* the host rings a core again only after reading its last request complete.

Packet core
-----------

Each core is a three-stage RV32E pipeline (fetch, execute, write-back) that
retires at most one instruction per cycle. It executes the RV32E base
instructions and the Zicsr instructions. FENCE executes as a no-operation
whatever its fm, rd and rs1 fields hold.
ECALL, EBREAK, any instruction that names a register above x15, and any
encoding not listed here also execute as a no-operation and set bit 0 of the
CSR ``ctx_fault``.

Pipeline timing seen by firmware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Cost
   * - Any ALU, bit-field or CSR instruction followed by its user
     - no cycle (bypass)
   * - Taken branch, JAL, JALR
     - one cycle
   * - Data RAM or local I/O load followed at once by its user
     - one cycle
   * - Data RAM or local I/O load in X in the cycle before a shared-memory return crosses to the core (c4 of a slot-aligned load)
     - one cycle
   * - Shared-memory load, slot-aligned, followed at once by its user
     - five cycles (value usable in c6)
   * - Shared-memory store, queue not full
     - no cycle
   * - Shared-memory access with the queue full
     - until an entry leaves
   * - ``ctx.wait``
     - one cycle
   * - Switch to another context on an event
     - no cycle

Shared-memory loads do not block. A load marks its destination register
pending in the issuing context. For shared-memory loads, X stalls only for an
instruction of that same context that reads or writes a pending register, or
for a shared-memory access while the queue is full. The two data RAM and local
I/O load stalls in the table above come on top. The return writes the issuing
context's register even after a switch, and it is bypassed only to
instructions of that context.

A shared-memory return and the load register of a data RAM or local I/O load
share the register file's second write port. The return comes at a fixed
cycle and cannot wait, so a data RAM or local I/O load that would write the
port in that cycle stalls for one cycle in X instead. Both registers are
written, and no value is lost.

Core address map
~~~~~~~~~~~~~~~~

Bits [31:16] of a data address are ignored. Instruction fetch uses PC bits
[10:2], so the 2 KB of instruction RAM repeat through the address space. A
jump or branch to an address with bit 1 set raises no fault. The PC keeps bit
1, so AUIPC and the link carry it, and fetch ignores it.

.. list-table::
   :header-rows: 1

   * - Address
     - Target
     - Access
   * - 0x1000 to 0x13FF
     - Data RAM, 256 words of 32 bits
     - byte, half and word
   * - 0x2000 to 0x201F
     - MAC broadside registers
     - word
   * - 0x4000 to 0x7FFF
     - Shared memory
     - byte, half and word
   * - 0x8000 to 0x80FF
     - Register window
     - word
   * - anything else
     - none
     - loads return 0, stores are ignored

Address bits below the access size are ignored, so a misaligned access is
aligned down. A shared-memory store carries byte strobes, so only the bytes of
the store are written. Byte and half accesses to the register window carry
their strobes too and are aligned like shared-memory accesses. A byte or half
store writes the whole register, with the byte or half repeated across its four
bytes. A store of any size to a MAC register writes the whole of rs2, and a
load from one is aligned like a memory load.

A shared-memory access that finds the queue full enters it in the cycle in
which the head is granted.

MAC broadside registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x2000
     - RX_DATA
     - RO
     - The last word received. A read clears RX_STATUS bit 0.
   * - 0x2004
     - RX_STATUS
     - RO
     - Bit 0: a word is waiting. Bits [4:1]: the flags of the last word received. Bit 8: overrun, a word arrived while one was waiting (the new word replaces it). A read clears bit 8. A word that arrives in the cycle of an RX_DATA read is no overrun: the read returns the old word and the new one is then waiting.
   * - 0x2008
     - TX_DATA
     - WO
     - A store offers the word to the MAC with TX_FLAGS. If a word is still offered in that cycle, even one the MAC takes at that edge, the store is dropped and TX_STATUS bit 8 is set.
   * - 0x200C
     - TX_FLAGS
     - RW
     - Bits [3:0]: flags for the next TX_DATA store.
   * - 0x2010
     - TX_STATUS
     - RO
     - Bit 0: a word is offered and not yet taken. Bit 8: overrun, cleared by a read.

A core reset clears RX_STATUS bits 0 and 8, TX_FLAGS and TX_STATUS. RX_DATA
and RX_STATUS bits [4:1] are not reset.

Custom instructions
~~~~~~~~~~~~~~~~~~~

Bit-field instructions use the custom-0 opcode (0001011) in the I-type format:
``imm[4:0]`` is ``pos``, ``imm[9:5]`` is ``len`` - 1, ``imm[11:10]`` must be 0.
``funct3`` selects the operation. In the assembler they are written with
``.insn i 0x0b, FUNCT3, rd, rs1, (LEN-1)*32+POS``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - funct3
     - Result in rd
   * - ``bfext rd, rs1, pos, len``
     - 000
     - Bits ``pos`` to ``pos + len - 1`` of rs1, zero-extended. Bits above 31 read as 0.
   * - ``bfexts rd, rs1, pos, len``
     - 001
     - The same field, sign-extended from its top bit. If ``pos + len`` exceeds 32, the field's top bit is 0.
   * - ``bfins rd, rs1, pos, len``
     - 010
     - rd with bits ``pos`` to ``pos + len - 1`` replaced by the low ``len`` bits of rs1. Bits that would land above 31 are dropped. rd is read through the second register port.

For example ``bfext a0, a1, 4, 8`` with a1 = 0x12345678 gives 0x67, ``bfexts``
of the same field gives 0x00000067, ``bfexts a0, a1, 8, 8`` gives 0x00000056,
and ``bfins a0, a1, 8, 4`` with a0 = 0xFFFFFFFF and a1 = 0x5 gives 0xFFFFF5FF.

Context control uses the custom-1 opcode (0101011). The only instruction is
``ctx.wait`` (0x0000002B), written ``.insn i 0x2b, 0, x0, x0, 0``.

Hardware contexts and events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core holds ``NUM_CONTEXTS`` hardware contexts (3 in this release). Each has its
own 15 registers, PC and event mask, so a switch saves nothing. Context 0 is
the background task and is always ready. A context above 0 is either ready or
waiting. At every instruction boundary the highest-numbered ready context
runs.

Events are single-cycle pulses that set bits of the core's pending register
(CSR ``evt_pending``). A waiting context becomes ready when its mask and the
pending register have a common bit. It is ready in a cycle when they had a
common bit at the end of the cycle before, so a mask write that removes the
common bits before the context is switched in leaves it waiting with the events
pending. When it is switched in, those common bits are cleared from the pending
register and copied into ``ctx_cause``. If two waiting contexts share a bit,
the higher one takes it. The order of event and mask does not matter. A
``ctx_mask`` write is compared with the pending register as it stands at the
end of the write's cycle, so an event that was pending before the write, or
that arrives in the write's own cycle, makes the context ready in the cycle
after the write, and a later event makes it ready in the cycle after its own. A
ready context runs from its PC. ``ctx.wait`` makes the running context above 0
wait, with its PC at the instruction after ``ctx.wait``. In context 0 it is a
no-operation that costs one cycle.

.. list-table:: Event numbers
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - MAC word received (``_in_valid``)
   * - 1
     - MAC word taken (``_out_valid`` and ``_out_ready``)
   * - 2
     - Frame start (a received word with flag bit 0)
   * - 3
     - Frame end (a received word with flag bit 1)
   * - 4
     - Error (a received word with flag bit 2)
   * - 8 + k
     - Rising edge of wire event line k (k = 0 to 15)
   * - 24 + i
     - Timer compare i matched (i = 0 to 3)
   * - 28
     - This core's doorbell pair went from equal to different (a request became pending)

With ``NUM_CONTEXTS`` = 1, context 1 exists only as a PC and a mask. When its
mask meets the pending register, the running code is interrupted at an
instruction boundary, its PC is saved in ``ctx_saved_pc`` and fetch continues at
context 1's PC, sharing the registers of context 0. ``ctx.wait`` there returns to
the saved PC, and context 1's PC takes the instruction after that ``ctx.wait``.
Firmware then saves the registers that its handler uses.

If a context's mask already meets the pending register when it executes
``ctx.wait``, it is woken again at once (its bits move to ``ctx_cause``) at a cost
of one cycle.

CSRs
~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Description
   * - 0xC00, 0xC80
     - ``cycle``, ``cycleh``
     - RO
     - Cycles since the core was last started, 64 bits
   * - 0xC02, 0xC82
     - ``instret``, ``instreth``
     - RO
     - Instructions retired since the core was last started, 64 bits. ``ctx.wait`` counts; stalls and killed instructions do not.
   * - 0x7C0
     - ``ctx_sel``
     - RW
     - Context addressed by ``ctx_pc`` and ``ctx_mask``
   * - 0x7C1
     - ``ctx_pc``
     - RW
     - PC of the selected context. A write to the running context's PC is ignored.
   * - 0x7C2
     - ``ctx_mask``
     - RW
     - Event mask of the selected context
   * - 0x7C3
     - ``evt_pending``
     - R, W1C
     - Pending events
   * - 0x7C4
     - ``ctx_fault``
     - R, W1C
     - Bit 0: an unsupported instruction was executed by any context. The bit is one for the core.
   * - 0x7C5
     - ``ctx_saved_pc``
     - RO
     - Interrupted PC (``NUM_CONTEXTS`` = 1 only)
   * - 0xFC0
     - ``ctx_id``
     - RO
     - Number of the running context
   * - 0xFC1
     - ``ctx_cause``
     - RO
     - Events that last woke the running context

Reading ``cycle`` and then ``cycleh`` is not atomic, so firmware reads high, low
and high again. ``cycle`` counts from 0 in the cycle after the start, so a read
at PC 0 returns 1, and it keeps counting while the core drains before a halt.

A W1C CSR clears the bits that are 1 in the value written, so ``csrrs`` on it
clears every set bit and firmware uses ``csrw``. An event that arrives in the
cycle of a W1C clear of its bit stays pending. Writes to read-only CSRs are
ignored. A CSR number that is not listed is an unsupported instruction: it sets
``ctx_fault`` bit 0 and does not write rd.

Context 0 has no event mask, so ``ctx_mask`` reads 0 for it and ignores writes.
A write of ``ctx_sel`` that names a context that does not exist is ignored.
Reading ``ctx_pc`` of the running context returns the PC of the reading
instruction. ``ctx_saved_pc`` reads 0 when ``NUM_CONTEXTS`` is above 1.

Run control
~~~~~~~~~~~

A core runs while its RUN bit is set. The run bits are held in the core
domain, so a reset of the host domain leaves them, and the cores, running. A
reset of the core domain clears them, so every core is halted when the core
domain leaves reset until the host sets its bit again. A write to RUN is not
taken from the edge where ``core_accept`` falls until the reset has ended: it
waits on the register port and is carried over then. A core reset that begins
during a RUN write's handshake drops the request, which is raised again once
the reset has ended, so the write takes effect and is acknowledged only then.
A RUN write acknowledged before ``core_accept`` fell took effect, and the reset
then clears it. When a core's bit is
cleared, the core completes the instruction in X, lets its shared-memory queue
and outstanding loads drain, and then halts. When the bit is set again, the
core starts from reset state: context 0 at PC 0, every other context waiting
with PC 0 and mask 0, the pending register, ``cycle``, ``instret``,
``ctx_sel``, ``ctx_cause`` and ``ctx_fault`` cleared.
Register contents and the MAC registers are kept. RUN_STATUS shows each core's state after two or
three ``host_clk`` cycles. The host loads a core's RAMs only while it is halted.
An access that meets the RUN write which starts the core is either performed
and answered OKAY or refused and answered SLVERR (see AXI4 slave).

Firmware budget
~~~~~~~~~~~~~~~

A nibble lasts 40 ns, or 4.70 cycles at 117.5 MHz. Each core must retire at
least four instructions per nibble with its handlers and a background task in
context 0, which leaves 0.70 lost cycles per nibble, or 5.6 lost cycles in the
37.6 cycles between two 32-bit words. Lost cycles are taken branches, load
stalls, ``ctx.wait`` and queue-full stalls. A switch on an event loses none.

Partition ports
---------------

``packet_core`` is hardened once and placed four times (``u_core0`` to
``u_core3``). Its inputs other than clock and scan are registered inside it, and
its outputs come from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - Clock, and the top's synchronized core reset
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan
   * - ``mac_in_data[31:0]``, ``mac_in_valid``, ``mac_in_flags[3:0]``
     - in
     - Broadside words from the MAC
   * - ``mac_out_data[31:0]``, ``mac_out_valid``, ``mac_out_flags[3:0]``, ``mac_out_ready``
     - out, in
     - Broadside words to the MAC
   * - ``evt_in[20:0]``
     - in
     - One-cycle event pulses from the top: [15:0] wire event edges, [19:16] timer compares, [20] doorbell
   * - ``shm_req_valid``, ``shm_req_write``, ``shm_req_addr[12:0]``, ``shm_req_wdata[31:0]``, ``shm_req_strb[3:0]``
     - out
     - Head of the request queue. Address bits [11:0] are the 32-bit word in the shared memory (byte address bits [13:2]); bit 12 selects the register window, whose word is then bits [5:0].
   * - ``shm_req_ctx[1:0]``
     - out
     - Number of the context that issued the request at the head of the queue, for the register window's shadow and staging registers.
   * - ``shm_grant``
     - in
     - High in this core's slot cycle. The crossbar takes the head of the queue at the end of a cycle in which ``shm_grant`` and ``shm_req_valid`` are both high, and the core then pops it.
   * - ``shm_rsp_valid``, ``shm_rsp_data[31:0]``
     - in
     - Load return, 32-bit lane already selected, in c5. Returns come in request order.
   * - ``host_req``, ``host_write``, ``host_addr[9:0]``, ``host_wdata[31:0]``, ``host_strb[3:0]``
     - in
     - One-cycle host access to the RAMs, taken only while halted. Word address: bit 9 = 0 selects the instruction RAM word [8:0], bit 9 = 1 the data RAM word [7:0].
   * - ``host_rvalid``, ``host_rdata[31:0]``
     - out
     - One pulse for each host access, reads and writes alike, exactly four cycles after ``host_req``, with read data (0 for writes and refused accesses)
   * - ``host_run``, ``host_halted``
     - in, out
     - Run request, and the halted state that answers it. A halted core starts in the cycle after it first sees ``host_run`` high, or later while a host access is in its request register, and ``host_halted`` falls in the cycle after the start. So an access on ``host_req`` in cycle t is taken if ``host_halted`` was high in t - 1 and ``host_run`` low in t - 2 and t - 1.
