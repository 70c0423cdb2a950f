race-01: a core-RAM access answered OKAY but not performed at its core's start
==============================================================================

A host access to a core's instruction or data RAM that met the RUN write
starting that core could be answered OKAY and not be performed. This record
covers the cause, the repair in the top's host engine, the test that shows
both, and the new layout of both levels that carries the repair (release
1.6).

Cause
-----

The engine decides a core-RAM beat in its host slot S. It read the
partition's ``host_halted`` there and, if high, sent the access as one or two
requests on ``host_req`` (S + 1 and S + 2). The partition takes an access
only if it is still halted when the request reaches its request register,
in S + 2 for the low word. A halted core starts in the cycle after it first
sees ``host_run`` high, unless an access is in that register. A run bit that
rose in S - 1 or S therefore started the core in S or S + 1, and the access
was refused. The partition answers a refused access with the same
``host_rvalid`` pulse and zero data as a write, so the engine could not tell,
and answered OKAY. Writes were lost and reads returned 0 with OKAY.

Repair
------

The engine reads the core-domain run bits as well and keeps them for one
cycle. It serves a beat only if the core is halted in S and its run bit was
clear in S - 1 and S, and answers SLVERR at once otherwise. Under that rule
the partition's run register is low in S and S + 1, so the core cannot start
before the first request is in its request register, which then holds the
start through the second word. Every beat that the engine sends is taken
whole. The change is four flops and a few gates at the top (``97a5192``).
The partition is unchanged.

Test
----

The ``control`` run now sweeps, on every core, a RUN write that sets only
that core's bit from 0 to 12 host cycles after a single-beat access, and up
to 44 after 4-beat bursts: data RAM writes with full, low-half and high-half
strobes, reads of both RAMs, an instruction RAM write, a 4-beat data RAM
write and a 4-beat instruction RAM read. After each trial the core is halted
again and the RAM read back. Every beat must agree with the RAM, a burst
write must be OKAY exactly when all its beats were written, the written
beats must form a run from the first, and both answers must occur for every
kind. On release 1.5's RTL the run fails at both periods::

    start race, core 0, data RAM write at 0x10828, RUN 5 cycles later: answered OKAY, 0 of 1 beats written
    start race, core 0, instruction RAM read at 0x10020, RUN 4 cycles later: beat 0 answered OKAY with 0x0000000000000000, the RAM holds 0x0065222300552023
    start race: faults on cores 0 to 3: 15 17 14 18
    BENCH FAIL

At 8.0 ns the faults on cores 0 to 3 were 19, 13, 17 and 21. With the repair
there is no fault at either period. Answers in the sweep, OKAY / SLVERR
(writes count B responses, reads count beats):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.5, 8.51 ns (faults)
     - Release 1.6, 8.51 ns
     - Release 1.6, 8.0 ns
   * - Data RAM write
     - 44 / 8 (9)
     - 35 / 17
     - 32 / 20
   * - Instruction RAM read
     - 41 / 11 (10)
     - 32 / 20
     - 30 / 22
   * - Data RAM low-half write
     - 42 / 10 (9)
     - 36 / 16
     - 32 / 20
   * - Data RAM high-half write
     - 42 / 10 (4)
     - 34 / 18
     - 32 / 20
   * - Data RAM read
     - 40 / 12 (10)
     - 31 / 21
     - 30 / 22
   * - Instruction RAM write
     - 37 / 15 (6)
     - 34 / 18
     - 32 / 20
   * - Data RAM 4-beat write
     - 16 / 68 (0)
     - 17 / 67
     - 16 / 68
   * - Instruction RAM 4-beat read
     - 156 / 180 (16)
     - 138 / 198
     - 140 / 196

The sweep adds about 2 s to the bench. A design that held the start until
every access in flight had finished would answer OKAY throughout and fail
the test's demand for both answers. The interface specification now states
the engine's rule, which requires the SLVERR answers.

The layout
----------

The repair is in the top, so both levels were laid out again from the RTL
at 8 threads (lay-16a) instead of patching release 1.5's databases. The
partition's RTL and settings are release 1.5's, with X's valid bit and
context left ungated as before. Flow timing at 8.0 ns was +0.499 ns setup
and +0.044 ns hold in the partition, +0.493 and +0.053 ns at the top.

The first clean sign-off, of ``aadf18f``, passed both partition
configurations (so-pc-13, so-pc125-04) and failed both tops on one item,
the antenna check (so-top-15, so-top125-05). Every other check of the tops
passed, the top's mutants at 30 of 30 and 20 of 20::

    FAIL  antenna      0 of 1 items passed, 108 s
            fail nets: 1 nets break an antenna rule: net4865 on Metal4 at u_core3/evt_in[19] (ratio 200.94, at most 200.00)
    SIGNOFF FAIL balaguer_rte (not signed off): 30 passed; failed: antenna; not applicable: frozen, faults, record

The router's own check, on the same database, passed the net at 186.60.
Sign-off's report counts the 25.81 of the Metal2 stub at the partition pin
into the cumulative ratio (25.81 + 147.34 + 27.79 on Metal2 to Metal4), and
the router's leaves it out. The top's first routed repair now runs the
router's antenna repair with a 15% ratio margin and routes the joined nets
again with the stage's other changes (``7934a0e``). It added 19 diodes.
Sign-off's antenna and routing checks then passed on the new layout
(ant-t2), and the partition's layout came out byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Top, flow timing at 8.0 ns
     - Before the margin (aadf18f)
     - With it (8a45934)
   * - Setup
     - +0.493 ns
     - +0.482 ns
   * - Hold
     - +0.053 ns
     - +0.052 ns
   * - Antenna, sign-off
     - 1 net, ratio 200.94
     - none

Sign-off
--------

The clean ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` of ``8a45934``
gave SIGNOFF PASS at all four configurations (so-pc-14, so-pc125-05,
so-top-16, so-top125-06), and every own check passed at both grades
(chk-09)::

    SIGNOFF PASS packet_core: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS packet_core_125mhz: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS balaguer_rte: 31 passed; not applicable: frozen, faults, record
    SIGNOFF PASS balaguer_rte_125mhz: 31 passed; not applicable: frozen, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Setup, partition and top, 117.5 MHz
     - +0.995, +1.002 ns
     - +1.012, +0.991 ns
   * - Setup, partition and top, 125 MHz
     - +0.485, +0.492 ns
     - +0.502, +0.481 ns
   * - Hold, partition and top
     - +0.062, +0.056 ns
     - +0.044, +0.052 ns
   * - Power, partition and block, 117.5 MHz
     - 10.05, 55.20 mW
     - 10.24, 56.31 mW
   * - Power, partition and block, 125 MHz
     - 10.94, 59.49 mW
     - 11.14, 60.67 mW
   * - Cells at synthesis, partition and top
     - 15,816, 10,048
     - 15,816, 10,076
   * - Static IR drop, partition and top, 125 MHz
     - 0.055%, 0.073%
     - 0.080%, 0.096%
   * - Mutants, top
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The top's worst setup path is now inside the engine, from ``ram_core`` to the
read data register ``slot_wdata``, which the repair does not touch. The
partition's hold minimum is an input register of the MAC port at the fast
corner (``mac_in_data[31]``), 18 ps below release 1.5's patched layout and
above the limit.

Not checked: a RUN write that falls inside a burst's beats was swept only
with 4-beat bursts, and only in steps of four host cycles past the first 12.
The port traces of tr-03 compare the RTL, not the netlists.

``signoff run --release`` in the same checkout, with the recorded figures
that ``7f5e8ed`` commits, gave SIGNOFF PASS with the record compared at all
four configurations (rel-pc-16, rel-pc125-16, rel-top-16, rel-top125-16),
the top's mutants again at 30 of 30 and 20 of 20.
