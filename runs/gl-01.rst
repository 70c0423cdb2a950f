Latency run on the routed netlists
==================================

Run gl-01 is the bench's latency run (``+test=latency``) on the flat routed
netlist. The top's ``final.v`` was read with its four ``packet_core``
instances taken from the partition's ``final.v``, the kit's functional models
of the 12 SRAM macros and the kit's cell models. The bench holds ``scan_en``
and ``test_mode`` at 0. The command was ``make check-netlist-latency``, which
runs the simulator named in tools/ from an X start and then from two random
two-state starts (seeds 1 and 2), as the reset-X check starts its netlist
runs. Every start must end with the bench's pass verdict and no error, print
the latency FIGURE line with at most 6 cycles, and compare every shared-memory
word with the model.

The netlists were those in build/flow that the flow wrote at 09:49 and 09:51.
Every input hash in the stages' stamps matches commit 0b8cebb, and none of
those inputs changed up to fcd886e, so their RTL is that of the frozen commit
89cffb8. The bench was that of commit 0c6c4b2, unchanged since 0b8cebb, with
the word counter added.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Written
     - SHA-256 (first 12)
   * - packet_core
     - build/flow/packet_core/final.v
     - 2026-12-20 09:49:27
     - 7fcdf43f22a1
   * - balaguer_rte
     - build/flow/balaguer_rte/final.v
     - 2026-12-20 09:51:09
     - e26b7b32e13d

Results
-------

::

    FIGURE shm_load_latency_cycles 6
    netlist latency: X start: PASS (WORDS compared 8192, distinct 2048 of 2048, stray beats 0, 36.96 s, 316 MB, build/checks/netlist_latency/x.log)
    FIGURE shm_load_latency_cycles 6
    netlist latency: random start 1: PASS (WORDS compared 8192, distinct 2048 of 2048, stray beats 0, 50.03 s, 2147 MB, build/checks/netlist_latency/1.log)
    FIGURE shm_load_latency_cycles 6
    netlist latency: random start 2: PASS (WORDS compared 8192, distinct 2048 of 2048, stray beats 0, 47.77 s, 2037 MB, build/checks/netlist_latency/2.log)

.. list-table::
   :header-rows: 1

   * - Start
     - Cell models
     - Load latency (cycles)
     - Words compared
     - Distinct words
     - Time (s)
     - Peak memory (MB)
   * - X
     - kit's Verilog
     - 6
     - 8192
     - 2048 of 2048
     - 37.0
     - 316
   * - random, seed 1
     - from the kit's Liberty
     - 6
     - 8192
     - 2048 of 2048
     - 50.0
     - 2147
   * - random, seed 2
     - from the kit's Liberty
     - 6
     - 8192
     - 2048 of 2048
     - 47.8
     - 2037

The whole target took 135 s on 4 threads. An earlier run of the target on the
same netlists and bench gave the same figures, in 31 to 57 s a start.

Counting the words
------------------

The bench compares what the host reads back with the model in
``host_compare``, which is the only reader with AXI ID 7 in this run. A
counter bound into the bench (``shm_read_count``) follows those bursts and
marks each shared-memory word that comes back. It counted 8192 compared reads,
the four passes of 2048 words, covering all 2048 words, and no beat outside the
shared memory. The target fails unless all 2048 words are covered.

The cores' reads are checked another way. After the host fill each core reads
all 4096 32-bit words and the bench compares the core's signature with the
model's. For this fill the model's signature is 0x00000000, the same as that of
a memory of zeros (we computed both with the reference model). A core whose
reads go wrong in a regular pattern can therefore still match, and on the bad
netlist below all four did. That fault was caught by the host's read-back of
the core write passes. The fill or the signature should change before this
part of the run can be counted as a check of the cores' reads. We left the
latency run as it is.

Bad input
---------

We copied the top's netlist and drove pin ``A_ADDR[1]`` of the bank 0 macro
(``u_crossbar.g_bank[0].u_bank.u_macro``) from the net of ``A_ADDR[0]``.
Swapping two address pins of one macro only reorders its rows, which cannot be
seen at the ports, so we tied one bit to another instead. That folds half of
bank 0's 512 rows onto the other half. Every start failed::

    memory after core write pass 0: 256 words differ in all
    memory after core write pass 1: 256 words differ in all
    memory after core write pass 2: 256 words differ in all
    memory after core write pass 3: 256 words differ in all
    FIGURE shm_load_latency_cycles 6
    netlist latency: X start: FAIL, exit 1, mismatch with the model (WORDS compared 8192, distinct 2048 of 2048, stray beats 0, 41.09 s, 350 MB, build/netlist-sim-scratch/bad-run/x.log)
    netlist latency: random start 1: FAIL, exit 1, mismatch with the model (WORDS compared 8192, distinct 2048 of 2048, stray beats 0, 59.52 s, 2011 MB, build/netlist-sim-scratch/bad-run/1.log)
    netlist latency: random start 2: FAIL, exit 1, mismatch with the model (WORDS compared 8192, distinct 2048 of 2048, stray beats 0, 55.35 s, 2076 MB, build/netlist-sim-scratch/bad-run/2.log)

The target also failed on a partition netlist that was not there, on a
time-out set to 15 s, and on a latency limit lowered to 5 cycles::

    netlist latency: build/netlist-sim-scratch/none/final.v is missing: FAIL
    netlist latency: X start: FAIL, time-out after 15 s, no verdict, not every word compared (WORDS missing, 15.04 s, 315 MB, build/netlist-sim-scratch/timeout-run/x.log)
    netlist latency: X start: FAIL, latency 6 over 5 cycles (WORDS compared 8192, distinct 2048 of 2048, stray beats 0, 32.44 s, 332 MB, build/netlist-sim-scratch/limit-run/x.log)

Not covered
-----------

The random starts use cell models made from the kit's Liberty functions, as
the reset-X check does. On the kit's Verilog models a random two-state start
printed the FIGURE line and then had not finished after 30 minutes (its faster
form was stopped at 25 minutes, holding 10.9 GB). The run is functional only,
with zero delays and no timing checks. Verilator was not needed as a stand-in,
since the simulator ran every start.
