st-01: release 1.2's layouts timed at 8.0 ns, and the layouts closed there
==========================================================================

The 125 MHz grade runs the core clock at 8.0 ns in func mode, against 8.51 ns
for the 117.5 MHz grade, with every other constraint unchanged. Before
changing anything we timed release 1.2's routed layouts (clean sign-off build
of ``f7b22aa``, the out folders of so-pc-09 and so-top-10) at 8.0 ns:

- sign-off's timing checks on the new 125 MHz configurations
  (``signoff run ... --only timing``), both levels;
- ``make check-flat-timing`` with ``CORE_PERIOD=8.0``, both modes, on
  sign-off's parasitics;
- ``make slack-classes`` (``SLACK_MARGIN=0.3``), which lists every setup
  endpoint of the flat design within 0.3 ns of failing at the slow corner,
  sorts it into a class by its start and end, and splits the worst path of
  each class into clock arrivals, cell delay, wire delay and the SRAM's own
  clock-to-output. "Cell" is the delay of the cell arcs, which includes the
  effect of the wire's load on its driver; "wire" is the delay of the nets
  themselves; "wire um" adds the Manhattan distance of each driver to its
  load, and "reach" is the distance from start to end register.

What fails
----------

Exactly one endpoint fails, at the top. Everything else passes, shift mode
and hold included (hold does not depend on the period)::

    packet_core_125mhz  PASS  slack  setup +0.120 ns, hold +0.077 ns
    balaguer_rte_125mhz FAIL  slack  fail setup/func/slow_1p08V_125C: -0.28861 ns (at least 0),
        u_crossbar.c3_word[3]$_DFF_P_/Q to u_window.rdata[32]$_DFFE_PP_/D; 1 of 8419 endpoints miss
    flat func slow setup: failing endpoints 1, TNS -0.289 ns

.. list-table:: Setup endpoints within 0.3 ns of failing at 8.0 ns, release 1.2 layouts, slow corner
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ns)
     - TNS (ns)
     - Skew (ns)
     - Cell (ns)
     - Wire (ns)
     - SRAM (ns)
     - Stages
     - Wire (um)
   * - register window read (``u_crossbar.c3_word`` to ``u_window.rdata``)
     - 1
     - 1
     - -0.289
     - -0.289
     - -0.293
     - 7.302
     - 0.183
     -
     - 12
     - 1,958
   * - other top paths (``u_crossbar.c2_source`` to ``u_timer.byte_full``)
     - 5
     - 0
     - +0.003
     - 0
     - -0.289
     - 7.142
     - 0.115
     -
     - 12
     - 2,034
   * - crossbar return (``u_crossbar.c4_window`` to ``return_low``)
     - 4
     - 0
     - +0.019
     - 0
     - -0.178
     - 6.931
     - 0.082
     -
     - 14
     - 1,230
   * - inside a partition
     - 208
     - 0
     - +0.120
     - 0
     - -0.269
     - 7.114
     - 0.033
     -
     - 27
     - 659
   * - into a partition's SRAM
     - 4
     - 0
     - +0.214
     - 0
     - -0.269
     - 6.973
     - 0.084
     -
     - 38
     - 2,341
   * - top into a partition (``u_bridge.core_run`` to ``evt_q``)
     - 1
     - 0
     - +0.224
     - 0
     - -0.167
     - 6.796
     - 0.287
     -
     - 11
     - 3,113
   * - out of a partition's instruction RAM
     - 4
     - 0
     - +0.285
     - 0
     - +0.010
     - 7.141
     - 0.017
     - 6.748
     - 2
     - 621

Skew is the capture register's clock arrival less the launch register's; a
negative skew costs setup time.

Where the time goes
-------------------

The failing path is the register window's read decode: the word number in
``c3_word`` selects one of the window's 32 words into ``u_window.rdata``. It
runs only 307 um from start to end, yet its wire adds up to 1,958 um, because
the decode fans out to all 64 bits of every word. Its time is almost all cell
delay on weak drivers with long loads::

     5  182.4730    1.1525    0.9580    4.3593 ^ rebuffer2501/X (sg13g2_buf_1)
     1   79.6469    1.4451    1.3410    6.9747 v _09127_/Y (sg13g2_nand4_1)
     1   84.3857    1.1149    1.1553    8.8883 ^ _09154_/Y (sg13g2_a22oi_1)

Three cells of drive 1 carry 80 to 180 fF each and take 3.45 ns between them.
The flow never sized them, because it closed the layout at 8.51 ns: release
1.2's flow read +0.781 ns on this level at global route and +0.221 ns at the
end, after detailed routing had added the real wire, and a positive slack
gives the routed repair nothing to do. The clock skew of -0.29 ns on this and
the next top paths is the usual difference between the top's register
branches; it does not grow at 8.0 ns. No class is limited by wire delay
across the die or by an SRAM: the crossbar return path runs 503 um and has
0.08 ns of wire, and the one SRAM path near the limit (the instruction RAM's
6.75 ns clock-to-output at the slow corner) passes by +0.285 ns.

The fix
-------

The flow closes the layout at 8.0 ns: the SDC's own flow mode takes the 125
MHz grade's period, so synthesis, placement, the tree's repair and both routed
repairs work to it. Nothing else changed. The floorplans, the pin order,
uncertainty, derates and the routed repair's margins are as in release 1.2.
The gain shows at global route already, before detailed routing:

.. list-table:: Flow's own setup slack, slow corner (ns)
   :header-rows: 1

   * - Level, stage
     - Release 1.2, flow at 8.51 ns
     - Same, less 0.51 ns
     - Flow at 8.0 ns (g1)
   * - ``packet_core``, global route
     - +0.674
     - +0.164
     - +0.516
   * - ``packet_core``, final
     - +0.630
     - +0.120
     - +0.483
   * - ``balaguer_rte``, global route
     - +0.781
     - +0.271
     - +0.429
   * - ``balaguer_rte``, final
     - +0.221
     - -0.289
     - +0.432

The layouts of this flow (build g1, commit ``4ec4a27``), timed by sign-off at
8.0 ns and flat:

.. list-table:: At 8.0 ns, slow-corner setup and fast-corner hold (ns)
   :header-rows: 1

   * - Check
     - Release 1.2 layouts
     - Closed at 8.0 ns (g1)
   * - ``packet_core_125mhz`` setup, hold
     - +0.120, +0.077
     - +0.484, +0.062
   * - ``balaguer_rte_125mhz`` setup, hold
     - -0.289, +0.053
     - +0.492, +0.056
   * - flat, func mode, setup, hold
     - -0.289, +0.053
     - +0.484, +0.055
   * - flat, endpoints failing
     - 1
     - 0

At 8.51 ns the g1 partition reads +0.994 ns of setup and 10.282 mW on the
workload (so-pc-09: +0.630 ns, 10.233 mW). On g1 no setup endpoint lies
within 0.48 ns of failing. The nearest classes are inside the partitions
(604 endpoints within 0.8 ns, worst +0.484 ns), the partitions' SRAM pins
(+0.499 in, +0.522 out) and the bank outputs (+0.699 ns, where the bank's own
clock-to-output is 6.81 ns of the 8.0 ns).

The study script was seen to fail on a class table with a wrong header and
on one whose classes did not match its path reports.
