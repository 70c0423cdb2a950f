ab-02: timing views against flat timing on release 1.1
======================================================

The views of release 1.1 are written one corner a session from each final
netlist and the flow's corner SPEF, which is sign-off's extraction (record
cc-01). ``make check-abstract-timing`` ran in ``make signoff`` from a clean
checkout of ed7d363 (run chk-04), on the layouts of so-pc-08 and so-top-09,
and again at 7f37d62 with the other own checks. Both runs printed the same
report and passed. The method is the one in record ab-01.

First run on new views
----------------------

The first views written from the corner extraction (a build of 23e1c90, not
committed as a release) passed at the partition, within 3 ps on every group,
but the top's model read hold at ``scan_in[10]`` 20.2 ps better than flat
timing, and 7 to 20 ps at ``scan_in[9]`` to ``scan_in[15]``. Those ports
feed the scan chains of ``u_core2`` and ``u_core3``. Global placement's
repair had buffered their nets, and ``buffer_ports`` passes over a port that
already drives a buffer, so each pin drove 1.1 to 1.4 mm of wire (93 to
155 fF) straight from the pin. A Liberty model can carry that wire only as a
lumped pin load, and the chip's driver then takes 62 ps into 152 fF where
flat timing gives 24 ps into the distributed wire. In a scratch copy of that
layout, a buffer placed beside each of the eight pins took the difference
to -5.5 ps. The flow now puts a buffer at every input pin whose nearest load
lies over 20 um away (``flow/place_detail.tcl``): 12 at the top, none in the
partition.

Release 1.1
-----------

The worst difference in each group, in ps (view minus flat slack; positive is
optimism), with the pin where it occurs:

==========  ===========  =========  ==========================  ==========================
Level       Group        Direction  Setup, slow corner          Hold, fast corner
==========  ===========  =========  ==========================  ==========================
partition   mac\_        in         +0.2 mac_in_flags[3]        -0.0 mac_in_data[1]
partition   mac\_        out        +0.3 mac_out_data[11]       +0.1 mac_out_data[7]
partition   shm\_        in         +0.3 shm_grant              -0.0 shm_grant
partition   shm\_        out        +1.7 shm_req_addr[2]        +1.7 shm_req_wdata[27]
partition   evt\_        in         +0.4 evt_in[16]             -0.1 evt_in[20]
partition   host\_       in         +0.5 host_write             -0.1 host_wdata[16]
partition   host\_       out        +1.5 host_rvalid            +0.3 host_halted
partition   scan\_       in         +0.3 scan_in[2]             -0.1 scan_in[1]
partition   scan\_       out        +0.6 scan_out[3]            +1.3 scan_out[1]
partition   core_rst_n   in         +0.1                        -0.0
top         p0rx\_       in         +1.4 p0rx_in_data[18]       -0.6 p0rx_in_data[13]
top         p0rx\_       out        -2.0 p0rx_out_data[9]       +0.4 p0rx_out_data[15]
top         p0tx\_       in         +1.4 p0tx_in_data[18]       -0.6 p0tx_in_data[7]
top         p0tx\_       out        -2.0 p0tx_out_data[10]      +0.4 p0tx_out_data[17]
top         p1rx\_       in         +1.5 p1rx_in_data[24]       -0.7 p1rx_in_data[15]
top         p1rx\_       out        -2.1 p1rx_out_data[9]       +0.5 p1rx_out_data[11]
top         p1tx\_       in         +1.5 p1tx_in_data[0]        -0.7 p1tx_in_data[27]
top         p1tx\_       out        -2.0 p1tx_out_data[29]      +0.5 p1tx_out_data[15]
top         evt\_        in         +1.3 evt_in[4]              -0.3 evt_in[6]
top         evt\_        out        -3.0 evt_out[0]             +0.5 evt_out[1]
top         axi\_        in         +4.2 axi_awaddr[16]         -3.0 axi_wvalid
top         axi\_        out        -4.9 axi_rdata[12]          +3.4 axi_arready
top         reg\_        in         +4.2 reg_wdata[1]           +0.7 reg_write
top         reg\_        out        -4.9 reg_rdata[1]           +3.4 reg_rdata[29]
top         scan\_       in         +1.5 scan_in[10]            +0.4 scan_in[19]
top         scan\_       out        -1.2 scan_out[4]            +3.1 scan_out[21]
top         host_rst_n   in         -4218.4                     -3.5
top         core_rst_n   in         -1473.0, not judged         no path in the model, not judged
==========  ===========  =========  ==========================  ==========================

Out of the partition the abstract is now at most 1.7 ps optimistic, where
release 1.0 read 66 to 197 ps. The top's model is at most 4.2 ps optimistic
(``axi_awaddr[16]`` setup), where release 1.0 read up to 664 ps. The
remaining few picoseconds at the top's ports follow the clock pins, which
carry their nets (50 to 60 fF) as lumped loads.

The top's model reads setup from ``host_rst_n`` 4.2 ns worse than flat
timing. It is written in the SDC's own mode, with both scan controls free, so
its arc from ``host_rst_n`` runs through the test-mode reset mux to every host
register (4.62 ns at the slow corner in the first views), while in ``func``
that path is cut and the pin reaches only its synchronizer. Written in
``func`` mode instead, the arc agreed within 4 ps, but the model then read
``core_rst_n`` 1.5 ns optimistic, because the writer leaves out exceptions
with ``-through`` or ``-to``, so the views stay in the SDC's own mode.

Both checksum steps passed: every abstract view and hand-off Liberty names
its layout's DEF, and both sign-off reports list the same DEFs, abstract
files and hand-off Liberty among their inputs.

Not checked: shift mode and the typical corner, and the top's ``core_rst_n``
(as in ab-01).
