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

The block is **not signed off**. Both levels are routed to GDS. The partition
`packet_core` is signed off (SIGNOFF PASS in run so-pc-03). The top's open
items are listed below and in `signoff/pending`.

## Targets

The layout figures come from the flow at commit `babcd17`, and the sign-off and
bench figures from the whole sign-off runs so-pc-02 (sources of commit
`2711813`) and so-top-03 (commit `d033e44`) on that layout. Records are in
[runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 117.5 MHz (8.51 ns), setup uncertainty 0.26 ns | setup slack +0.634 ns partition, +0.296 ns top | so-pc-02, so-top-03 |
| Host clock | 100 MHz, uncertainty 0.30 ns | in the top's slack above | so-top-03 |
| Hold, fast corner | 50 ps uncertainty | +0.048 ns partition, +0.067 ns top | so-pc-02, so-top-03 |
| Scan shift | 25 MHz in mode `shift` | setup slack +26.9 ns partition | so-pc-02 |
| Flat timing across both levels | no miss | setup +0.677 ns, hold +0.071 ns (flow's extraction) | check-flat-timing |
| Shared-memory load latency | at most 6 cycles | 6 (`bench_max_shm_load_latency_cycles`) | so-pc-02 |
| Throughput | at least 4 instructions per nibble | 4.32 (`bench_instructions_per_nibble`) | so-pc-02 |
| Address map | unchanged | all 2048 words from every core and the host match the model | bench `+test=latency` |
| Cells | about 16,000 per partition, 13,000 at the top, 77,000 placed | 16,154 and 13,008 at synthesis, 77,624 in all | syn-01 |
| SRAM macros | 12 | 12 (4 x 512x32, 4 x 256x32, 4 x 512x64) | |
| Partition utilization, routed | 52% | 52.0% | so-pc-02 |
| Top aspect ratio | 1.6:1 | 3056.16 x 1912.68 um, 1.598:1 | check-floorplan-routed |
| Channels between partitions | at most 25 um | 20 um | check-floorplan-routed |
| Routing layers | partition Metal1 to Metal5; top to TopMetal1, TopMetal2 for power | held, routing check passes | so-pc-02, so-top-03 |
| Static IR drop | 2% in the partition, 1% at the top | 0.05% in the partition | so-pc-02 |
| Coverage | 90% of lines and branches | 99.8% and 99.6% (partition) | so-pc-02 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20 (partition, so-pc-02); 28 of 30 at the top with the bench of commit 4754413 | so-pc-02, mut-02 |
| DRC and LVS | clean | partition clean; top DRC clean in so-top-02 | so-pc-02, so-top-02 |

## What is closed and what is open

Closed: the specification, interface specification and design review table
(every finding has its test or run), the two protocol models, the RTL of both
levels at full size with three contexts per core, the reference model and the
twelve-run testbench, constraints of both modes, the flow from synthesis to GDS
of both levels, the project's own checks (floorplan, SRAM pin flops, scan shift
through all 22 chains, four-state reset check, flat timing, clock levels,
equivalence of the placed partition) and the partition's sign-off (SIGNOFF PASS,
run so-pc-03, on the layout of commit `babcd17`).

Open, each with its row in `signoff/pending`: the top's whole sign-off, where
LVS ran before the partition's own run had shown its GDS clean and `record`
waits for a first recorded run. Its DRC on the latest layout was stopped
unfinished (the layout before it, run so-top-02, was clean). RTL freeze has
not been declared.

## Use

The test command is `make ci`. It checks the locked limits and the firmware
images, runs the sign-off checks that need only the sources (lock, design, bench
and mutants) at both levels, takes the partition through placement with its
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
