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

Both levels are **signed off**: SIGNOFF PASS for `packet_core` in run so-pc-07
and for `balaguer_rte` in run so-top-08, whole runs of the installed `signoff`
command that `make signoff` started from a clean checkout of commit `f81743a`,
and every own check passed in the same make (run chk-03). The `--release`
runs of both levels passed as well (runs rel-pc and rel-top). Later commits
add records and documents only.

## Targets

The figures below come from the whole sign-off runs so-pc-07 (partition) and
so-top-08 (top) of `make signoff SIGNOFF_FLAGS=--record`, started
from a clean checkout of commit `f81743a`, and from the project's own checks
that the same `make signoff` ran on those layouts (run chk-03). Records are in
[runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns | setup slack +0.554 ns partition, +0.155 ns top, TNS 0 | so-pc-07, so-top-08 |
| Host clock | 100 MHz, uncertainty 0.30 ns | in the top's slack above | so-top-08 |
| Hold, fast corner | 50 ps uncertainty | +0.047 ns partition, +0.069 ns top, TNS 0 | so-pc-07, so-top-08 |
| Flat timing across both levels | no miss, both modes, slow and fast, on sign-off's parasitics | setup +0.156 ns, hold +0.069 ns; +1.414 and +0.274 ns top to partition, +1.580 and +0.406 ns partition to top | chk-03 |
| Clock levels | each partition's and the banks' mean clock arrival within 0.5 ns of the top registers' mean | worst u_core0, 0.369 ns early at slow, 0.164 ns at fast | chk-03 |
| Shared-memory load latency | at most 6 cycles | 6 on the RTL (`bench_max_shm_load_latency_cycles`) and 6 on the flat final netlist | so-pc-07, so-top-08, chk-03 |
| Throughput | at least 4 instructions per nibble | 4.32 (`bench_instructions_per_nibble`) | so-pc-07, so-top-08 |
| Address map | unchanged | all 2048 words from every core and the host match the model, on the RTL and on the flat final netlist (8,192 words compared, X and two random starts) | so-top-08, chk-03 |
| Cells | about 16,000 per partition, 13,000 at the top, 77,000 placed | 16,111 and 15,395 at synthesis, 79,839 in all (74,229 by sign-off's count) | so-pc-07, so-top-08 |
| SRAM macros | 12 | 12 (4 x 512x32, 4 x 256x32, 4 x 512x64) | |
| Partition utilization, routed | 52% | 51.9% | so-pc-07 |
| Die area | frozen outline: at most 856,000 um2 and 5,827,000 um2 | 855,698 and 5,826,574 um2 | so-pc-07, so-top-08 |
| Top aspect ratio | 1.6:1 | 3052.32 x 1908.90 um, 1.599:1 | chk-03 |
| Channels between partitions | at most 25 um | 20 um | chk-03 |
| Routing layers | partition Metal1 to Metal5; top to TopMetal1, TopMetal2 for power | held, routing check passes | so-pc-07, so-top-08 |
| Static IR drop | 2% in the partition, 1% at the top | 0.079% and 0.093% | so-pc-07, so-top-08 |
| Grid current density | within the kit's DC limits | worst a Metal1 rail at 7.8% (partition) and 9.3% (top) of 1 mA/um | chk-03 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | so-pc-07, so-top-08 |
| Mutants | at least 85% of all (26 of 30), 70% in control (14 of 20) | partition 28 of 30 and 19 of 20, top 30 of 30 and 20 of 20, by the design's own bench | so-pc-07, so-top-08 |
| DRC and LVS | clean | 0 and clean at both levels | so-pc-07, so-top-08 |
| Scan | 4 chains a partition, 22 at the top | all chains shift a 683-bit and a 729-bit pattern unchanged | chk-03 |
| Reset | no control output unknown after reset | RTL and the partition's netlist, X start and 8 random starts | chk-03 |
| Core reset crossing | no port takes a transfer while the logic behind it is in reset; outputs move only at host edges | 160 resets swept at both core periods, every edge within the specification | rdc-01, so-top-08 |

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
| `packet_core` | 648.48 x 1296.54 um | 656.16 x 1304.10 um (855,698 um2, limit 856,000) | 51.9% routed utilization |
| `balaguer_rte` | 3044.64 x 1901.34 um | 3052.32 x 1908.90 um (5,826,574 um2, limit 5,827,000) | 1.599:1, 20 um channels, 360 um host region |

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
* constraints of both modes, the flow from synthesis to GDS for both levels,
  and the hand-off views (`make handoff`);
* sign-off of both levels after the reset crossing fix (SIGNOFF PASS,
  so-pc-07 and so-top-08), and the release runs of both levels (rel-pc,
  rel-top);
* the project's own checks, which `make signoff` runs after sign-off:
  floorplan and frozen outline, flat timing on sign-off's netlists and
  parasitics, clock levels, scan shift through all 4 and 22 chains, the
  four-state reset check, the SRAM pin flops, the grid's current density and
  the latency and address-map run on the flat final netlist. Each was seen to
  fail once on a bad input.

Open, with no row in `signoff/pending` because sign-off does not measure them:

* Partition mutant 17 (the instruction RAM's read strobe held on) survives.
  No test catches it and no proof settled it: the equivalence checker and the
  open tools gave no answer (run mut-01). Partition mutants 24 and 97 (two
  flops without reset) were proved equivalent by the four-state reset check
  and the equivalence checker, but sign-off still counts them as survivors,
  since its own proof judges the partition's ports under any reset.
* The hand-off Liberty and SPEF views come from the flow's extraction with the
  kit's nominal rules, so the three SPEF corners differ only by rounding, and
  timing with the views reads more slack than sign-off (0.30 ns more on the
  worst path into a partition, run ft-01). Sign-off and the flat-timing check
  use sign-off's own extraction.
* The flat-timing check does not verify that sign-off's out folders belong to
  the layouts it is given, so a stale folder would be timed without warning.
* The R22 ordering (an acknowledge never before the reset it belongs to) rests
  on the protocol model; a zero-delay simulation resolves no first stage
  early, so the bench's check fails only on a one-stage copy. The uncertain
  edges that the interface specification gives in brackets cannot occur in
  the bench.
* The reference model does not run the interrupt handler of a one-context
  build, so that configuration is checked by neither model nor bench.
* The R14 check shows the synchronized reset at the ports, but a simulation
  without gate delays cannot show a request mux glitch itself.
* The cell count is 79,839 at synthesis against the estimate of about 77,000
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
