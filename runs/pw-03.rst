pw-03: where the power goes, and the clock gating of release 1.2
================================================================

Sign-off's power check gives one figure per level: 11.88 mW for each
partition on release 1.1 (so-pc-08) and 75.89 mW for the block (so-top-09),
which adds each partition's own figure four times to the top's cells. The
release 1.2 target is at least 10% less at each level. To find where the power
goes we break it down with ``make power-breakdown-LEVEL``. It reads sign-off's
own out folder (final netlist, typical-corner SPEF, the workload run's
activity and the libraries of its power check), recomputes the power in
OpenSTA, and checks that its total equals sign-off's per-instance table. It
also times the layout at the slow corner on sign-off's parasitics and checks
that its worst slack equals sign-off's. Release 1.1 was read from the out
folders of so-pc-08 and so-top-09, release 1.2 from so-pc-09 and so-top-10::

    power breakdown packet_core: PASS, OpenSTA 11.881 mW, groups 11.881 mW, units 11.881 mW, sign-off's instances 11.881 mW
    power breakdown balaguer_rte: PASS, OpenSTA 28.371 mW, groups 28.371 mW, units 28.371 mW, sign-off's instances 28.371 mW

The check was seen to fail on a missing activity file, on an instance table
with the SRAM rows removed (8.912 against 11.881 mW) and on a copy of its data
whose clock gates were relabelled (an empty section).

Release 1.1
-----------

.. list-table:: Power by group, release 1.1 (mW)
   :header-rows: 1

   * - Group
     - ``packet_core``
     - ``balaguer_rte``, own cells
   * - clock network
     - 2.227
     - 6.556
   * - registers
     - 4.728
     - 16.555
   * - combinational logic
     - 1.958
     - 1.672
   * - SRAM macros
     - 2.969
     - 3.587
   * - total
     - 11.881
     - 28.371, and 4 x 11.881 for the partitions, 75.894

Registers were the largest group at both levels. A scan flop draws 4.4 to
5.4 uW whenever its clock runs, almost all of it in the clock pin, whatever
its data does. Behind a closed gate it draws about 0.3 uW. The register file
was already gated, so the power sat in the flops behind no gate::

    unit          registers     mW  data changes per cycle  idle  enabled
    u_event_unit        253  1.259                  0.0003   233      150
    u_mac_port          118  0.568                  0.0008    84       76
    u_host_port          90  0.444                  0.0054    38        2
    u_shm_queue          63  0.315                  0.0003    51       59
    total               648  3.287                  0.0194   454      326

    unit                    registers      mW  data changes per cycle  idle  enabled
    u_timer                      1412   7.135                  0.0014  1396     1345
    u_bridge                     1332   5.984                  0.0025   279     1257
    u_crossbar                    206   1.318                  0.1798    11        0
    u_axi_slave                   214   0.867                  0.0012    70      214
    total                        3409  16.539                  0.0125  1944     2895

"Idle" registers never changed in the workload, and "enabled" ones have a
load enable that a gate can take. The top had only four gates, on the banks'
read data. By register, the top's largest were the timer's holding registers
(``u_timer.staging`` 2.03 mW, ``shadow`` 1.98, ``compare`` 1.36, ``capture``
1.31) and the bridge FIFOs' words (``u_w_fifo`` 1.74 mW, ``u_r_fifo`` 1.71,
``u_aw_fifo`` 0.76, ``u_ar_fifo`` 0.72). In the partition they were the three
context PCs (0.16 mW each), the event causes and masks, and the MAC port's
words.

The rest of the breakdown gave no other large cause:

* **SRAMs.** The instruction RAM is enabled in 55.5% of cycles, while its
  core fetches, and draws 2.35 mW. The data RAM is enabled in 14.7% and each
  bank in 1.2 to 1.8%. An enable is raised only in a cycle with an access,
  so no SRAM enable is moved.
* **Gates that do little.** ``u_fetch.u_hold_gate`` is open in 99.9% of
  cycles (64 registers, 0.57 mW), since an idle core does not stall. The
  counters' gates are open about half the time, as the counters count.
* **Upsized cells with slack.** Cells above the smallest size on paths with
  more than 0.5 ns of setup slack draw 0.49 mW in the partition and 0.63 mW
  at the top, so resizing them could save a fraction of that. The clock
  trees' buffers draw 2.09 and 6.55 mW, but their size follows the tree's
  slew and skew.

Changes
-------

Each change answers lines above. The design review of release 1.2's clock
gating came before its RTL (findings R24 to R28 of the design review).

.. list-table::
   :header-rows: 1

   * - Change
     - Report line it answers
     - Commit
   * - Synthesis infers a gate for each register with a load enable in the
       partition, except the fetch PC, and the scan stage ties the gates' test
       enables to ``scan_en``: 41 gates for 287 flops
     - ``u_event_unit 253 1.259 ... 150 enabled``, ``u_mac_port 118 0.568 ...
       76``, ``u_shm_queue 63 0.315 ... 59``
     - 2ca4fee, ee0fedd
   * - The event unit's context masks load only on a write or start, so that
       synthesis gates them
     - ``u_event_unit 253 1.259 0.0003 233`` (masks rewritten every cycle)
     - d423441
   * - A ``clock_gate`` for each timer holding register, capture and compare
     - ``u_timer 1412 7.135 0.0014 1396 1345``
     - 3015969, 8cb4717
   * - A ``clock_gate`` for each FIFO word of 8 bits or more and each FIFO's
       output word
     - ``u_bridge 1332 5.984 0.0025 279 1257``
     - 246c1fa, dfc91af

Release 1.2
-----------

Both levels were signed off on the gated layouts (so-pc-09, so-top-10), and
the breakdown of their out folders passed::

    power breakdown packet_core: PASS, OpenSTA 10.233 mW, groups 10.233 mW, units 10.233 mW, sign-off's instances 10.233 mW
    power breakdown balaguer_rte: PASS, OpenSTA 15.080 mW, groups 15.079 mW, units 15.079 mW, sign-off's instances 15.079 mW

.. list-table:: Power by group (mW), release 1.1 and 1.2
   :header-rows: 1

   * - Group
     - ``packet_core`` 1.1
     - ``packet_core`` 1.2
     - top's cells 1.1
     - top's cells 1.2
   * - clock network
     - 2.227
     - 1.834
     - 6.556
     - 3.929
   * - registers
     - 4.728
     - 3.461
     - 16.555
     - 6.022
   * - combinational logic
     - 1.958
     - 1.970
     - 1.672
     - 1.541
   * - SRAM macros
     - 2.969
     - 2.968
     - 3.587
     - 3.587
   * - level
     - 11.881
     - 10.233 (-13.9%)
     - 75.894 with the partitions
     - 56.011 with the partitions (-26.2%)

.. list-table:: The three largest units (mW), release 1.1 and 1.2
   :header-rows: 1

   * - Level
     - Release 1.1
     - Release 1.2
   * - ``packet_core``
     - ``u_fetch`` 2.959 (its instruction RAM 2.354), ``u_event_unit`` 1.523,
       ``u_lsu`` 1.140; the clock network 2.121
     - ``u_fetch`` 2.948, ``u_regfile`` 1.156, ``u_lsu`` 1.140; the clock
       network 1.730; ``u_event_unit`` 0.677, ``u_mac_port`` 0.402
   * - ``balaguer_rte``
     - ``u_timer`` 7.395, ``u_bridge`` 6.113, ``u_crossbar`` 5.862; the clock
       network 6.549
     - ``u_crossbar`` 5.677, ``u_bridge`` 1.834, ``u_timer`` 1.311; the clock
       network 3.830

By change, from the units that each one touches:

.. list-table::
   :header-rows: 1

   * - Change
     - Saving on the workload
   * - Inferred gates and the masks in enable form (partition)
     - ``u_event_unit`` 0.85 mW, ``u_mac_port`` 0.31, ``u_shm_queue`` 0.12,
       and 0.39 in the clock network: 1.65 mW a partition, 6.59 mW for the
       four
   * - Timer gates (top)
     - ``u_timer`` 6.08 mW
   * - FIFO gates (top)
     - ``u_bridge`` 4.28 mW
   * - Both top changes, in the top's clock network
     - 2.72 mW

The top now has 57 gates holding 2,558 of its 3,665 registers, and the
partition 93 gates. The 2-bit response FIFO has none (R27). The gated
registers also lost their hold multiplexers: the partition has 15,674 cells
at synthesis (16,111 on release 1.1) and the top 10,043 (15,377). Setup and
hold held at both levels (so-pc-09: +0.630 ns and +0.077 ns; so-top-10:
+0.221 ns and +0.053 ns), and the partition's routed utilization is 51.55%.

The largest registers still behind no gate at the top::

    unit                    registers     mW  data changes per cycle  idle  enabled
    u_bridge                      342  1.631                  0.0073    25      267
    u_crossbar                    206  1.302                  0.1798    11        0
    u_axi_slave                   214  0.864                  0.0012    70      214
    u_timer                       100  0.510                  0.0201    84       33

What failed on the way
----------------------

* The proposal also rewrote the host port's and MAC port's input registers
  with an enable, so that synthesis would gate them. The review showed that
  the gate's delay would cost hold at the partition's worst hold endpoints
  (R26), so they were left out before any RTL was written.
* Sign-off's gate-level runs from random starts failed the timer run
  (``disabled capture 2 holds 3886709668298605831``): a register behind a
  closed gate saw no clock edge in reset, and the simulation, which starts
  with the reset already low, saw no reset edge. The timer's gates now open
  in reset (8cb4717), as the inferred ones already did.
* Sign-off's reader of the RTL stopped on the FIFO storage as written first,
  an unpacked array with one write clock per word (``$mem_v2``). It is now a
  packed array (dfc91af).
* The first whole run from a clean checkout (commit 850dfed) signed off the
  partition and failed the top on two bank address pins at 0.619 ns against
  their 0.595 ns slew limit. The routed repair had rerouted their net round
  congestion. A second routed repair from its own extraction now mends such
  nets (07bad06). The same run's four-state reset check failed too: from three
  of eight random starts ``scan_out`` read 0x001510 where the X start read 0,
  because two partition chains ended on context mask flops that now sit
  behind inferred gates, and a simulation that starts in reset gave them no
  edge at all. Chains now end on ungated flops that the reset clears
  (be1614e). A second whole run (84ddbe9) was stopped when that was found.

Not done or not checked
-----------------------

* The instruction register's gate stays open while a core idles. Closing it
  then needs a new term in that gate's enable, a change of its own with its
  own review, and it was left out since the targets were met without it.
* Upsized cells with slack were not resized, and the clock trees' buffer
  sizes were not changed.
* The banks draw 0.88 to 0.92 mW each at 1.2 to 1.8% enable duty. The
  breakdown gives no split by pin, so what they draw between accesses was not
  traced.
* Read and write duty of each SRAM are bounds, since only each pin's own
  probability is known.
* Cells without a hierarchical name (1.97 mW in the partition) are counted
  with the unit they drive, which is a heuristic.
