so-pc-12, so-pc125-03, so-top-13 to so-top-14 and so-top125-03 to so-top125-04: release 1.5
==============================================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of commit ``25d0d2b`` into an empty build folder. It extracted release 1.4
(``961a991``) into ``build/start`` and rebuilt both of its layouts there,
which matched the checksums in release 1.4's views. It then synthesized the
new RTL, patched the partition (record eco-01), took the top's layout as it
stood, wrote the hand-off views (``handoff: PASS, 30 views``) and ran the two
partition configurations side by side::

    SIGNOFF PASS packet_core: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS packet_core_125mhz: 31 passed; not applicable: levels, faults, record

The two top configurations then failed::

    ERROR size         0 of 1 items passed
    ERROR equiv        0 of 1 items passed, 26 s
            error run: files.synth: there is no file build/flow/balaguer_rte/synth.v
    ERROR gatesim      12 of 13 items passed, 3982 s

The top's layout comes from the start, and make built the top's synthesized
netlist (the start's own) only on request, which nothing in ``make signoff``
made. The own checks' floorplan check failed on the same missing file. The
top runs were stopped during their mutant check, and the own checks too,
since the top runs had to start again in the same out folders. Commit
``139f5f7`` makes a routed level always bring its netlist. In the same
checkout, ``make flow-balaguer_rte-synth`` copied the start's netlist (equal
to it byte for byte), and both top configurations ran again with
``--record``, side by side, in 59 minutes::

    SIGNOFF PASS balaguer_rte: 32 passed; not applicable: faults, record
    SIGNOFF PASS balaguer_rte_125mhz: 32 passed; not applicable: faults, record

The committed views equalled the rebuilt ones, and ``rebuilt`` passed at all
four. The checkout was then brought to ``139f5f7`` and every own check ran
(chk-08). Commit ``63ea539`` adds ``runs/signoff.csv`` as these runs recorded
it: the partition's power, cells, area, wire length and slack, and the top's
power. The top's setup and hold equal release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - packet_core, 117.5 / 125 MHz
     - balaguer_rte, 117.5 / 125 MHz
     - Release 1.4 (so-pc-11, so-pc125-02, so-top-12, so-top125-02)
   * - Setup WNS, slow corner
     - +0.995 / +0.485 ns
     - +1.002 / +0.492 ns
     - +0.994 / +0.484 and +1.002 / +0.492 ns
   * - Hold, fast corner
     - +0.062 ns
     - +0.056 ns
     - the same
   * - Power, workload
     - 10.05 / 10.94 mW
     - 55.20 / 59.49 mW
     - 10.28 / 11.18 and 56.12 / 60.44 mW
   * - Static IR drop (typical)
     - 0.052% / 0.055%
     - 0.069% / 0.073%
     - the same
   * - Frozen against release 1.4
     - 9 of 9; 2 cells added, 1 removed, 0 moved or resized, 8 nets rerouted
     - 4 of 4 (netlist start); 0 cells added, removed or resized
     - not applicable
   * - Synthesis cells
     - 15,816
     - 10,048
     - 15,810 and 10,048
   * - Instructions per nibble
     - 4.32 / 4.57
     - 4.32 / 4.57
     - the same
   * - Bench simulation time (``rtl_simulation_s``)
     - 40.3 / 39.3 s
     - 41.7 / 40.9 s
     - 34.0 / 35.1 and 26.6 / 25.1 s
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - the same
   * - Mutants, all and control
     - 28 of 30, 19 of 20 at both
     - 29 of 30, 20 of 20 at both
     - 28 of 30, 19 of 20; 30 of 30, 20 of 20
   * - Gate-level runs, synthesis and final netlists
     - every run from three random starts and all ones
     - the same
     - the same

The partition's mutants are the same draw as release 1.4's, with the
survivors 17, 24 and 97 and mutants 19 and 109 proved equivalent. At the top,
mutant 5 was not decided within sign-off's CPU-time limit in either run and
counts as a survivor (record mut-02), where release 1.4's runs proved it.

The bench's simulation took 39 to 42 s in all four runs, against 25 to 35 s
in release 1.4's runs on another machine, and over the 40 s that the
specification allows. Sign-off passed it with a note (``the runs took 42 s in
all; over 40 s makes gatesim and mutants slow`` in so-top-14). Nothing in the
bench or the simulated RTL changed but the enable, and the cause was not
looked into.

Own checks (chk-08)
-------------------

Every own check passed at both grades, and the loop over them exited 0.
``check-start-layout`` read the top's DEF as the start's (sha256
``b464c429...``). Flat timing read +0.995 ns setup at 8.51 ns and +0.485 ns at
8.0 ns, on the partition's worst path, with +0.055 ns hold and no failing
endpoint in either mode. The view check read the partition's abstract at most
3.4 ps and the top's model at most 5.3 ps optimistic in each mode at both
grades, as in release 1.4. Grid current peaked at 7.9% and 11.5% of the
Metal1 limit in the partition and the top at 117.5 MHz, and 8.5% and 12.2% at
125 MHz. Every chain shifted its pattern (4 chains of 683 bits in the
partition, 22 of 729 at the top). The netlist latency run compared 8,192
words (2,048 distinct) from the X start and two random starts, with 6 cycles
of latency, and the four-state reset run found no control output unknown.

Release runs
------------

``signoff run --release`` of each configuration ran in the same checkout on
the same build, with ``runs/signoff.csv`` as recorded. The partitions' runs
started once their rows were recorded, beside the first top runs, and the
tops' runs once the top re-runs had recorded theirs, beside the own checks.
``63ea539`` commits the csv as it stood then::

    SIGNOFF PASS packet_core: 32 passed; not applicable: levels, faults
    SIGNOFF PASS packet_core_125mhz: 32 passed; not applicable: levels, faults
    SIGNOFF PASS balaguer_rte: 33 passed; not applicable: faults
    SIGNOFF PASS balaguer_rte_125mhz: 33 passed; not applicable: faults

Each compared its figures with the record (``PASS  record  16 of 16 items``
in the partitions, ``17 of 17`` at the top) and passed its ``[frozen]``
check. The mutants read as in the whole runs: 28 of 30 and 19 of 20 in both
partition runs, and 29 of 30 and 20 of 20 in both top runs, where mutant 5
was again not decided in time. The same bench took 39 to 42 s here against
25 to 35 s in release 1.4's runs, so this machine appears slower, and mutant
5's proof, which needed 26 to 40 s of CPU time against a 31 s limit on the
earlier machines (mut-02), did not finish in any of this release's four top
runs.

CI
--

``.ci/run`` on a clean clone of ``51e7240`` with an empty HOME exited 0 after
33 minutes 53 seconds. It ran beside this sign-off's partition runs; release
1.4's took 13 minutes on an idle machine. Its log ends with all twelve bench
runs passing. On a clean clone of ``52cbd99``, the README's commit, with an
empty HOME and nothing else running, it exited 0 after 23 minutes 19
seconds, over the 20 minutes aimed at. This machine also ran sign-off's bench
slower than the one before it.
