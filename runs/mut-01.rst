Surviving mutants
=================

Run mut-01 answers the six mutants that survived the last sign-off and CI
runs: packet_core 17, 24, 90, 97 and 98, and balaguer_rte 5. Two of them now
fail a bench check, and we proved three equivalent. Mutant 17 is still open.

The scores come from sign-off's mutant check alone
(``signoff run signoff/LEVEL.toml --only mutants``), each run in a clean clone
with its own ``--out`` folder. The runs before were made at commit fcd886e.
The runs after were made at commit 51e5a65, which holds both new checks, and
again at commit 21e93a6, where the core reset enters later (review findings
R16 to R23).

.. list-table::
   :header-rows: 1

   * - Runs
     - Commit
     - packet_core, all
     - packet_core, control
     - balaguer_rte, all
     - balaguer_rte, control
   * - mut-pc-0, mut-top-0
     - fcd886e
     - 28 of 30 (93.3%)
     - 17 of 20 (85.0%)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
   * - mut-pc-2, mut-top-2
     - 51e5a65
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
   * - mut-pc-3, mut-top-3
     - 21e93a6
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 30 of 30 (100%)
     - 20 of 20 (100%)

The partition's survivors after are 17, 24 and 97 at both commits. The top's
only survivor at 51e5a65 was ``host_down_seen`` inverted, which the reset
change's checks catch at 21e93a6.

Mutants 24 and 97 still count as survivors in sign-off's figures, because its
own proof judges the partition's ports alone, under any reset.
balaguer_rte 5 was set aside by sign-off's rule in mut-top-0 and proved
equivalent by sign-off itself in mut-top-2. Its verdict has changed from run
to run with the load on the machine, so we proved it ourselves as well.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - packet_core 90
     - ``take`` stuck at 1 in context 2's term of ``waking``
     - caught by ``+test=contexts``
   * - packet_core 98
     - ``u_host_port.request_q`` never reset
     - caught by ``+test=axi``
   * - balaguer_rte 5
     - ``insn[21]`` stuck at 1 in the ``CSR_CTX_MASK`` item of the CSR read
       mux of ``u_core0``
     - equivalent, proved by the equivalence checker
   * - packet_core 97
     - ``u_shm_queue.shm_req_write`` never reset
     - equivalent, by the four-state reset check and two equivalence proofs
   * - packet_core 24
     - ``u_host_port.stage2_data`` never reset
     - equivalent, by the four-state reset check
   * - packet_core 17
     - instruction RAM ``A_REN`` held at 1
     - open, no proof found

Each mutant was first made by hand in a copy of the RTL under build/mut/, and
never in rtl/.

Mutant 90
---------

The partition's draw puts the stuck term into context 2's copy of the
``waking`` logic, while the stalled-wake check of commit df3a7ae only woke
context 1. The hand-made copy that had caught it before stuck the term in
every context. The firmware ``stalled_wake`` now arms context 2 on wire lines
2 and 3 as well, with a log of its own, and the contexts run repeats the eight
trials for it. With the mutant, context 2 is marked awake and takes its cause
while context 0 is still stalled, so it never sees both lines in one cause::

    stalled wake: core 0 context 2 took both lines in one cause in 0 of 8 trials
    stalled wake: core 0 context 2 never took both lines in one cause, though context 0 was stalled

Unmutated, the cores take both lines in one cause in 2 to 5 of the 8 trials.
Sign-off's runs mut-pc-1 (the same checks before they were committed),
mut-pc-2 and mut-pc-3 list mutant 90 as caught by ``test=contexts``.

Mutant 98 and the cut of a core RAM write
-----------------------------------------

A halted core takes a host access in the cycle after its ``host_req`` and
writes the RAM at the end of that cycle. Each beat of a host write to a core's
RAM makes two 32-bit accesses, ``host_req`` high in the first and second
cycles after the beat's host slot, so the RAM takes the low word at the end of
the second cycle after the slot and the high word at the end of the third.

When ``core_rst_n`` falls, the core domain enters reset just after edge N
after the fall, counting the first rising ``core_clk`` edge after it as edge
1, and every access whose RAM edge comes later is lost. The request registered
at edge N is cleared before it acts. N is 6 since commit d9b0d97 and was 2
before it. The synchronizer adds one edge where the pin falls within its
resolution window before edge 1, so N is 6 or 7. Counting cycles from the
beat's host slot S, with the pin falling in cycle S + k (edge 1 ends it):

.. list-table::
   :header-rows: 1

   * - The pin falls
     - Low word
     - High word
     - At N = 6
   * - k < 3 - N
     - lost
     - lost
     - cycle S - 4 or earlier
   * - k = 3 - N
     - written
     - lost
     - cycle S - 3
   * - k > 3 - N
     - written
     - written
     - cycle S - 2 or later

A beat is left half written exactly when the pin falls N - 3 cycles before
its host slot, which at N = 2 was the cycle after the slot. When N is 7, one
more word may be written. Host slots end at every fifth ``core_clk`` edge
after the release, the first cycle after it being core 0's slot. The words
written are always a run from the start of the burst, only from beats taken
before the host side's cut, and the B response is SLVERR either way.

Mutant 98 keeps ``request_q`` through the reset, so the request registered at
edge N still writes the RAM at edge N + 1, and the cut moves one cycle later.
The axi run now ends with fifteen 16-beat writes to core 0's instruction RAM,
the pin falling after each of the five slots in turn. The bench reads the
words back and checks the run of new words, the beats' handshake times, and
that a half-written beat comes only with the pin after the one slot that the
rule gives. At commit 51e5a65 the two trials with the pin after the host slot
wrote 9 and 11 words and the other thirteen an even number. At commit 21e93a6
one trial leaves a beat half written. With the mutant at that commit::

    core RAM cut, trial 9: pin after the edge ending slot 4, 11 words written
    core RAM cut, trial 9: beat 5 half written, the pin fell after the edge ending slot 4, not slot 0

Sign-off's runs mut-pc-1, mut-pc-2 and mut-pc-3 list mutant 98 as caught by
``test=axi``, and a hand-made copy at each commit fails the same way.

Equivalence proofs
------------------

The equivalence checker compared the netlist that synthesis made from each
hand-made copy with the reference of the unmutated RTL, in functional mode
(``scan_en`` and ``test_mode`` at 0), from two cycles of reset, with registers
free and the RAM macros compared at their pins. Later resets are free inputs,
so the proofs also cover a reset in mid-run. Each kind of job was seen to fail
on a copy that differs.

balaguer_rte 5 only adds ``CSR_CTX_SEL`` (0x7C0) to the addresses that select
the mask, and the earlier ``CSR_CTX_SEL`` item wins. Sign-off's mutated netlist
keeps that order. We wrote the copy as a ``casez`` whose ``CSR_CTX_MASK`` item
has bit 1 as a wildcard, in its own place, and the partition with it was
proved equal to the RTL in 7 s. The same item moved ahead of ``CSR_CTX_SEL``
differs (reads of ``ctx_sel`` return the mask).

packet_core 97 leaves a stale ``shm_req_write`` after a reset, which the port
shows while ``shm_req_valid`` is low. Inside the partition it is read only
behind ``head_valid``, and every push that sets ``head_valid`` loads it. The
partition copy, with ``shm_req_write & shm_req_valid`` compared in place of
``shm_req_write``, was proved equal to the RTL (447 s). Compared unmasked it
differs. Separately, the crossbar with ``core_req_write & core_req_valid`` in
place of ``core_req_write`` was proved equal to the crossbar (27 s), once the
banks' write and read pins are taken as 0 while their enable is low, which is
all the macro reads then. Without that, the only difference is the banks'
``A_WEN`` while idle. The partition's write flag reaches nothing else in the
top, so no port of the top can change.

The four-state reset check ran on copies of the top's RTL with each lost
reset, from the project's root, at both commits (m24 and m97 at 51e5a65, m24n
and m97n at 21e93a6)::

    make check-reset-x-rtl BUILD=build/mut/rx-m24n RESET_X_RTL_LIST=build/mut/rx/m24n/rtl.f
    make check-reset-x-rtl BUILD=build/mut/rx-m97n RESET_X_RTL_LIST=build/mut/rx/m97n/rtl.f

All four pass, with the X start and all eight random starts giving the same
samples::

    reset x: rtl, X start: PASS (740 samples, 0 s, build/mut/rx-m24n/checks/reset_x/rtl/x.log)
    reset x: rtl, random start 8: PASS (740 samples, 1 s, build/mut/rx-m24n/checks/reset_x/rtl/8.log)
    reset x: rtl, X start: PASS (740 samples, 0 s, build/mut/rx-m97n/checks/reset_x/rtl/x.log)
    reset x: rtl, random start 8: PASS (740 samples, 0 s, build/mut/rx-m97n/checks/reset_x/rtl/8.log)

A copy in which ``mac_out_valid`` loses its reset fails the same check at the
X start and at six of the eight random starts, at both commits.

packet_core 24 keeps ``stage2_data`` for the cycle between the reset's
assertion and the next edge, where it loads 0 because ``request_q`` is held
clear. In that cycle it can only make the load register take the data RAM's
output once more, and every later use of ``lr_data`` loads it again first.
The partition's reset is always synchronized and held over several edges, so
nothing else changes. The four-state reset check above is our proof. An
equivalence job on the partition with ``host_rdata`` compared
beside ``host_rvalid`` gave no answer within 1,660 s. The bridge's engine,
which is the only reader of ``host_rdata``, was proved to read each core's
lane only beside that core's ``host_rvalid`` (1 s).

Mutant 17
---------

With ``A_REN`` held on, a host write to the instruction RAM writes its word
through to the RAM output, which the instruction register takes while the
core is halted and ``x_valid`` is 0. The next read, or the read of word 0 at a
start, replaces it before any instruction runs, and every register that
takes a decoded field on the way is used only beside ``x_valid``, ``x_fire``
or a valid bit that they set.
We found no proof of this. The copy for the proofs keeps the RAM as it is,
with its pins taken as 0 while it is disabled as for the banks above, and
lets the instruction register take a free input instead of the RAM output
from a write up to the next read, which covers the mutant. The equivalence
checker gave no answer within 860 s. The open tools did no better on the
same pair (the RAMs cut out as shared ports, every flop starting at 0): SBY
with ABC's PDR was stopped after 13 minutes, ABC's ``dprove`` left 5,687 of
9,845 latches and no answer after 1,403 s, and PDR on what it left reached
its limit of 3,600 s in frame 12. A second model, with the clock gates
turned into enables so that one clock remains, left ``dprove`` 4,834 latches
and no answer after 609 s. K-induction over every pair of flops, those that
the free input reaches compared only beside the bits that qualify their use,
with two invariants of the halted core added, found no proof at depth 6
within 40 minutes. The mutant stays a survivor. If our reading is right, no
test can catch it.

Not checked
-----------

The equivalence proofs were made on the partition, the crossbar and the
bridge's engine at commit 51e5a65, and the reset change left these as they
were. The cut figure above is checked in RTL simulation only, where the
synchronizer always takes the pin at the first edge, so the case N = 7 is not
exercised.
