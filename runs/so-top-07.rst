Both levels signed off
======================

Runs so-pc-06 and so-top-07 were whole sign-off runs with --record
(``signoff run signoff/LEVEL.toml -j 6 --record``), started side by side from a
clean copy of commit dc005f3 beside the locked limits, with an empty
signoff/pending. They read the layouts that the flow built from commit
0b8cebb, whose RTL is that of the frozen commit 89cffb8. The bench was the
twelve-run bench with the R10 to R15 checks inside its runs. The partition
took 24 min and the top 44 min, DRC finishing last.

::

    SIGNOFF PASS packet_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  lvs          11 of 11 items passed, 1155 s
    PASS  mutants      2 of 2 items passed, 2208 s
    PASS  drc          3 of 3 items passed, 2625 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS balaguer_rte: 30 passed; not applicable: frozen, rebuilt, faults, record

Every layout figure equals that of runs so-pc-05 and so-top-06 on the same
layouts, and runs/signoff.csv did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - packet_core (so-pc-06)
     - balaguer_rte (so-top-07)
   * - Setup slack, slow corner, TNS
     - +0.554 ns, 0
     - +0.205 ns, 0
   * - Hold slack, fast corner, TNS
     - +0.047 ns, 0
     - +0.067 ns, 0
   * - Scan shift setup, slow corner
     - +26.97 ns
     -
   * - Utilization, routed
     - 51.9%
     -
   * - Static IR drop
     - 0.079%
     - 0.103%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Coverage, lines and branches
     - 100% (597), 100% (257)
     - 100% (1193), 100% (497)
   * - Mutants, all and control
     - 27 of 30, 16 of 20
     - 28 of 30, 20 of 20
   * - Bench runs in RTL simulation
     - 24.7 s
     - 23.6 s

Survivors
---------

The top lost one mutant against so-top-06: mutant 5 (``insn[21]`` stuck at 1
in the decode of CSR ``ctx_mask``) was proved equivalent in so-top-06 and
survived here, where the machine ran two sign-off runs at once. It is listed
as a survivor, not as equivalent.

.. list-table::
   :header-rows: 1

   * - Level, mutant
     - Change
     - State
   * - packet_core 13
     - ``u_execute.w_write`` never reset
     - caught on a hand-made copy by a check added after this run (``+test=core_reset``, registers after a cut loop)
   * - packet_core 91
     - ``~decoded.load`` stuck at 1 in ``w_write_next``
     - caught the same way, by the same check; both are caught in the mutant run of CI dry run ci4
   * - packet_core 90
     - ``take`` stuck at 1 in ``waking``
     - caught on a hand-made copy by a check added after this run (``+test=contexts``, a wake while context 0 stalls), but still a survivor in the mutant run of CI dry run ci4
   * - packet_core 17
     - instruction RAM read strobe held on
     - no test; the word read during a host write reaches no instruction, since the core is halted then
   * - packet_core 24, 97
     - ``stage2_data``, ``shm_req_write`` never reset
     - no test; both are reloaded before any use that a valid flop lets through
   * - packet_core 98
     - ``request_q`` never reset
     - no test; it moves the cut of a host write by one cycle, which the interface allows
   * - balaguer_rte 27
     - ``host_down_seen`` inverted
     - no test; the link returns one cycle later, and the interface gives that time only as about ten cycles
   * - balaguer_rte 5
     - ``insn[21]`` stuck at 1 in a CSR decode
     - not analysed; proved equivalent in so-top-06

The reasons for the five without a test come from reading the RTL and were
not proved.
