tr-01: port traces of the release 1.2 RTL against release 1.1
==============================================================

Release 1.2 changes the RTL to save power, and every port of both levels has
to stay as it was in release 1.1 in every cycle of every bench run, since
firmware counts cycles. ``make trace-compare`` builds the bench on ``rtl/`` of
commit ``be15ec8`` (release 1.1) and on the working RTL, runs the twelve bench
runs on both with seed 1 and the 8.51 ns core period, samples every port of
``balaguer_rte`` and of the four ``packet_core`` instances at each rising edge
of its clock, and compares the two traces. The Balaguer-RTE specification
(section Port traces against release 1.1) gives the groups and the masks.

We ran it on commit ``8cb4717``, whose RTL is release 1.2's, in a checkout
with its own build folder. It took 2 min 13 s of wall time::

    workload     top_core     24351    24351          0
    workload     u_core0      24351    24351          0
    core_reset   top_core    167321   163317          0
    core_reset   top_host    144243   144236          0
    protocol     top_host    104044   102756          0
    trace compare: PASS, 12 runs, 72 groups, 4843394 cycles compared, no mismatch

Every run passed its own checks on both RTLs. The "masked" column counts the
cycles in which at least one port of the group was masked, which is nearly
every cycle because some data port is idle in most cycles. Per qualifier, the
report gives the masked bits and cycles:

.. list-table::
   :header-rows: 1

   * - Group
     - Qualifier at 0
     - Bits masked
     - Masked cycles, 12 runs
   * - ``top_core``
     - ``p0rx_out_valid`` (and the other three MAC outputs alike)
     - ``p0rx_out_data[31:0]``, ``p0rx_out_flags[3:0]``
     - 820,236
   * - ``top_host``
     - ``axi_rvalid | !host_rst_n``
     - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - 663,724
   * - ``top_host``
     - ``axi_bvalid | !host_rst_n``
     - ``axi_bid``, ``axi_bresp``
     - 700,440
   * - ``u_core0``
     - ``mac_in_valid``, ``mac_out_valid``
     - the MAC data and flags of that direction
     - 827,212 and 820,236
   * - ``u_core0``
     - ``shm_req_valid``
     - ``shm_req_write``, ``_addr``, ``_wdata``, ``_strb``, ``_ctx``
     - 696,799
   * - ``u_core0``
     - ``shm_rsp_valid``, ``host_req``, ``host_rvalid``
     - ``shm_rsp_data``; ``host_write``, ``_addr``, ``_wdata``, ``_strb``; ``host_rdata``
     - 811,053; 814,008; 814,016

The other cores' figures differ by under 1%. Every other port is compared in
every cycle, ``reg_rdata`` included.

The check can fail
------------------

It was run once on a scratch copy of the release 1.1 RTL with ``mac_out_valid``
of ``packet_core`` delayed by one register, outside git. The traces differed
in all twelve runs, while ten of the twelve bench runs still passed their own
checks::

    workload     u_core1      24351    24351       1637  111987.345 ns, balaguer_rte.u_core1.mac_out_valid, reference 1, candidate 0
    core_reset   top_host    144243   144229      48459  336298.300 ns, balaguer_rte.axi_awready, reference 0, candidate 1
    trace compare: FAIL, 32 problems in 12 runs, 4759849 cycles compared

With a reference commit that the clone lacks it stops with ``the reference
commit 0123abc is not in this clone`` (exit 2), and on a candidate RTL with a
syntax error with ``the bench does not build on the candidate RTL``.

What it does not show
---------------------

* The comparison runs the RTL. The clock gates that synthesis infers in the
  partition are not in the RTL, so they are covered by the equivalence of the
  final netlist with the RTL (sign-off's ``rtl`` and ``equiv`` checks) and by
  sign-off's gate-level bench runs, not here.
* It runs in the simulator of the project's tools, not in Verilator, which
  sign-off uses for the bench. Registers start at 0 there (``--x-initial 0``);
  without that, four runs fail their own checks on both RTLs.
* Functional mode only: ``scan_en`` and ``test_mode`` stay 0, so the gates'
  test enables are not exercised. The scan-shift check covers them.
* One seed, and one sample a cycle, so no change between edges is seen.
