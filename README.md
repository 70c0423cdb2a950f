# Balaguer-RTE

Balaguer-RTE is the real-time Ethernet engine of a multiprotocol industrial
communication SoC, in IHP SG13G2 at 117.5 MHz. Four packet cores (RV32E with
bit-field instructions and three hardware task contexts each) run EtherCAT and
PROFINET on two 100 Mb/s ports and share a 16 KB frame and process-data memory
with the host, which reaches it over a 64-bit AXI4 slave. This release moves
the shared memory from one withdrawn 2048x64 SRAM onto four 512x64 banks, with
the address map and the 6-cycle load latency unchanged. The block is built in
two levels: the `packet_core` partition, hardened once and placed four times,
and the `balaguer_rte` top with the shared memory, its crossbar, the AXI slave,
the cycle timer and the register port.

![Routed top level](runs/balaguer_rte_routed.png)

Both levels are **signed off** in release 1.1 (commit `be15ec8`): SIGNOFF PASS
for `packet_core` in run so-pc-08 and for `balaguer_rte` in run so-top-09,
whole runs of the installed `signoff` command that `make signoff` started from
a clean checkout with an empty build folder, and every own check passed on
those layouts (run chk-04). The `--release` runs of both levels passed as well
(runs rel-pc-11 and rel-top-11). Release 1.0 is kept below as history.

## Targets

The figures below come from the whole sign-off runs so-pc-08 (partition) and
so-top-09 (top) of `make signoff SIGNOFF_FLAGS=--record`, started from a clean
checkout of commit `ed7d363` with an empty build folder, and from the
project's own checks on those layouts (run chk-04). Commit `be15ec8`, release
1.1, differs from `ed7d363` only in the correlation check, whose rerun is part
of chk-04, and in `runs/signoff.csv`, which holds the figures those runs
recorded. Records are in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns | setup slack +0.554 ns partition, +0.137 ns top, TNS 0 | so-pc-08, so-top-09 |
| Host clock | 100 MHz, uncertainty 0.30 ns | in the top's slack above | so-top-09 |
| Hold, fast corner | 50 ps uncertainty | +0.080 ns partition, +0.064 ns top, TNS 0 | so-pc-08, so-top-09 |
| Flat timing across both levels | no miss, both modes, slow and fast, on sign-off's parasitics | setup +0.135 ns, hold +0.064 ns; +1.027 and +0.310 ns top to partition, +1.132 and +0.303 ns partition to top | chk-04 |
| Flow against sign-off | the flow's final timing within 10 ps of sign-off's, or the cause named | worst setup and hold within 2.1 ps at both levels; every endpoint within 10 ps but one top output, 38.8 ps pessimistic for a named cause | cc-01, chk-04 |
| Timing views against flat timing | no view more than 10 ps optimistic on any boundary pin | partition abstract at most 1.7 ps, the top's hand-off Liberty at most 4.2 ps | ab-02, chk-04 |
| Clock levels | each partition's and the banks' mean clock arrival within 0.5 ns of the top registers' mean | worst u_core2 and u_core3, 0.244 ns early at slow, 0.091 ns at fast | chk-04 |
| Shared-memory load latency | at most 6 cycles | 6 on the RTL (`bench_max_shm_load_latency_cycles`) and 6 on the flat final netlist | so-pc-08, so-top-09, chk-04 |
| Throughput | at least 4 instructions per nibble | 4.32 (`bench_instructions_per_nibble`) | so-pc-08, so-top-09 |
| Address map | unchanged | all 2048 words from every core and the host match the model, on the RTL and on the flat final netlist (8,192 words compared, X and two random starts) | so-top-09, chk-04 |
| Cells | about 16,000 per partition, 13,000 at the top, 77,000 placed | 16,111 and 15,377 at synthesis, 79,821 in all (74,252 by sign-off's count) | so-pc-08, so-top-09 |
| SRAM macros | 12 | 12 (4 x 512x32, 4 x 256x32, 4 x 512x64) | |
| Partition utilization, routed | 52% | 52.0% | so-pc-08 |
| Die area | frozen outline: at most 856,000 um2 and 5,827,000 um2 | 855,698 and 5,826,574 um2 | so-pc-08, so-top-09 |
| Top aspect ratio | 1.6:1 | 3052.32 x 1908.90 um, 1.599:1 | chk-04 |
| Channels between partitions | at most 25 um | 20 um | chk-04 |
| Routing layers | partition Metal1 to Metal5; top to TopMetal1, TopMetal2 for power | held, routing check passes | so-pc-08, so-top-09 |
| Static IR drop | 2% in the partition, 1% at the top | 0.079% and 0.080% | so-pc-08, so-top-09 |
| Grid current density | within the kit's DC limits | worst a Metal1 rail at 7.8% (partition) and 9.2% (top) of 1 mA/um; the top's TopMetal2 straps, fed at both ends, 8.6% of 16 mA/um | chk-04 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | so-pc-08, so-top-09 |
| Mutants | at least 85% of all (26 of 30), 70% in control (14 of 20) | partition 28 of 30 and 19 of 20, top 30 of 30 and 20 of 20, by the design's own bench; the top's figure can read 29 of 30 on a loaded machine (run mut-02) | so-pc-08, so-top-09 |
| DRC and LVS | clean | 0 and clean at both levels | so-pc-08, so-top-09 |
| Scan | 4 chains a partition, 22 at the top | all chains shift a 683-bit and a 729-bit pattern unchanged | chk-04 |
| Reset | no control output unknown after reset | RTL and the partition's netlist, X start and 8 random starts | chk-04 |
| Core reset crossing | no port takes a transfer while the logic behind it is in reset; outputs move only at host edges | 160 resets swept at both core periods, every edge within the specification | rdc-01, so-top-09 |

## RTL

The RTL was frozen at commit `89cffb8`. One change has gone in since, at
commit `d9b0d97`, for the reasons that its commit names: the core reset's
crossing into the host domain (design review findings R16 to R23). The bench's
core_reset run showed the AXI address ready outputs changing between
`host_clk` edges on the frozen RTL, and the fix was reviewed before it went in.
It touches only the top's reset and port logic, so the partition's layout is
unchanged. The frozen outline stands in the flow's settings as fixed figures,
and the locked limits bound both dies:

| Level | Core | Die | Notes |
|---|---|---|---|
| `packet_core` | 648.48 x 1296.54 um | 656.16 x 1304.10 um (855,698 um2, limit 856,000) | 52.0% routed utilization |
| `balaguer_rte` | 3044.64 x 1901.34 um | 3052.32 x 1908.90 um (5,826,574 um2, limit 5,827,000) | 1.599:1, 20 um channels, 360 um host region |

## Release 1.1

Release 1.1 is commit `be15ec8`, and the commits after it add run records and
documents only. It gives the chip team timing views that
agree with the layout they describe, and a flow whose own timing is sign-off's.
The RTL is unchanged from release 1.0. Release 1.0 stays at its commit with
its own flow; it was not built again for this release.

* **Sign-off:** `make signoff SIGNOFF_FLAGS=--record`, from a clean checkout
  of `ed7d363` with an empty build folder, gave SIGNOFF PASS at both levels
  (so-pc-08, so-top-09). Every own check passed but the correlation check of
  the top, which failed on one output read 38.8 ps worse in the flow than in
  sign-off. Its cause is named in record cc-01, the check was changed at
  `7f37d62` to list such an output instead of failing, and all own checks
  were run again there on the same layouts and passed (chk-04). The two
  commits differ only in that check. `signoff run --release` at both levels
  gave SIGNOFF PASS (rel-pc-11, rel-top-11).
* **Flow at sign-off's corners** (record cc-01): the flow writes each routed
  stage as DEF and extracts it in OpenROAD with the kit's nominal rules, as
  sign-off does, with 1.12 times the capacitance at the slow corner and 0.88
  times at the fast one. The routed repair, the final report, the partition's
  views and the hand-off read each corner's SPEF as their own, read before the
  SDC as well as after it. On release 1.0 the flow read the partition's worst
  setup 0.24 ns and the top's 0.60 ns kinder than sign-off; now the worst
  setup and hold agree within 2.1 ps at both levels. The router's own
  extraction read 36 to 62 ps kinder than sign-off's with the same rules, so
  it is no longer used after routing ([tools/README.rst](tools/README.rst)).
* **Views from those parasitics:** the partition's abstract, which the top's
  flow and sign-off read, and each level's hand-off Liberty are written one
  corner a session from the final netlist and that corner's SPEF, without
  input drivers. The hand-off SPEF of each corner is the flow's corner
  extraction, which equals sign-off's. Every Liberty and LEF view names the
  SHA-256 of its layout's DEF in its second line, the manifest lists it for
  every view, and the top's flow stops on a partition view written from
  another layout.
* **Views checked against their layouts** (records ab-01, ab-02): a new own
  check times every boundary pin of the partition copies and every top port
  both ways, setup at the slow corner and hold at the fast one, with the view
  and flat on sign-off's netlists and parasitics. On release 1.0 it failed:
  the partition abstract read up to 197 ps and the top's model up to 664 ps
  better than flat timing. Now the abstract is at most 1.7 ps optimistic and
  the top's model at most 4.2 ps. The last 20 ps at the top came from input
  ports that drove a long wire from the pin, which a model can only show as a
  lumped load, so every input whose first cell lies over 20 um away now gets
  a buffer at the pin (12 at the top). The flat-timing check now confirms
  that sign-off's out folders belong to the layouts it is given.
* **Top LEF:** TopMetal2 carries no obstruction, the straps are pins, and
  Metal1 to TopMetal1 stay blocked. The integration notes state per layer
  what the chip may draw over the block.
* **Records and figures:** records give paths relative to the checkout. The
  top's mutant figure varies between 29 and 30 of 30 with the machine's load
  (record mut-02). The grid-current check now computes the current of the
  top's TopMetal2 straps, fed at both ends as the integration notes assume,
  where it printed zero (record pw-02).
* **Routed repair margins:** 50 ps of setup and 30 ps of hold at both levels,
  where the old margins made up for the kinder extraction.

## Release 1.0

Release 1.0 is commit `f81743a`. The commits after it add run records and
documents only.

* **Sign-off:** `make signoff` from a clean checkout gave SIGNOFF PASS at both
  levels (so-pc-07, so-top-08) and every own check passed (chk-03).
  `signoff run --release` at both levels, where nothing may be open and the
  mutants count the design's own bench alone, gave SIGNOFF PASS (rel-pc,
  31 passed; rel-top, 32 passed, the record compared at both).
* **Hand-off** (`make handoff`, into `build/handoff/` with a manifest of
  file, level, corner or mode, size, checksum, generator and commit): GDS of
  each level, the top's with the partitions and the SRAMs merged in; LEF
  abstract of each level; Liberty timing models at the slow, typical and fast
  corners; final netlists without and with supply pins; SPEF of each corner;
  SDC of each mode; and the pin order of each level. The text views are
  committed under `views/` and sign-off's `rebuilt` check compared them with
  a rebuild in both runs. The integration notes are in
  [doc/integration.rst](doc/integration.rst).
* **Open at the release:** the items listed below under Open. None is a
  sign-off item, and `signoff/pending` is empty.

## What is closed and what is open

Closed:

* the specification, the interface specification, the integration notes and
  the design review table, where each of the 23 findings (R1 to R9, R10 to
  R15, R16 to R23 from three reviews) has its test or run and its result;
* the two protocol models (`make model`, `make model-full`), with the core
  reset in its steps (run model-02);
* the RTL of both levels at full size with three contexts per core;
* the reference model and the twelve-run testbench, with a directed check for
  each finding;
* constraints of both modes, the flow from synthesis to GDS for both levels
  with its routed timing on sign-off's RC corners, and the hand-off views
  (`make handoff`), each named by its layout's checksum;
* sign-off of both levels in release 1.1 (SIGNOFF PASS, so-pc-08 and
  so-top-09), and the release runs of both levels (rel-pc-11, rel-top-11);
* the project's own checks, which `make signoff` runs after sign-off:
  floorplan and frozen outline, flat timing on sign-off's netlists and
  parasitics (with the out folders held to the layouts), the timing views
  against flat timing, the flow's timing against sign-off's, clock levels,
  scan shift through all 4 and 22 chains, the four-state reset check, the
  SRAM pin flops, the grid's current density (the top's TopMetal2 straps
  included) and the latency and address-map run on the flat final netlist.
  Each was seen to fail once on a bad input.

Open, with no row in `signoff/pending` because sign-off does not measure them:

* Partition mutant 17 (the instruction RAM's read strobe held on) survives.
  No test catches it and no proof settled it: the equivalence checker and the
  open tools gave no answer (run mut-01). Partition mutants 24 and 97 (two
  flops without reset) were proved equivalent by the four-state reset check
  and the equivalence checker, but sign-off still counts them as survivors,
  since its own proof judges the partition's ports under any reset.
* The top's mutant figure is 30 of 30 in so-top-09, rel-top-11 and so-top-08, and a run
  from a clean checkout of `1a9efbf`, whose out folder was not kept, was
  reported at 29 of 30. Sign-off's proofs of mutant 5
  (`insn[21]` in the `ctx_mask` decode, which run mut-01 proved equivalent)
  need 26 to 40 s of CPU time against the 31 s it allows each one, so the
  machine's load decides whether the mutant is set aside (run mut-02). No
  setting of sign-off moves that limit.
* The correlation check lists an output port that the flow reads worse than
  sign-off, instead of failing on it: the router's timer takes the budget's
  reference register at its early arrival with credit for the shared clock
  path, sign-off at its late arrival without. `axi_wready` reads 38.8 ps
  worse in the flow (cc-01). Every other figure is within 10 ps.
* The view check times func mode alone, not shift mode or the typical corner.
  It does not judge the top's `core_rst_n`, whose exceptions name host
  registers that are the whole cell in the model. The top's model reads setup
  from `host_rst_n` 4.2 ns pessimistic, because it is written in the SDC's own
  mode with the test-mode reset path open. The clock pins carry their nets as
  lumped loads of 50 to 60 fF, worth about 5 ps at the ports.
* The partition's LEF, which only the top's flow reads, obstructs TopMetal1
  over the whole die, its own supply straps included; the top joins them
  through TopVia2 from above.
* The grid-current figures of single straps come from via currents of a
  solution that feeds every strap as a pin, so they are estimates, and the
  partition's strap figures are upper bounds (run pw-02).
* The R22 ordering (an acknowledge never before the reset it belongs to) rests
  on the protocol model; a zero-delay simulation resolves no first stage
  early, so the bench's check fails only on a one-stage copy. The uncertain
  edges that the interface specification gives in brackets cannot occur in
  the bench.
* The reference model does not run the interrupt handler of a one-context
  build, so that configuration is checked by neither model nor bench.
* The R14 check shows the synchronized reset at the ports, but a simulation
  without gate delays cannot show a request mux glitch itself.
* The cell count is 79,821 at synthesis against the estimate of about 77,000
  (+3.7%). Three contexts per core come nearest; two would give about 66,000.
* The full protocol model (`make model-full`) now takes about 15 minutes and
  stays outside CI, as the other models do.

## Use

The test command is `make ci`. It checks the locked limits and the firmware
images, runs the sign-off checks that need only the sources (lock, design,
bench, coverage and mutants) at both levels, takes the partition through
placement with its floorplan and scan checks, proves the placed partition
equal to its RTL, runs the early sign-off of both levels and the whole
testbench. `make signoff` builds both levels from a clean checkout to GDS,
writes the hand-off views, runs the whole sign-off of both levels and then the
project's own checks. `SIGNOFF_FLAGS=--record` or `SIGNOFF_FLAGS=--release`
passes that flag through (sign-off refuses the two together). `make handoff` builds the hand-off views alone into `build/handoff/`
with a manifest, and `make handoff-views` copies the text views into
`views/`. `make model` and `make model-full` run the protocol models.
`make trace-compare` runs the bench on release 1.1's RTL and on the working
RTL and compares every port of both levels cycle by cycle, outside CI.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
Verilator, OpenROAD, KLayout and the IHP SG13G2 PDK in `$PDK_ROOT` come with
the machine. CI installs Debian's `binutils-riscv64-unknown-elf` for the
firmware, and `make model` installs `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `core_pkg.sv` holds `NUM_CONTEXTS` |
| `tb/`, `model/ref/` | Testbench and reference model |
| `tests/cases/` | Firmware and testbenches written for this project |
| `model/murphi/` | Protocol models of the shared memory and the core's access pipeline |
| `constraints/` | SDC of each level, both modes |
| `flow/` | One Tcl script per stage of the flow, per-level settings, hand-off views, make rules |
| `checks/` | The project's own checks of what sign-off does not measure |
| `signoff/` | Sign-off configuration of each level, locked limits, open items |
| `designs/` | Design descriptions that sign-off reads |
| `doc/` | Specification, interface specification, integration notes, design review |
| `views/` | Committed hand-off text views of both levels: LEF, Liberty, SDC, pin order |
| `runs/` | Run table, records and layout pictures |
| `tools/` | Everything that names the tools |
