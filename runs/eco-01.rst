eco-01: the instruction register gate as a functional ECO on release 1.4
=========================================================================

Release 1.5 adds one term to the enable of the instruction register's clock
gate (the specification, section The instruction register's gate). The
partition's layout is release 1.4's routed database with a patch, and the
top's layout is release 1.4's. This record covers the patch as the clean
sign-off of release 1.5 built it (runs so-pc-12, so-pc125-03, so-top-14 and
so-top125-04, record so-top-14).

The start
---------

``make signoff`` extracted commit ``961a991`` into ``build/start`` and ran its
own flow there at 8 threads. Both rebuilt layouts carry the checksums that
release 1.4's views name::

    flow: start packet_core layout sha256 5e1bca76d5e7ca052bcd00cf772898b0480a1b8bf451f2fd488ed8968fd3049f, as its views name it
    flow: start balaguer_rte layout sha256 b464c4292f3e7556dbedb6d6ff63b387724795c560e8a7b4efb72414c4d94457, as its views name it

The cone that changed
---------------------

The patch script compared the new RTL's synthesis with release 1.4's,
endpoint by endpoint, and found one endpoint changed, the gate's enable pin.
The first synthesis of the new RTL had also put a new clock gate on X's valid
bit and context, which release 1.4's layout has ungated. The script stopped
on it (``cut points differ between the syntheses: added
[('clockgate$_42', ...)]``), and synthesis now leaves those three flops
ungated (finding R38). The script's report on the clean build::

    endpoints changed: 1
      u_fetch.u_hold_gate/u_cell/GATE: was net6332, now eco_net__06988_ (new net)
    cells added: 2
      eco__20231_ sg13g2_inv_1 (new synthesis: _20231_) A=u_host_port.stage2_instruction Y=eco_net__06987_
      eco__20232_ sg13g2_a21oi_1 (new synthesis: _20232_) A1=eco_net__06987_ A2=_04474_ B1=_07115_ Y=eco_net__06988_
    cells removed as dead: 1
      rebuffer6336 sg13g2_buf_1
    endpoints where the start layout differs from its synthesis (kept as laid): 45
    endpoints of the patched layout that differ from the new synthesis: 0

The new cone is ``~stall & (fetch_on | stage2_instruction)`` in two cells. The
script found the other two terms already in the layout: ``_04474_`` is the
output of an OR of ``draining`` and the buffered ``halted`` (that is,
``~fetch_on``), and ``_07115_`` is the stall. The old enable came from
``rebuffer6336``, a buffer whose only load was the gate, so it was swept. The
45 endpoints where the start layout differs from its own synthesis are the 41
inferred gates' test enables and the four ``scan_out`` ports, which the scan
stage rewires. The script kept them as laid.

The layout stage
----------------

The ECO stage locked every start cell, placed each new cell at the middle of
the placed cells it joins and legalized the two. It then removed the wires of
the nets whose pins changed and routed them again::

    added: eco__20231_ sg13g2_inv_1 at 496.320 1103.760 um
    added: eco__20232_ sg13g2_a21oi_1 at 421.440 971.460 um
    cells added: 2
    cells removed: 1
    nets routed again: 6 (_04474_, _04640_, _07115_, eco_net__06987_, eco_net__06988_, u_host_port.stage2_instruction)
    antenna rounds: 0, violations left: 0

The router found no violation, and no antenna repair was needed. The whole
patch, from the two netlists to the filled layout, took about 10 seconds.

.. image:: packet_core_eco.png

.. image:: packet_core_eco_detail.png

The pictures show the patched partition and the patch's neighbourhood, with
the two new cells highlighted and their nets in yellow. The instruction RAM is
at the top left. The inverter sits beside ``stage2_instruction``'s flop and
the a21oi near the gate.

Frozen checks
-------------

Sign-off's ``[frozen]`` check compared the patched layout with the start
layout at both grades of the partition (so-pc-12, so-pc125-03)::

    PASS  frozen       9 of 9 items passed
            pass ports: 0 changes
            pass placement: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass layer/TopVia1: 0 changes
            pass layer/TopMetal1: 0 changes
            pass listed: 0 frozen.except names that match no change
    figures: cells_added=2 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=8

Sign-off counts 8 rerouted nets where the stage lists 6. A comparison of the
ROUTED statements in the two DEFs that the check exported gives the same 8:
the stage's 6, ``net6332``, the old enable net, which the patch removed with
the swept buffer, and ``net5424``, a neighbour whose Metal2 jog the router
moved from y = 1108.38 to 1103.76 um beside the new inverter, though the
stage had not removed its wires. The only ``frozen.except`` name is ``rebuffer6336``.
A first trial with Via4 and Metal5 frozen too failed, since the rerouted
nets use Metal5 (``_04474_ (Via4_YX new at 455.52 1030.26)`` and four more),
so only TopVia1 and TopMetal1, the grid's layers, are frozen.

At the top, sign-off refuses a start DEF that equals the final one::

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The top's DEF is release 1.4's byte for byte, so its ``[frozen]`` check starts
from release 1.4's top netlist and keeps ports, netlist, clock tree and
logic, and it passed with 0 changes in each (so-top-14, so-top125-04). ``make check-start-layout`` shows the DEF equal to the
rebuilt start's and to the checksum in release 1.4's views, which covers
placement, pins, pin order and outline. It was seen to fail when given the
partition's DEF as the start.

Slack on the touched paths
--------------------------

``make eco-slack`` times the start layout and the patched one with the
flow's own SDC and extraction, to the moved endpoint and through each start
net that the new cells read (ns):

.. list-table::
   :header-rows: 1

   * - Point
     - Period
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - to ``u_fetch.u_hold_gate/u_cell/GATE``
     - 8.51
     - +1.639
     - +1.212
     - +0.521
     - +0.618
   * -
     - 8.0
     - +1.129
     - +0.702
     - +0.521
     - +0.618
   * - through ``u_host_port.stage2_instruction``
     - 8.51
     - +7.514
     - +6.157
     - +0.144
     - +0.150
   * -
     - 8.0
     - +7.004
     - +5.647
     - +0.144
     - +0.150
   * - through ``_04474_`` (``~fetch_on``)
     - 8.51
     - +3.684
     - +3.569
     - +0.422
     - +0.452
   * -
     - 8.0
     - +3.174
     - +3.059
     - +0.422
     - +0.452
   * - through ``_07115_`` (the stall)
     - 8.51
     - +1.306
     - +1.212
     - +0.326
     - +0.342
   * -
     - 8.0
     - +0.796
     - +0.702
     - +0.326
     - +0.342

The enable's setup slack fell by 427 ps, the a21oi and a longer wire to the
gate, and stays 218 ps above the level's worst path at 8.0 ns. No timing
repair was needed, so the patch added no cell beyond the two. Sign-off's
worst slack moved by at most 1.2 ps at either level and grade: the
partition's setup went from +0.994 to +0.995 ns at 8.51 ns (and +0.484 to
+0.485 at 8.0 ns) on the same worst path, ``u_fetch.insn[22]`` to
``u_event_unit.g_pc[2].pc_reg[31]``, whose wires the patch did not touch.
Hold moved by under 0.1 ps, and the top's figures are release 1.4's.

Power
-----

``make power-before-packet_core`` ran release 1.4's own power check and
breakdown in the start tree, and ``make power-breakdown-packet_core`` read
sign-off's runs of release 1.5 (``CORE_PERIOD=8.0`` and ``POWER_GRADE=_125mhz``
for the faster grade). The breakdown's line for the gate, with its 64 flops
and their clock buffers::

    before, 117.5 MHz:  u_fetch.u_hold_gate/u_cell   0.999   0.999   64  0.565
    after,  117.5 MHz:  u_fetch.u_hold_gate/u_cell   0.534   0.534   64  0.333
    before, 125 MHz:    u_fetch.u_hold_gate/u_cell   0.999   0.999   64  0.602
    after,  125 MHz:    u_fetch.u_hold_gate/u_cell   0.548   0.548   64  0.363

.. list-table:: Power on the workload (mW)
   :header-rows: 1

   * - Figure
     - 117.5 MHz, 1.4 / 1.5
     - 125 MHz, 1.4 / 1.5
   * - ``packet_core``, clock network
     - 1.919 / 1.823
     - 2.049 / 1.950
   * - ``packet_core``, registers
     - 3.453 / 3.318
     - 3.734 / 3.595
   * - ``packet_core``, combinational logic
     - 1.944 / 1.944
     - 2.148 / 2.149
   * - ``packet_core``, SRAMs
     - 2.966 / 2.966
     - 3.249 / 3.249
   * - ``packet_core``, total
     - 10.282 / 10.051
     - 11.181 / 10.943
   * - ``balaguer_rte``, with four partitions
     - 56.12 / 55.20
     - 60.44 / 59.49

Record pw-03 put the gate and its flops at 0.57 mW on release 1.1, open in
99.9% of cycles. With a core halted in about 46% of the workload (the cycle
counter's gate, whose enable is ``~halted``, is open in 0.535), the estimate
was about 0.26 mW. The measured saving is 0.231 mW at 117.5 MHz and 0.238 mW
at 125 MHz a partition, and 0.92 and 0.95 mW for the block, all of it in the
clock network and the registers. The block's figure counts each partition at
its own run's figure, so it falls by four times the partition's saving.

What was not checked
--------------------

* The patch script compares functions by simulation from random cut-point
  values, not by proof. Sign-off's ``equiv`` check then proved the patched
  netlist equal to the new synthesis, and ``rtl`` to the RTL, at both grades.
* Scan capture from a loaded state is not simulated (finding R30). Shift
  through every chain is (chk-08).
* The top's ``[frozen]`` check compares netlists only, since sign-off
  refuses a start DEF that equals the final one. The layout kinds rest on
  the own check ``check-start-layout``.
* A core reset at an arbitrary point of the cycle is not simulated
  (finding R32).
