Whole runs on the layout of the per-context timer registers
===========================================================

Runs so-pc-04 and so-top-05 were whole sign-off runs of both levels
(``signoff run signoff/LEVEL.toml -j 6``) on the layout that the flow built at
commit 0b8cebb. That commit adds the partition port ``shm_req_ctx`` and the
per-context shadow and staging registers of the timer, and holds register-port
writes to DB_REQ and RUN during a core reset. The runs were started from a
clean copy of that commit, so that bench edits in the working tree could not
reach them, and that copy had no locked limits beside it, so ``lock`` reads
N/A in both. They were meant to show the layout's state while the bench caught
up with the new register-port rule.

Every layout, timing, structure, equivalence and power check passed at both
levels, and the top's DRC was clean for the first time on a layout with the
partitions' current abstract. The runs failed only where the bench was stale
or a record was missing:

::

    packet_core  PASS  lvs      11 of 11 items passed, 351 s
                 PASS  slack    42 of 42 items passed, 620 s
                 PASS  drc      3 of 3 items passed, 1261 s
                 FAIL  bench    14 of 15 items passed
                       fail run/test=protocol: ... reg port: no ack for 0x04
                 FAIL  record   fail wire_length_um: 1.2693e+06, recorded as 1.3158e+06
    balaguer_rte PASS  slack    48 of 48 items passed
                 PASS  ir       2 of 2 items passed
                 PASS  drc      3 of 3 items passed, 2329 s
                 FAIL  lvs      fail pending/inside/packet_core: nothing fails under the pending row
                 FAIL  levels   fail packet_core: .../so-pc-04/report.json says FAIL

The protocol run still expected a DB_REQ write during a core reset to be
acknowledged at once; it now waits for the reset to end, and the run checks
that. The top's LVS row in signoff/pending was stale, since the top's LVS
passed with the partition as a black box that its own run had passed, and the
row is removed. The partition's recorded wire length came from the layout
before the new port, and the next recorded run replaces it.

.. list-table::
   :header-rows: 1

   * - Figure
     - packet_core (so-pc-04)
     - balaguer_rte (so-top-05)
   * - Setup slack, slow corner
     - +0.554 ns
     - +0.205 ns
   * - Hold slack, fast corner
     - +0.047 ns
     - +0.067 ns
   * - Cells at synthesis
     - 16,111
     - 15,387
   * - Utilization, routed
     - 51.9%
     -
   * - Power
     - 11.87 mW
     - 75.83 mW
   * - DRC, LVS
     - clean, clean
     - clean, clean

The top's synthesis grew from 13,008 to 15,387 cells with the 24 shadow and
staging registers of 32 bits that replace the 8 of one per core.

Run so-top-04 had been started on the layout of commit babcd17 before the RTL
changed. The sources changed under it, so its RTL equivalence and macro view
checks compared the new RTL with the old netlist and failed. It was stopped in
DRC. Its LVS passed with the partition as a black box, which first showed that
the pending LVS row was stale.

Own checks on the same layouts
------------------------------

Run chk-01 ran the project's own checks on these layouts (``make check-layout
check-scan-packet_core check-scan-balaguer_rte check-reset-x`` and the SRAM pin
checks). Two of them failed on faults of their own:

::

    FAIL scan_chain             scan_in[18] to no output: 274 flops on core_clk
    FAIL scan_cover             3172 of 3560 scan flops in chains
    rtl/cycle_timer.sv:49: error: NUM_PCS is not declared

The floorplan check's chain tracer followed only buffers and inverters, and
hold repair had put delay cells on chain 18; the scan shift simulation of the
same netlist shifted all 22 chains. The reset-X check built the top with the
partition's netlist and dropped the core package along with the partition's
RTL, which the timer now imports. With both fixed (commits 50ee4ef and
d576793), every own check passed.
