Top placement: the core reset to the partitions
===============================================

At detailed placement (run top-04, flow at commit babcd17, ideal clocks) the top
misses setup by 2.149 ns, and only on the synchronized core reset that runs to
the partitions' ``core_rst_n`` pins::

    u_core3/core_rst_n (packet_core)        5.64    7.79   -2.15 (VIOLATED)
    u_core2/core_rst_n (packet_core)        5.71    5.99   -0.28 (VIOLATED)
    u_core1/core_rst_n (packet_core)        5.64    5.67   -0.03 (VIOLATED)
    u_core0/core_rst_n (packet_core)        5.70    5.51    0.20 (MET)
    u_crossbar.g_bank_read[2].held[52]$_DFF_P_/D   7.88  7.02  0.86 (MET)

The reset leaves its synchronizer at the north edge and crosses about 4.2 mm to
``u_core3``, and the partition asks for it 4.75 ns before the clock edge (its
port budget). Every register-to-register path meets with at least 0.86 ns. The
placement repair leaves the reset net to the clock-tree stage, where it is
rebuffered with the tree's latency known. At global routing the reset to the
partitions meets with +0.42 ns (``u_core1``), the whole top reads +0.420 ns, and
after detailed routing +0.526 ns in the flow and +0.296 ns in sign-off (run
so-top-03). The clock-tree stage itself still read -0.674 ns before its
repair.

We left it there. Moving the core reset synchronizer next to the partitions'
north pins would cut the wire, but the top's own flops and banks need the same
reset, and the routed result already meets.
