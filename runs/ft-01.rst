Flat timing on sign-off's parasitics
====================================

The flat-timing check (``make check-flat-timing``) times the top with the four
``packet_core`` copies linked in as their routed netlists, in both modes at the
slow and fast corners, one session each. Until this run it read the flow's own
extraction, ``final_slow.spef`` and ``final_fast.spef`` of each level. At the
top it read +0.707 ns of setup slack where the top's sign-off reads +0.205 ns,
so it did not show what the chip will see. The layouts timed here were built by
the flow from commit fcd886e.

Cause
-----

The flow writes both corner files from one extraction with the kit's nominal
rules, so they are the same file. Sign-off extracts afresh. Its slow file scales
capacitance by 1.12 and its fast file by 0.88 (``*C_UNIT 1.12 PF``), and its
extraction holds far more resistance than the flow's:

===========================  ==========  ==============  ==============
SPEF                         Nets        Capacitance     Resistance
===========================  ==========  ==============  ==============
packet_core, flow            19,383      198.7 pF        876 kohm
packet_core, sign-off typ    19,383      196.1 pF        3,790 kohm
balaguer_rte, flow           22,124      416.1 pF        1,375 kohm
balaguer_rte, sign-off typ   22,093      406.8 pF        4,674 kohm
===========================  ==========  ==============  ==============

The top's worst path (``u_crossbar.c4_upper`` to ``u_crossbar.return_low[27]``)
runs through single-drive gates with stage delays of 1.4 to 1.7 ns, so it moves
most: +0.707 ns on the flow's files, +0.205 ns on sign-off's. With sign-off's
files, flat timing agrees to the picosecond with the top's own sign-off for
paths inside the top (+0.205 ns setup, +0.067 ns hold), and to 1 ps with the
partition's own sign-off for register paths inside the partition (+0.553 ns
setup, +0.098 ns hold at the fast corner).

Fix
---

From commit 4678bfc (make rule in 372a3b4), the check reads ``layout/final.v``
and ``parasitics/CORNER.spef`` from sign-off's out folder of each level, links
the top, and reads the partition's SPEF with ``-path`` for each of the four
instances. The SDC is the top's own
(``constraints/balaguer_rte.sdc``) in the session's mode, so the derates and
uncertainties are those of sign-off. The SPEF is read again after the SDC,
because a ``set_load`` after the timer has computed arrivals is only taken in by
a fresh read. The out folders are make variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_PARTITION_OUT``
     - ``build/signoff/packet_core``
   * - ``FLAT_TOP_OUT``
     - ``build/signoff/balaguer_rte``
   * - ``FLAT_SDC``
     - ``constraints/balaguer_rte.sdc``

For each check it reports the worst path of four groups: inside the
partition (each copy queried on its own), inside the top, top register to
partition register and partition register to top register. It fails on
negative slack in any group or at any other endpoint, on a group with no path,
on a missing or empty netlist or SPEF, on a net that is read but has no
parasitics, and on an annotation report it cannot parse. Paths from and to the
top's ports are reported but not judged, as before. Their budgets count from
the mean clock arrival at the registers, which in a flat session takes in the
partitions' registers too.

To get sign-off's parasitics without a whole sign-off, the timing group of each
level was run alone into its own folder::

    signoff run signoff/packet_core.toml --only timing -j 4 --out build/signoff/ft-pc
    signoff run signoff/balaguer_rte.toml --only timing -j 4 --out build/signoff/ft-top
    make check-flat-timing FLAT_PARTITION_OUT=build/signoff/ft-pc FLAT_TOP_OUT=build/signoff/ft-top

The timing group writes ``layout/final.v`` (its netlist export) and
``parasitics/``. The top's run was not refused, because the check of the
partition's verdict (levels) is not in that group. Both ended in
``SIGNOFF PARTIAL`` with every timing check passed (+0.554 ns and +0.205 ns
setup, +0.047 ns and +0.067 ns hold).

Results
-------

"Before" is the flow's extraction, "after" is sign-off's. The old check printed
only the worst of all groups and the port figure::

    flat func slow: 97741 cells, setup WNS 0.707 ns TNS 0.000 ns, hold WNS 0.239 ns TNS 0.000 ns, 0 nets without parasitics
    flat func fast: 97741 cells, setup WNS 5.152 ns TNS 0.000 ns, hold WNS 0.071 ns TNS 0.000 ns, 0 nets without parasitics

so the before column per group comes from the new check run on folders that
link the flow's ``final.v`` and ``final_CORNER.spef``. Its worst of the four
groups equals the old check's figure in every mode and corner. All figures are
slack in ns.

=============  ======================  ========  ========  =======  =======
Mode, corner   Group                   Setup,    Setup,    Hold,    Hold,
                                       before    after     before   after
=============  ======================  ========  ========  =======  =======
func, slow     Inside partition        +0.804    +0.553    +0.378   +0.386
func, slow     Inside top              +0.707    +0.205    +0.239   +0.235
func, slow     Top to partition        +1.091    +0.787    +0.962   +0.966
func, slow     Partition to top        +2.256    +1.836    +0.701   +0.752
func, slow     Top ports, not judged   +1.246    +1.121    +0.179   +0.185
func, fast     Inside partition        +5.152    +5.185    +0.137   +0.098
func, fast     Inside top              +5.239    +5.369    +0.071   +0.067
func, fast     Top to partition        +5.270    +5.323    +0.350   +0.312
func, fast     Partition to top        +5.773    +5.802    +0.250   +0.253
func, fast     Top ports, not judged   +2.962    +2.954    +0.020   +0.010
shift, slow    Inside partition        +32.254   +32.003   +0.393   +0.386
shift, slow    Inside top              +32.157   +31.655   +0.239   +0.235
shift, slow    Top to partition        +32.541   +32.238   +0.962   +0.966
shift, slow    Partition to top        +33.706   +33.286   +0.701   +0.752
shift, slow    Top ports, not judged   +23.978   +23.844   +0.179   +0.185
shift, fast    Inside partition        +36.623   +36.646   +0.137   +0.130
shift, fast    Inside top              +36.688   +36.819   +0.071   +0.067
shift, fast    Top to partition        +36.720   +36.773   +0.350   +0.312
shift, fast    Partition to top        +37.223   +37.252   +0.250   +0.253
shift, fast    Top ports, not judged   +27.311   +27.347   +0.020   +0.010
=============  ======================  ========  ========  =======  =======

No endpoint fails in any session, and every read net has parasitics. The
after run reads, at the slow corner in func mode::

    flat func slow setup partition           +0.553 ns  u_core1/u_fetch.insn[28]$_DFF_P_/Q -> u_core1/u_event_unit.ctx_sel[0]$_DFFE_PN0P_/D
    flat func slow setup top                 +0.205 ns  u_crossbar.c4_upper$_DFF_P_/Q -> u_crossbar.return_low[27]$_DFF_P_/D
    flat func slow setup top_to_partition    +0.787 ns  u_crossbar.slot[0]$_DFF_PP1_/Q -> u_core0/u_event_unit.wakeable_q[1]$_DFF_PN0_/D
    flat func slow setup partition_to_top    +1.836 ns  u_core0/u_host_port.host_rdata[30]$_DFF_P_/Q -> u_bridge.u_engine.slot_wdata[30]$_DFFE_PP0P_/D
    flat func slow: 97741 cells, 0 nets without parasitics, PASS

Flat timing against the top's sign-off
--------------------------------------

The top's sign-off times each ``packet_core`` by its Liberty abstract
(``build/flow/packet_core/abstract/packet_core_CORNER.lib``). A path into the
partition ends at the pin with the abstract's setup or hold arc, and a path out
of it starts at the clock pin with the abstract's clock-to-output arc, which
holds the partition's own clock insertion. The table gives the worst paths
across the boundary each way, from the top's sign-off and from flat timing. The
sign-off figures are those of its own endpoint report, except for
``host_rdata[30]``, whose endpoint sign-off lists with a path inside the top
(+1.509 ns). That one and the breakdowns below come from our own session on the
top's netlist and the abstract, which gives sign-off's figures to within 2 ps.
The flat figures are the worst path through the named pin, in sessions set up
as the check's.

=========================================================  =============  =========  ==========  ==========
Path (through the partition pin)                           Check          Sign-off   Flat,       Flat,
                                                                                     before      after
=========================================================  =============  =========  ==========  ==========
``u_crossbar.slot[0]`` to ``u_core0/shm_grant``            setup, slow    +0.784     +1.091      +0.787
``u_bridge.core_run`` to ``u_core0/evt_in[20]``            setup, slow    +1.986     +2.384      +2.016
``u_core0/host_halted`` to ``u_r_fifo.storage[0][57]``     setup, slow    +2.050     +2.256      +1.962
``u_core0/host_rdata[30]`` to ``slot_wdata[30]``           setup, slow    +1.911     +2.437      +1.836
``u_core2/shm_req_strb[2]`` to ``u_crossbar.pin_mask[6]``  hold, fast     +0.231     +0.250      +0.253
``u_events.rising[4]`` to ``u_core3/evt_in[4]``            hold, fast     +0.338     +0.351      +0.312
``u_engine.ram_wdata[24]`` to ``u_core3/host_wdata[24]``   hold, fast     +0.343     +0.350      +0.318
=========================================================  =============  =========  ==========  ==========

Into the partition at setup, the abstract is close or slightly pessimistic (3
and 30 ps). For ``shm_grant`` both views have the data at the pin at 6.178 ns
and the capture clock at ``u_core0/core_clk`` at 9.033 ns. The abstract's setup
arc is 1.852 ns. Flat, the data needs 2.596 ns more to reach
``u_event_unit.wakeable_q[1]``, the setup time is 0.352 ns, and the clock takes
1.101 ns inside the partition to reach that register, which comes to 1.847 ns.
Sign-off's wires slow the data and the capture clock alike, and the two nearly
cancel.

Out of the partition at setup, the abstract is 75 to 88 ps optimistic, because
the clock inside the partition and the data add up. For ``host_halted``, the
clock reaches ``u_core0/core_clk`` at 0.578 ns in both views. The abstract's arc
puts the output at the pin at 2.698 ns. Flat, the clock takes 1.209 ns inside
the partition to reach ``u_host_port.halted`` (at 1.787 ns), clock to Q is
0.386 ns, and the output buffer switches at 2.781 ns, 83 ps later. Required time
is 9.863 ns in both, so the slack drops from +2.048 ns to +1.962 ns.
``host_rdata[30]`` is the same case. Its arc is 2.459 ns, against 1.217 ns of
clock, 0.433 ns to Q and 0.873 ns in the output buffer flat (64 ps more), and
the top's first gate takes 13 ps more.

At hold the abstract errs both ways, by 22 to 26 ps. Out of ``u_core2`` it is
pessimistic. Its early arc puts ``shm_req_strb[2]`` at the pin at 1.085 ns,
while flat the clock takes 0.479 ns inside the partition and the output buffer
switches at 1.106 ns. Into ``u_core3`` it is optimistic. The hold arc at
``evt_in[4]`` is 0.272 ns, while flat the clock takes 0.523 ns inside the
partition, the hold time is -0.092 ns and the data spends 0.133 ns in an input
buffer and a hold buffer, which comes to 0.298 ns.

We checked the cause directly. Written again in a scratch folder with the
flow's own commands, the partition's views give the same top figures on all
seven paths as the committed ones (the slow view matches to 10 fs). Written
instead from sign-off's partition netlist and SPEF, and used with sign-off's
top SPEF, they give the flat figure to within 4 ps on every path (+0.788,
+2.017, +1.962, +1.832, +0.253, +0.312 and +0.318 ns). The abstract model itself
holds, and the difference comes only from the extraction it was characterized
on. None of these paths comes near zero. In both views the worst setup slack at
the slow corner and the worst hold slack at the fast corner lie inside the top.

Bad inputs
----------

A partition folder without the fast SPEF (slow files only) fails both fast
sessions::

    flat func fast: FAIL, no build/ft-scratch/bad-pc/parasitics/fast_*.spef
    flat shift fast: FAIL, no build/ft-scratch/bad-pc/parasitics/fast_*.spef
    flat timing: FAIL

A copy of the top's SDC with the core period cut from 8.51 ns to 8.20 ns,
passed as ``FLAT_SDC``, fails at the slow corner in func mode::

    flat func slow setup top                 -0.105 ns  u_crossbar.c4_upper$_DFF_P_/Q -> u_crossbar.return_low[27]$_DFF_P_/D
    flat func slow setup: failing endpoints 1, TNS -0.105 ns
    flat func slow: 97741 cells, 0 nets without parasitics, FAIL
    flat timing: FAIL

With the default folders, which only a whole ``make signoff`` writes and which
do not exist yet, every session fails on the top's netlist, for example
``flat func slow: FAIL, no build/signoff/balaguer_rte/layout/final.v``.

Not checked
-----------

The check does not prove that sign-off's out folders belong to the layouts
under ``build/flow``. It times whatever the folders hold. The typical corner is
not timed. The cell and SRAM Liberty files are the flow's, and sign-off reads
its own copy of the 512x64 SRAM view, which differs only in how one
``max_capacitance`` is written. A whole ``make signoff`` was not run, so the
check has not yet been run on the default folders.
