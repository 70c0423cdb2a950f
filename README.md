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

Both levels are **signed off**: SIGNOFF PASS for `packet_core` in run
so-pc-06 and for `balaguer_rte` in run so-top-07, both whole runs of the
installed `signoff` command started from commit `dc005f3`, on the layouts that
the flow built from commit `0b8cebb`. The RTL is frozen (see below). Later
commits add bench checks and documents only, and CI checks them.

## Targets

The figures below come from the whole sign-off runs so-pc-06 (partition) and
so-top-07 (top), started from commit `dc005f3` on the layouts that the flow
built from commit `0b8cebb`, and from the project's own checks (run chk-02,
commit `5df452a`) on the same layouts. Records are in
[runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns | setup slack +0.554 ns partition, +0.205 ns top, TNS 0 | so-pc-06, so-top-07 |
| Host clock | 100 MHz, uncertainty 0.30 ns | in the top's slack above | so-top-07 |
| Hold, fast corner | 50 ps uncertainty | +0.047 ns partition, +0.067 ns top, TNS 0 | so-pc-06, so-top-07 |
| Flat timing across both levels | no miss, both modes, slow and fast | setup +0.707 ns, hold +0.071 ns (flow's extraction) | chk-02 |
| Clock levels | each partition's and the banks' mean clock arrival within 0.5 ns of the top registers' mean | worst u_core0, 0.471 ns early at slow, 0.203 ns at fast | chk-02 |
| Shared-memory load latency | at most 6 cycles | 6 (`bench_max_shm_load_latency_cycles`) | so-pc-06, so-top-07 |
| Throughput | at least 4 instructions per nibble | 4.32 (`bench_instructions_per_nibble`) | so-pc-06, so-top-07 |
| Address map | unchanged | all 2048 words from every core and the host match the model | bench `+test=latency` |
| Cells | about 16,000 per partition, 13,000 at the top, 77,000 placed | 16,111 and 15,387 at synthesis, 79,831 in all (74,178 by sign-off's count) | so-pc-06, so-top-07 |
| SRAM macros | 12 | 12 (4 x 512x32, 4 x 256x32, 4 x 512x64) | |
| Partition utilization, routed | 52% | 51.9% | so-pc-06 |
| Top aspect ratio | 1.6:1 | 3052.32 x 1908.90 um, 1.599:1 | chk-02 |
| Channels between partitions | at most 25 um | 20 um | chk-02 |
| Routing layers | partition Metal1 to Metal5; top to TopMetal1, TopMetal2 for power | held, routing check passes | so-pc-06, so-top-07 |
| Static IR drop | 2% in the partition, 1% at the top | 0.079% and 0.103% | so-pc-06, so-top-07 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | so-pc-06, so-top-07 |
| Mutants | at least 85% of all (26 of 30), 70% in control (14 of 20) | partition 27 of 30 and 16 of 20, and 28 of 30 and 17 of 20 with the bench of commit `df3a7ae`; top 28 of 30 and 20 of 20 | so-pc-06, so-top-07, ci4 |
| DRC and LVS | clean | 0 and clean at both levels | so-pc-06, so-top-07 |
| Scan | 4 chains a partition, 22 at the top | all chains shift a 683-bit and a 727-bit pattern unchanged | chk-02 |
| Reset | no control output unknown after reset | RTL and the partition's netlist, X start and 8 random starts | chk-02 |

## RTL freeze

The RTL is frozen at commit `89cffb8`. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, named in its commit. The
frozen outline, which the flow derives again from this RTL, is:

| Level | Core | Die | Notes |
|---|---|---|---|
| `packet_core` | 648.48 x 1296.54 um | 656.16 x 1304.10 um | 51.9% routed utilization |
| `balaguer_rte` | 3044.64 x 1901.34 um | 3052.32 x 1908.90 um | 1.599:1, 20 um channels, 360 um host region |

## What is closed and what is open

Closed:

* the specification, the interface specification and the design review
  table, where each of the 15 findings (R1 to R9 from the first review, R10 to
  R15 from the second) has its test or run and its result;
* the two protocol models (`make model`);
* the RTL of both levels at full size with three contexts per core, frozen;
* the reference model and the twelve-run testbench, with a directed check for
  each finding;
* constraints of both modes, and the flow from synthesis to GDS and the
  partition's views for both levels (`make signoff` rebuilds them from a clean
  checkout, runs the whole sign-off of both levels, then the own checks);
* sign-off of both levels (SIGNOFF PASS, so-pc-06 and so-top-07);
* the project's own checks on the routed layouts, run chk-02: floorplan
  (utilization, channels, aspect, south pin order, scan chains), flat timing
  in both modes at the slow and fast corners, clock levels, scan shift through
  all 4 and 22 chains, the four-state reset check, and the SRAM pin flops.
  Each was seen to fail once on a bad input.

Open, with no row in `signoff/pending` because sign-off does not measure them:

* The host-domain copy of the core's running flag is cleared straight from the
  `core_rst_n` pin, so the AXI address ready outputs can fall between
  `host_clk` edges. Sign-off does not check reset-domain crossings. The bench
  passes at the specified clocks, but at a core period of 11.3 ns, with the pin
  falling exactly on a host edge, its AXI checker sees AWREADY and ARREADY high
  at that edge in `+test=core_reset`.
* Surviving mutants with no test: the partition's instruction RAM read strobe
  held on, two flops without reset that are reloaded before use, a host-port
  request flag whose effect the interface allows either way, and the top's
  `host_down_seen` inverted, which only delays the link by a cycle. The top's
  mutant 5, a CSR decode bit, was proved equivalent in so-top-06 but survived
  in so-top-07 and is not analysed. Reasons are in the record of run
  so-top-07. Checks added after run so-top-07 caught three more
  partition mutants on hand-made copies. In sign-off's mutant run of CI dry
  run ci4 (commit `df3a7ae`) two of them, mutants 13 and 91, are caught, and
  mutant 90 (a wake-up term held at 1) still survives.
* The reference model does not run the interrupt handler of a one-context
  build, so that configuration is checked by neither model nor bench.
* The R14 check shows the synchronized reset at the ports, but a simulation
  without gate delays cannot show a request mux glitch itself.
* Flat timing uses the flow's extraction, which read 0.5 ns more setup slack
  at the top than sign-off (+0.707 against +0.205 ns).
* The partition's Metal5 straps cross only the SRAMs, and its IR drop figure
  assumes supply at its TopMetal1 pins.
* The cell count is 79,831 at synthesis against the estimate of about 77,000
  (+3.7%). Three contexts per core come nearest; two would give about 66,000.

## Use

The test command is `make ci`. It checks the locked limits and the firmware
images, runs the sign-off checks that need only the sources (lock, design,
bench, coverage and mutants) at both levels, takes the partition through placement with its
floorplan and scan checks, proves the placed partition equal to its RTL, runs
the early sign-off of both levels and the whole testbench. `make model` runs
the protocol models, and `make check-layout`, `make check-scan-<level>` and
`make check-reset-x` the project's own checks on the routed layouts; these run
outside CI.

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
| `flow/` | One Tcl script per stage of the flow, per-level settings, make rules |
| `checks/` | The project's own checks of what sign-off does not measure |
| `signoff/` | Sign-off configuration of each level, locked limits, open items |
| `designs/` | Design descriptions that sign-off reads |
| `doc/` | Specification, interface specification, design review |
| `runs/` | Run table, records and layout pictures |
| `tools/` | Everything that names the tools |
