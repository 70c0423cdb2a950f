so-pc-07 and so-top-08: both levels signed off after the reset crossing fix
===========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
``f81743a``, which holds the reset logic of commit ``d9b0d97``. The flow found
both layouts current (the partition's is unchanged by that commit, the top's
was built from it), wrote the hand-off views, ran the whole sign-off of the
partition and then of the top, and then every own check (run chk-03). Both
levels gave SIGNOFF PASS, and every own check passed. ``runs/signoff.csv`` is
the file that these runs recorded.

::

    SIGNOFF PASS packet_core: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS balaguer_rte: 31 passed; not applicable: frozen, faults, record
        note: survivor 17 (all): rtl/sram_512x32.sv:22: '~write' stuck at 1, in the logic of u_fetch.u_instruction_ram.rdata
        note: survivor 24 (all): rtl/core_host_port.sv:114: u_host_port.stage2_data is never reset
        note: survivor 97 (control): rtl/core_shm_queue.sv:69: u_shm_queue.shm_req_write is never reset

The three survivors are the partition's; the top's mutant run found none.
Afterwards ``signoff run signoff/packet_core.toml --release --out
build/signoff/rel-pc`` gave ``SIGNOFF PASS packet_core: 31 passed; not
applicable: frozen, levels, faults`` on the same checkout, with the record
compared. Sign-off refuses ``--release`` together with ``--record``, so the
release runs are runs of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - packet_core (so-pc-07)
     - balaguer_rte (so-top-08)
     - Before (so-pc-06, so-top-07)
   * - Setup WNS, slow corner
     - +0.554 ns
     - +0.155 ns
     - +0.554, +0.205 ns
   * - TNS
     - 0
     - 0
     - 0, 0
   * - Hold, fast corner
     - +0.047 ns
     - +0.069 ns
     - +0.047, +0.067 ns
   * - Static IR drop (typical)
     - 0.079%
     - 0.093%
     - 0.079%, 0.103%
   * - Power, workload
     - 11.87 mW
     - 75.81 mW
     - 11.87, 75.83 mW
   * - Worst grid current (chk-03)
     - Metal1 rail, 7.8% of 1 mA/um
     - Metal1 rail, 9.3% of 1 mA/um
     - 7.8%, 15.1% (pw-01, the top without the partitions' current)
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - 27 of 30 and 16 of 20, 28 of 30 and 20 of 20
   * - Die area (goal)
     - 855,698 um2 (at most 856,000)
     - 5,826,574 um2 (at most 5,827,000)
     -
   * - Cells at synthesis
     - 16,111
     - 15,395 (74,229 by sign-off's count over both levels)
     - 16,111, 15,387

The top's setup slack fell from +0.205 to +0.155 ns. Its worst path is again
in the crossbar's read return (``u_crossbar.c4_bank[1]`` to
``return_low[21]``), which the reset logic does not touch. The top was placed
and routed again from the new netlist, and this path came out 50 ps slower.

Own checks, chk-03
------------------

All ran in the same ``make signoff`` on the same layouts, and all passed:

* floorplan and frozen outline of both levels, with 2,475 and 3,568 scan flops
  in chains;
* flat timing on sign-off's netlists and parasitics, both modes at the slow
  and fast corners: setup +0.553 ns inside the partition, +0.156 ns inside
  the top, +1.414 ns top to partition and +1.580 ns partition to top; hold
  +0.098, +0.069, +0.274 and +0.406 ns; no failing endpoint, no net without
  parasitics (97,228 cells);
* clock levels: worst offset u_core0, 0.369 ns early at slow and 0.164 ns at
  fast, against 0.5 ns;
* scan shift through all 4 and all 22 chains (683- and 729-bit patterns, no
  mismatch);
* the four-state reset check on the RTL and the partition's netlist (X start
  and eight random starts);
* the latency and address-map run on the flat final netlist:
  ``FIGURE shm_load_latency_cycles 6``, 8,192 words compared, 2,048 of 2,048
  distinct, from an X start and two random starts;
* SRAM pin flops, 64 and 548, none with a live reset;
* grid current density of both levels, worst 7.8% and 9.3% of the limit.

Release runs
------------

``signoff run signoff/balaguer_rte.toml --release --out build/signoff/rel-top``
on the same checkout, after so-top-08, gave
``SIGNOFF PASS balaguer_rte: 32 passed; not applicable: frozen, faults``, with
the levels check reading so-pc-07 and the record compared with the file that
so-top-08 wrote.
