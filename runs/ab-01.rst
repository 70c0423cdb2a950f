ab-01: timing views against flat timing on release 1.0
======================================================

Sign-off times the top with each ``packet_core`` copy as a black box read from
the partition's Liberty abstract, and the chip will time the top from its
hand-off Liberty. Neither view is judged against the layout it was written
from, so we added ``make check-abstract-timing`` (part of ``check-layout``) and
ran it on the release 1.0 build (commit f81743a), linked into the build folder
as build/rel-1.0. It fails there, for the missing layout checksums and for
optimism in 36 of its 54 judged group checks.

How the views are compared
--------------------------

The check first confirms that every view and both sign-off out folders belong
to the layouts given. Each abstract view (``packet_core.lef`` and the three
``packet_core_CORNER.lib``) and each hand-off Liberty must carry a header
comment ``layout sha256 <digits>`` equal to the sha256 of its level's
``final.def``, and each ``report.json`` must list the same DEF, and at the top
the same abstract and hand-off files, among its inputs.

It then times func mode, setup at the slow corner and hold at the fast one, in
three sessions per corner on sign-off's netlists and parasitics. The abstract
session links the top's netlist with the partition's abstract. The flat
session links both levels' netlists, with the partition's SPEF read for each
copy, as the flat-timing check does. The hand-off session links a wrapper with
the top's ports around one instance of the hand-off Liberty. For every pin of
the four copies, and for every top port, it takes the worst slack of the paths
through it, and the difference of model and flat slack. A positive difference
is optimism, and more than 10 ps on any pin fails.

Port budgets are counted from the clock edge in all three sessions. The SDC's
helper counts them from the register nearest the mean clock arrival, and that
mean differs between the views. At the slow corner the core clock's mean is
2.072 ns over the top's registers and 1.898 ns with the partitions' registers
flat, and the hand-off session has no register to count. So the slacks below
are not sign-off's, and only their differences count. In a scratch session
set up as the abstract session but with the SDC's own budgets, we read
sign-off's worst top slacks, +0.1559 ns setup at the slow corner against
sign-off's +0.1553 ns, and +0.0687 ns hold at the fast corner against
+0.0687 ns.

The groups are the pin prefixes ``mac_``, ``shm_``, ``evt_`` and ``host_`` of
the partition, and at the top ``p0rx_``, ``p0tx_``, ``p1rx_``, ``p1tx_``,
``evt_``, ``axi_`` and ``reg_``. Both levels' ``scan_in`` and ``scan_out`` pins
and reset pins carry func-mode paths too and are judged. The top's
``core_rst_n`` is reported and not judged, because the SDC's exceptions from it
name the top's host clock registers, and on the hand-off model those are the
whole cell. The clock pins carry no paths, and ``scan_en`` and ``test_mode``
are held by case analysis.

Release 1.0
-----------

The command was::

    make check-abstract-timing ABSTRACT_FLOW=build/rel-1.0/flow \
      ABSTRACT_PARTITION_OUT=build/rel-1.0/signoff/packet_core \
      ABSTRACT_TOP_OUT=build/rel-1.0/signoff/balaguer_rte \
      ABSTRACT_HANDOFF=build/rel-1.0/handoff ABSTRACT_TIME_ANYWAY=1

It took 8 s. Without ``ABSTRACT_TIME_ANYWAY=1`` it stops after the checksums
(under 1 s). The report is build/checks/abstract_timing/report.txt, with every
pin's figures in pins.tsv beside it. None of the seven views has a checksum line, while both
``report.json`` files match the DEFs, the abstract files and the hand-off
Liberty::

    view build/rel-1.0/flow/packet_core/abstract/packet_core_slow.lib: no layout sha256 line, FAIL
    view build/rel-1.0/handoff/balaguer_rte_slow.lib: no layout sha256 line, FAIL
    sign-off build/rel-1.0/signoff/packet_core: build/flow/packet_core/final.def matches build/rel-1.0/flow/packet_core/final.def
    layout sums: FAIL

The worst difference in each group, in ps (view minus flat slack), with the
pin where it occurs. Figures marked F fail.

==========  ===========  =========  ============================  ===========================
Level       Group        Direction  Setup, slow corner            Hold, fast corner
==========  ===========  =========  ============================  ===========================
partition   mac\_        in         +44.7 F mac_out_ready         +37.4 F mac_out_ready
partition   mac\_        out        +197.0 F mac_out_data[20]     +0.4 mac_out_valid
partition   shm\_        in         +57.8 F shm_rsp_data[28]      +52.1 F shm_rsp_data[2]
partition   shm\_        out        +121.0 F shm_req_addr[6]      -10.9 shm_req_write
partition   evt\_        in         -14.6 evt_in[5]               +28.7 F evt_in[7]
partition   host\_       in         +20.3 F host_wdata[13]        +46.7 F host_wdata[5]
partition   host\_       out        +129.9 F host_rdata[4]        -5.4 host_halted
partition   scan\_       in         +20.1 F scan_in[0]            +43.9 F scan_in[0]
partition   scan\_       out        +118.1 F scan_out[1]          -10.0 scan_out[0]
partition   core_rst_n   in         +23.6 F                       +27.1 F
top         p0rx\_       in         -7.8 p0rx_out_ready           +62.8 F p0rx_out_ready
top         p0rx\_       out        +256.9 F p0rx_out_data[20]    -21.7 p0rx_out_valid
top         p0tx\_       in         +4.3 p0tx_out_ready           +49.0 F p0tx_out_ready
top         p0tx\_       out        +242.7 F p0tx_out_data[20]    -9.1 p0tx_out_valid
top         p1rx\_       in         -7.8 p1rx_out_ready           +52.5 F p1rx_out_ready
top         p1rx\_       out        +256.6 F p1rx_out_data[20]    -12.5 p1rx_out_valid
top         p1tx\_       in         -19.1 p1tx_out_ready          +58.1 F p1tx_out_ready
top         p1tx\_       out        +269.6 F p1tx_out_data[20]    -17.5 p1tx_out_valid
top         evt\_        in         +38.3 F evt_in[2]             +46.9 F evt_in[11]
top         evt\_        out        +664.1 F evt_out[0]           -35.8 evt_out[2]
top         axi\_        in         +60.7 F axi_wdata[18]         +90.4 F axi_wdata[60]
top         axi\_        out        +310.4 F axi_arready          -26.9 axi_rdata[23]
top         reg\_        in         -24.3 reg_addr[4]             +77.2 F reg_wdata[1]
top         reg\_        out        +242.2 F reg_irq              +10.0 reg_rdata[5]
top         scan\_       in         +173.5 F scan_in[19]          +139.0 F scan_in[20]
top         scan\_       out        +463.7 F scan_out[12]         +32.5 F scan_out[11]
top         host_rst_n   in         -3300.3                       +34.1 F
top         core_rst_n   in         -2144.5, not judged           no path in the model, not judged
==========  ===========  =========  ============================  ===========================

The partition pins are those of the copy named in the report
(``u_core0/mac_out_data[20]``, for example). Every setup path out of the
partition is optimistic, by 66 to 197 ps (median 89 ps over 512 pins). The
two pins named in "Flat timing on sign-off's parasitics" (section "Flat timing
against the top's sign-off") come out at +90 ps (``u_core0/host_halted``) and
+75 ps (``u_core0/host_rdata[30]``). The worst is ``mac_out_data[20]``, whose
flop drives a 150 fF wire to the output buffer with a 0.95 ns slew on
sign-off's parasitics. Every hold path into the partition is optimistic too,
by 22 to 52 ps over 588 pins. The hand-off Liberty is further off, by up
to +664 ps at ``evt_out[0]``, whose path runs through three ``sg13g2_buf_2``
stages of 0.77 to 1.43 ns each on sign-off's wires.

Cause
-----

Both views are written from the flow's own extraction, with the rules that
"Flat timing on sign-off's parasitics" found to give far less wire resistance
than sign-off's. To confirm that this is the cause, we wrote the partition's
three abstracts again in a scratch folder from its routed database with
sign-off's partition SPEF read in place of the extraction, and the top's three
hand-off views from its routed database with those abstracts and sign-off's top
SPEF. Checked the same way, the partition's abstract is then at most 3.2 ps
optimistic on every group (``shm_`` out, setup), and the hand-off views at most
6.0 ps, except ``scan_in`` hold at the top. Six scan inputs that enter
``u_core2`` and ``u_core3`` stay 11 to 27 ps optimistic there (+26.6 ps at
``scan_in[10]``), and we have not found why. So the fix is to write both views
on parasitics equal to sign-off's. That is a change to the flow and was not
made here.

Flat timing against stale folders
---------------------------------

The flat-timing check now also compares each out folder's ``report.json``
with the layouts it is given, and with the partition's abstract files at the
top. A copy of the release's top folder whose ``report.json`` gives another
sha256 for the slow abstract (that of the partition's hand-off Liberty) fails
every session::

    make check-flat-timing LAYOUT_FLOW=build/rel-1.0/flow \
      FLAT_PARTITION_OUT=build/rel-1.0/signoff/packet_core FLAT_TOP_OUT=build/scratch/stale-top
    flat func slow: FAIL, build/scratch/stale-top was signed off on another build/flow/packet_core/abstract/packet_core_slow.lib than build/rel-1.0/flow/packet_core/abstract/packet_core_slow.lib

A flow folder whose ``packet_core/final.def`` is the placed layout fails the
same way against the release's partition folder. On the release's own folders
the flat-timing check passes in all four sessions.

Bad inputs
----------

A partition out folder without the fast SPEF fails the flat session at that
corner::

    abstract timing: flat fast: no build/scratch/bad-pc/parasitics/fast_*.spef, FAIL

In a checkout without a build, every input is reported missing and the views
are not timed.

Not checked
-----------

Shift mode and the typical corner are not timed. The run was made on the
release 1.0 build only, not on the live build or under a whole
``make signoff``, and until the flow writes the checksum lines every run fails
on them. The hand-off LEF, read by the hand-off session, carries no checksum
line and is not compared. As in the flat-timing check, the cell and SRAM
Liberty files are the flow's.
