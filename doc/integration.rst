Balaguer-RTE integration notes
==============================

Balaguer-RTE is the real-time Ethernet engine of the SoC. Four packet cores run
EtherCAT and PROFINET on two 100 Mb/s ports and share a 16 KB frame and
process-data memory with the host, which reaches it through a 64-bit AXI4
slave. The chip receives it as one hard block, ``balaguer_rte``, in IHP SG13G2.
The block contains the four ``packet_core`` partitions (``u_core0`` to
``u_core3``, hardened once and placed four times) and 12 SRAM macros. Its
south edge abuts the MAC and fabric bridge block, which carries the broadside
buses, the wire events and the AXI4 slave. Clocks, resets, scan and the
register port enter on the north edge. Both levels are signed off at
117.5 MHz and at 125 MHz (SIGNOFF PASS in runs so-pc-14, so-pc125-05,
so-top-16 and so-top125-06, release 1.6). Ports and their behaviour are specified
in the Balaguer-RTE interface specification, and the architecture and budgets
in the Balaguer-RTE specification.

Outline and origin
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Core offset from the die's lower-left corner (um)
   * - ``balaguer_rte``
     - 3052.32 x 1908.90
     - 3044.64 x 1901.34
     - 3.84, 3.78
   * - ``packet_core``, for reference
     - 656.16 x 1304.10
     - 648.48 x 1296.54
     - 3.84, 3.78

The die area is 5.83 mm2 (run so-top-11) and the aspect ratio 1.599:1 (run
chk-06). The LEF, the GDS and the DEF have their origin at the lower-left
corner of the die, and the GDS's top cell spans (0, 0) to (3052.32, 1908.90).
The pin order assumes the block in R0, with its south edge against the MAC and
fabric bridge block. Inside it the partitions stand in R0 along the south edge
at y = 26.46 um, with ``u_core0`` at x = 3.84 um, ``u_core1`` at 680.00 um,
``u_core2`` at 1356.16 um and ``u_core3`` at 2032.32 um. The shared memory
fills a strip along the north edge, and a region 360 um wide at the east end
holds the AXI slave and the event router.

.. list-table:: Layers of the block, and what the chip may draw over it
   :header-rows: 1

   * - Layer
     - Use in the block
     - Chip over the block
   * - Metal1
     - cell wiring and the supply rails of the rows
     - nothing
   * - Metal2 to Metal5
     - signals, with every pin on Metal2 or Metal4, and Metal5 supply straps over the SRAMs
     - nothing
   * - TopMetal1
     - signals at the top level, and supply straps of 2.2 um every 75.6 um in both levels (the partitions' supply pins)
     - nothing
   * - TopMetal2
     - supply straps only, which are the block's supply pins
     - east-west wires in the gaps between the straps, and its own supply grid joined to the straps

The partitions route signals on Metal1 to Metal5 and the top up to TopMetal1,
and sign-off's routing check holds both levels to these layers (runs so-pc-14
and so-top-16).

The LEF abstract obstructs each layer from Metal1 to TopMetal1 with one
rectangle over the whole die, so a router that reads it puts nothing of the
chip on those layers over the block. TopMetal2 carries no obstruction, because
the block draws nothing on it but its straps, and each strap is a shape of the
pin ``VDD`` or ``VSS``. A router therefore keeps its TopMetal2 wires at the
layer's spacing from the straps, runs them through the gaps, and joins the
chip's ``VDD`` and ``VSS`` to the straps of the same net. The straps run east
to west across the whole core, so no chip wire can cross the block from north
to south. Their positions and gaps are given under Power.

The partition's own LEF, which the top's flow reads, obstructs Metal1 to
Metal5 in the same way but carries no obstruction on TopMetal1. All of its
TopMetal1 metal is its 2.2 um ``VDD`` and ``VSS`` straps, written as shapes of
those pins, which the top joins through TopVia2 from its TopMetal2 straps. The
top's flow blocks TopMetal1 over each placed partition once its grid is made,
so no top wire runs over a partition (record lef-01).

Pins by edge
------------

The block has 674 signal pins, all on the south and north edges, and none on
the west or east edge. Along each edge the pins alternate between Metal2 and
Metal4, and each is 0.20 um wide and 0.72 um deep. The pin-order view
(views/balaguer_rte/balaguer_rte_pins.txt) lists each pin in order along its
edge with its direction, layer, centre position and width, and the tables
below give the groups. Positions are pin centres, measured from the die's
west edge.

.. list-table:: South edge, west to east, 548 pins
   :header-rows: 1

   * - Group
     - Signals
     - Pins
     - First and last pin x (um)
     - Pitch (um)
   * - ``p0rx_``
     - MAC port 0 receive, to ``u_core0``
     - 75
     - 456.48 to 634.08
     - 2.40
   * - ``p0tx_``
     - MAC port 0 transmit, to ``u_core1``
     - 75
     - 1132.80 to 1310.40
     - 2.40
   * - ``p1rx_``
     - MAC port 1 receive, to ``u_core2``
     - 75
     - 1808.64 to 1986.24
     - 2.40
   * - ``p1tx_``
     - MAC port 1 transmit, to ``u_core3``
     - 75
     - 2484.96 to 2662.56
     - 2.40
   * - ``evt_``
     - ``evt_in[15:0]``, then ``evt_out[3:0]``
     - 20
     - 2749.92 to 2768.16
     - 0.96
   * - ``axi_aw``
     - AXI write address
     - 36
     - 2769.12 to 2802.72
     - 0.96
   * - ``axi_w``
     - AXI write data
     - 75
     - 2803.68 to 2874.72
     - 0.96
   * - ``axi_b``
     - AXI write response
     - 8
     - 2875.68 to 2882.40
     - 0.96
   * - ``axi_ar``
     - AXI read address
     - 36
     - 2883.36 to 2916.96
     - 0.96
   * - ``axi_r``
     - AXI read data
     - 73
     - 2917.92 to 2987.04
     - 0.96

This is the order that the MAC and fabric bridge block fixes. Each MAC group
lies straight below its partition and runs ``in_data[31:0]``, ``in_valid``,
``in_flags[3:0]``, ``out_data[31:0]``, ``out_valid``, ``out_flags[3:0]`` and
``out_ready``, west to east. Inside each AXI group the pins follow their names
(for example ``axi_awaddr[16:0]``, ``axi_awburst``, ``axi_awid``,
``axi_awlen``, ``axi_awready``, ``axi_awsize``, ``axi_awvalid``).

.. list-table:: North edge, west to east, 126 pins at a pitch of 24 um
   :header-rows: 1

   * - Group
     - Pins
     - First and last pin x (um)
   * - ``core_clk``
     - 1
     - 26.40
   * - ``host_clk``
     - 1
     - 50.40
   * - ``core_rst_n``
     - 1
     - 74.40
   * - ``host_rst_n``
     - 1
     - 98.40
   * - ``scan_en``
     - 1
     - 122.40
   * - ``test_mode``
     - 1
     - 146.40
   * - ``scan_in[0]`` to ``scan_in[21]``
     - 22
     - 170.40 to 674.40
   * - ``scan_out[0]`` to ``scan_out[21]``
     - 22
     - 698.40 to 1202.40
   * - ``reg_`` (register port, in name order)
     - 76
     - 1226.40 to 3026.40

The supply pins ``VDD`` and ``VSS`` are the TopMetal2 straps described under
Power.

Abutment to the MAC and fabric bridge block
-------------------------------------------

All 548 south-edge pins abut the MAC and fabric bridge block: the four broadside
groups and ``evt_`` on ``core_clk``, and the AXI4 slave on ``host_clk``. The
bridge's pins must sit at the positions that the pin-order view gives. The
budgets below are the external delays of the block's SDC. An input budget is
the time from the bridge's launching clock edge to the pin, and an output
budget is the time from the pin to the bridge's capturing edge, its setup
included. What is left inside is the period less the budget and the setup
uncertainty.

.. list-table:: Port budgets of the abutted pins
   :header-rows: 1

   * - Pins
     - Clock
     - Budget, in and out
     - Share of the period
     - Left inside Balaguer-RTE
   * - ``p0rx_``, ``p0tx_``, ``p1rx_``, ``p1tx_``, ``evt_``
     - ``core_clk``, 8.51 ns
     - 3.0 ns
     - 35%
     - 5.25 ns
   * - the same, 125 MHz grade
     - ``core_clk``, 8.0 ns
     - 3.0 ns
     - 38%
     - 4.74 ns
   * - ``axi_``
     - ``host_clk``, 10.0 ns
     - 5.0 ns
     - 50%
     - 4.70 ns

The minimum input and output delays are 0 ns on all ports. Each budget counts
from the mean clock arrival at the block's registers of that clock. The SDC
views name one register at that arrival as the reference pin of each port
delay. The chip's clock at the bridge's registers should therefore be balanced
to that arrival, because any offset between the two comes out of the bridge's
budget. The top's sign-off times the port paths against these budgets, and the
worst slack over all its paths is +0.991 ns at setup and +0.052 ns at hold at
117.5 MHz (run so-top-16), and +0.481 ns and +0.052 ns at 125 MHz (run
so-top125-06).

The ports on the north edge do not abut. The register port has 5.5 ns of
``host_clk`` in and out (55% of the period). Resets, scan ports and test
controls have a quarter of their clock's period (2.13 ns on ``core_clk``, or
2.0 ns at the 125 MHz grade, and 2.5 ns on ``host_clk``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - north pin at x = 26.40 um
     - 117.5 MHz, or 125 MHz
     - 8.51 ns, or 8.0 ns
     - 0.26 ns
     - 50 ps
   * - ``host_clk``
     - north pin at x = 50.40 um
     - 100 MHz
     - 10.0 ns
     - 0.30 ns
     - 50 ps
   * - both, in ``shift``
     - the tester, through the same pins
     - 25 MHz
     - 40 ns
     - 0.30 ns
     - 50 ps

``host_clk`` is asynchronous to ``core_clk``, and the chip must time the two
as unrelated. Every crossing is at the top level and runs through a two-stage
synchronizer or an asynchronous FIFO with Gray-coded pointers. The block's SDC
bounds each crossing to one core period (8.51 or 8.0 ns) without clock
latency and removes its hold check. The path from the ``core_rst_n`` pin into the ``host_clk``
synchronizers has the same bound. Timing is checked with a 5% derate, early and
late, on cells and nets.

That bound cannot be applied to the hand-off Liberty model as written, since
the host registers it names are inside the model cell. The model's arc from
``core_rst_n`` to the host clock already nets out the host registers' clock
insertion (1.62 ns at the slow corner), so a bound without clock latency on
that arc reads about 1.6 ns optimistic (5.56 ns of slack where flat timing
gives 3.94 ns, record ab-03). Time this pin against ``host_clk`` with clock
latency counted, where the model agrees with flat timing within 0.2 ps, or
time the block flat.

``core_clk`` has a separate tree in each partition, and the top's tree drives
the four partitions' clock pins and balances the top's registers and the bank
clock pins against the partitions' insertion delay. ``host_clk`` has a tree at
the top only. The measured figures are these:

.. list-table:: Clock arrival and skew, release 1.6's layouts
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Run
   * - ``core_clk`` from the block's pin to the partitions' clock pins, mean
     - 0.826 ns at ``u_core0``, 1.079 to 1.105 ns at ``u_core1`` to ``u_core3``
     - 0.351 ns, 0.477 to 0.518 ns
     - chk-09
   * - ``core_clk`` from the block's pin to the partitions' registers, mean
     - 1.960 ns in ``u_core0``, 2.213 to 2.238 ns in the others
     - 0.848 ns, 0.973 to 1.014 ns
     - chk-09
   * - ``core_clk`` from the block's pin to the top's registers, mean
     - 2.381 ns
     - 1.040 ns
     - chk-09
   * - Mean arrival of each partition and of the banks against the top registers' mean (limit 0.5 ns)
     - worst ``u_core0``, 0.421 ns early; banks 0.172 ns early
     - ``u_core0`` 0.192 ns early; banks 0.096 ns early
     - chk-09
   * - Skew of the port registers, as sign-off reports it (limit 0.5 ns)
     - partition 0.050 ns; top 0.058 ns on ``host_clk``, 0.076 ns on ``core_clk``
     - 0.023 ns; 0.054 and 0.031 ns
     - so-pc-14, so-top-16
   * - ``host_clk`` from the block's pin to the top's port registers, mean
     - 1.512 ns
     - 0.727 ns
     - so-top-16

At the slow corner the tree reaches ``u_core0`` about 0.25 ns before the other
three partitions, within the 0.5 ns that the top allows. The insertion delay and skew of every
``host_clk`` register, as against the port registers, are in no record.

Speed grades
~~~~~~~~~~~~

One layout of the block is signed off at two speed grades, with
``core_clk`` at 117.5 MHz (8.51 ns) or at 125 MHz (8.0 ns) in ``func``. The
host clock, scan shift and every budget are the same at both. The chip picks
a grade by the SDC that it reads. The LEF, Liberty, netlists and SPEF serve
both grades, and the two ``shift`` SDCs are identical.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk`` in ``func``
     - SDC of each mode
   * - 117.5 MHz
     - 8.51 ns
     - ``balaguer_rte_func.sdc``, ``balaguer_rte_shift.sdc``
   * - 125 MHz
     - 8.0 ns
     - ``balaguer_rte_125mhz_func.sdc``, ``balaguer_rte_125mhz_shift.sdc``

The partition's views come in the same two sets (``packet_core_func.sdc``
and ``packet_core_125mhz_func.sdc``, and so on).

Firmware, the cycle timer and the wire-event logic count ``core_clk`` cycles,
so at 125 MHz every delay counted in cycles is 6.4% shorter. That includes
the timer's count and compare events, the firmware's delay loops and
timeouts, and the reset pulse of at least eight cycles. Firmware that needs a
time in ns must scale its counts by 125/117.5 at the faster grade. A core has
five cycles per 40 ns wire nibble at 125 MHz, against 4.7 at 117.5 MHz, and
the workload retires 4.57 instead of 4.32 instructions per nibble on its
slowest core. The host side runs at 100 MHz in both grades, so AXI and
register-port timing do not change. Every testbench run passes at both core
periods, and the 125 MHz grade's sign-off runs the testbench, the gate-level
simulations and the power workload at 8.0 ns.

Resets
------

Both resets are active low and asynchronous at the pin, and each resets only
its domain. No order between them is required. Either can be asserted and
released while the other domain runs, and the shared memory, instruction RAM
and data RAM keep their contents through both. After power-up the reset flag
of whichever domain leaves reset first is set, and software clears it at boot.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Entry
     - Release
     - Minimum low time
   * - ``core_rst_n``
     - cores, shared memory, timer, event router
     - just after ``core_clk`` edge 6 (or 7) after the fall, 42.55 to 59.6 ns
     - just after ``core_clk`` edge 3 (or 4) after the rise
     - 8 ``core_clk`` cycles, with both clocks running
   * - ``host_rst_n``
     - AXI slave and register port
     - at once
     - through a two-stage ``host_clk`` synchronizer
     - none given

Edges count from the first rising edge after the pin changes, with one more
where the pin changes within the first stage's aperture. A ``core_rst_n``
pulse shorter than eight cycles either resets the core domain in the same way
or leaves it running, and one under two cycles never resets it. Both clocks
must run during a core reset, because the host ports learn of it through
``host_clk`` synchronizers.

While the core domain is in reset every ``p*_out_valid`` and ``evt_out`` bit is
0 and MAC input words are ignored. The host ports stop taking AXI addresses and
doorbell or RUN writes two or three ``host_clk`` edges after the pin falls
(10.0 to 20.5 ns), before the core logic enters reset. Bursts already accepted
are finished with SLVERR, and the host ports take transfers again 56 to 93 ns
after the pin rises. While the host domain is in reset every AXI and
register-port output is 0 and the cores keep running. In ``shift`` both
resets come straight from their pins. The complete behaviour is in the
Balaguer-RTE interface specification, section Reset of one domain alone, and
the synchronizers are in the Balaguer-RTE specification, section Clock
crossings and resets.

Scan
----

The block has 22 mux-D scan chains, each with a ``scan_in`` and a
``scan_out`` pin. No chain mixes clocks, so there are no lockup latches.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Flops per chain
   * - 4n to 4n + 3
     - ``u_core`` n, for n = 0 to 3
     - ``core_clk``
     - 619, 619, 619, 618
   * - 16 to 19
     - top
     - ``core_clk``
     - 664, 665, 664, 665
   * - 20, 21
     - top
     - ``host_clk``
     - 455, 455

The lengths are those of the floorplan check's chain trace on the layouts that
the views come from (2,475 scan flops in each partition and 3,572 at the top).
The longest chain, 666 flops, takes 26.6 us to load at 25 MHz. The scan shift
check of run chk-09 shifted a 683-bit and a 730-bit pattern through each
chain unchanged.

``scan_en`` and ``test_mode`` are both 0 in ``func`` and both 1 in
``shift``. With ``test_mode`` at 1 the SRAMs are disabled and both resets come
straight from their pins. The clock gates' test enable follows ``scan_en``,
so the gated flops are clocked during shift. In the ``shift`` SDC both clocks
run at 40 ns (25 MHz) and each port has 10 ns. In shift the partition's
sign-off reads +26.97 ns of slack at the slow corner (run so-pc-14), and flat
timing of both levels reads +32.44 ns of setup between registers at the slow
corner and +0.062 ns of hold at the fast corner (run chk-09).

No record grades the chains with ATPG, so the block has no fault coverage
figure. Only shift is constrained, so capture with ``test_mode`` at 1 has not
been timed.

Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal2 straps 5 um wide, one of
each net every 50 um, running east to west across the core from x = 3.84 um to
3048.48 um. ``VSS`` straps sit at y = 26.28 + 50k um and ``VDD`` straps at
y = 51.28 + 50k um (k = 0 to 37, lower edges), so neighbours are 25 um apart
and leave a gap of 20 um between them. One more strap of each net runs near
the south edge (``VDD`` at y = 7.5 um, ``VSS`` at 15.5 um) from x = 3.84 um to
2764.34 um. These two are 3 um apart, and the south ``VSS`` strap is 5.78 um
below the first one of the regular row. Each net has 39 shapes in the LEF,
all of them pin shapes with no obstruction over them. The straps take 20% of
TopMetal2 and join the partitions' and the top's TopMetal1 straps through
TopVia2. These figures are read from the top's LEF of release 1.1, written from the
layout of commit ed7d363, and the supply pins of release 1.2's LEF are the same
shapes.

The chip's grid connects to the straps on TopMetal2. A chip strap may overlap
a block strap of the same net anywhere along its length, for example where
the chip's own east-west straps continue the block's across its west and east
edges (the block's straps end 3.84 um inside the die there). The chip may also
route TopMetal2 wires east to west through the 75 gaps of 20 um. With the 2 um
minimum width and spacing that the kit's technology LEF gives for TopMetal2, a
gap holds up to four such wires, and the two narrow gaps near the south edge
hold none.

The block draws 56.3 mW at 117.5 MHz at the typical corner with the
workload run's activity (run so-top-16), or about 47 mA a rail at 1.2 V, and
60.7 mW at 125 MHz (run so-top125-06), about 51 mA a rail. One partition
draws 10.24 mW and 11.14 mW (runs so-pc-14 and so-pc125-05). Release 1.1
drew 75.9 and 11.88 mW at 117.5 MHz; release 1.2 gates the clocks of
registers that load rarely, and the Balaguer-RTE specification (section Power
on the workload) gives the breakdown.

The static IR drop limit is 3% of the supply on each rail. The block's budget
shares it out as 2% inside the partition and 1% at the top, and the measured
drops use far less.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Measured drop
     - Run
   * - ``packet_core``, 117.5 and 125 MHz
     - 2% (24 mV)
     - 0.075% and 0.080%
     - so-pc-14, so-pc125-05
   * - ``balaguer_rte``, 117.5 and 125 MHz
     - 1% (12 mV)
     - 0.093% and 0.096%
     - so-top-16, so-top125-06
   * - Both, added, at 125 MHz
     - 3% (36 mV)
     - 0.176%
     - 

The two measured drops add up to 0.176% at 125 MHz, so 2.82% of the 3%
(33.9 mV at 1.2 V) is left for the chip's grid up to the block's TopMetal2
pins. Sign-off
feeds each TopMetal2 strap as a pin along its whole length, so the drop along
the straps from the points where the chip feeds them is not in the block's
figure and falls in what is left. The worst grid
segment carries 8.5% of the kit's DC current limit in the partition and
10.7% at the top at 125 MHz, both on a Metal1 rail, and TopVia2 into the
partitions carries 1.6% (run chk-09). The sizing of both grids is in the Balaguer-RTE
specification, section Grid sizing.

The block's figures for the straps themselves assume that the chip feeds
every TopMetal2 strap at both its west end (x = 3.84 um) and its east end
(x = 3048.48 um), and the south strap of each net, which ends at
x = 2764.34 um, at its west end. With that feed the worst strap carries
6.44 mA at 125 MHz, 8.1% of the layer's limit (``VSS`` at y = 676.28 um, run
chk-09), and 5.92 mA at 117.5 MHz. A
chip that feeds the straps elsewhere must check their current itself.

Views
-----

``make handoff`` builds the hand-off views of both levels from the routed
layouts into build/handoff. It builds a missing layout first and takes the
others as they stand. Every view is checked before a manifest is written
(manifest.txt, with each file's level, kind, corner or mode, size, SHA-256
checksum, generating script, commit and the checksum of the layout's DEF),
and any missing view or failed check
fails the target. ``make handoff-views`` copies the text views into
views/balaguer_rte and views/packet_core, and the partition's sign-off
compares its committed views with a rebuild at both levels. The committed
views were written from release 1.6's layouts, which the clean build of
commit 8a45934 gave again byte for byte (``rebuilt`` passed in so-pc-14 and
so-top-16).

Release 1.6 lays both levels out from the RTL again. Against release 1.5's
committed views, the pins and pin order, the pin shapes and the obstructions
of both LEFs are unchanged. The antenna data of 27 partition pins and 163 top
pins, the layout checksum line, the Liberty models and the SDCs' reference
pins follow the new layouts.

.. list-table:: Views of each level (``balaguer_rte`` shown, ``packet_core`` alike)
   :header-rows: 1

   * - File
     - Content
     - Committed
   * - ``balaguer_rte.gds``
     - layout, with the kit's cells, the SRAMs and the partitions merged in
     - no
   * - ``balaguer_rte.lef``
     - abstract with pins, obstructions and supply pins
     - yes
   * - ``balaguer_rte_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of each corner
     - yes
   * - ``balaguer_rte.v``, ``balaguer_rte_pg.v``
     - netlist without and with supply pins, fill cells left out
     - no
   * - ``balaguer_rte_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner
     - no
   * - ``balaguer_rte_func.sdc``, ``balaguer_rte_shift.sdc``
     - constraints of each mode
     - yes
   * - ``balaguer_rte_pins.txt``
     - pin order along each edge
     - yes

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
   * - slow
     - 1.08 V, 125 C
     - setup and hold
   * - typ
     - nominal 1.2 V (the view gives 25 C)
     - power and IR drop
   * - fast
     - 1.32 V, -40 C for the cells, with the SRAMs' fast views
     - setup and hold

The flow extracts each routed layout once with the kit's nominal rules and
the technology LEF's via resistances, as sign-off does, and each timing
corner takes that capacitance scaled: 1.12 times at the slow corner, 0.88
times at the fast one, and unscaled at the typical one. These are the three
SPEF views, and the flow's own timing after routing reads them too. Each
Liberty model is written from the final netlist and its corner's SPEF, with
that one corner loaded in the session, so that the fast model keeps the fast
clock-to-output times. It has no input driver, so the chip's driver is timed
by the chip. Its arcs contain the block's clock insertion. Every input pin
whose net would reach its first cell more than 20 um away has a buffer at
the pin, because a model can show a port's wire only as a lumped pin load.
The second line of each Liberty and LEF view holds the SHA-256 of the final
DEF that it was written from, and the manifest lists that checksum for every
view. The LEF
carries the antenna data of each pin. Each SDC reads alone on the netlist, and
``make handoff`` checks that it gives the same endpoint timing as the session
that wrote it. It holds the clocks, the case analysis of the mode, the derates,
the input driver and output loads, the port budgets and the crossing bounds.

The top's netlist holds the four partitions and the four shared-memory banks
as instances of their masters, and the partition's netlist holds its two
SRAMs the same way. The block can be timed through the top's Liberty model alone,
or flat from the top's netlist and SPEF with the partition's netlist and SPEF
read once for each of ``u_core0`` to ``u_core3``, as the flat-timing check
does.

``make signoff`` compares both models with flat timing on sign-off's netlists
and parasitics, pin by pin, setup at the slow corner and hold at the fast
one in ``func`` and ``shift`` mode, and fails on any pin where a model reads
more than 10 ps better than flat timing, at 8.51 ns and again at 8.0 ns. On
the layouts of release 1.6, the partition's abstract is at most 2.7 ps
optimistic on any of its pins and the top's model at most 6.1 ps on any port,
in both modes and at both grades (run chk-09). On those of release 1.4, which
are release 1.3's, the figures were 3.4 and 5.3 ps (run chk-07, record
ab-03). On those of release 1.2 the figures were 3.0 and 4.2 ps (run chk-05),
and on those of release 1.1, 1.7 and 4.2 ps (run chk-04, record ab-02). The
top's ``core_rst_n`` is judged by capture clock, as described under clocks
above. The typical corner is not compared. Release 1.0's
models read up to 197 ps (partition) and 664 ps (top) better than flat
timing (record ab-01).

Open items
----------

* Each Liberty model carries a port's net as one lumped pin load. Every input
  pin whose first cell lies over 20 um away has a buffer at the pin, but the
  clock pins ``core_clk`` and ``host_clk`` still carry 50 to 60 fF, which is
  worth about 5 ps at the ports.
* Each level's IR drop figure feeds its top straps (TopMetal1 in the
  partition, TopMetal2 at the top) as pins along their whole length. The
  drop along the partition's straps between the top's feeds is derived in the
  Balaguer-RTE specification, section Grid sizing (under 0.01 mV), not
  measured, and the drop along the top's straps falls in what the chip has
  left.
