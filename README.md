# Balaguer-RTE

Balaguer-RTE is the real-time Ethernet engine of a multiprotocol industrial
communication SoC, in IHP SG13G2. Four packet cores (RV32E with bit-field
instructions and three hardware task contexts each) run EtherCAT and PROFINET
on two 100 Mb/s ports and share a 16 KB frame and process-data memory with the
host, which reaches it over a 64-bit AXI4 slave. The shared memory is four
512x64 SRAM banks, with the address map and the 6-cycle load latency of the
single 2048x64 SRAM that it replaced. The block has two levels: the
`packet_core` partition, hardened once and placed four times, and the
`balaguer_rte` top with the banks, the crossbar, the AXI slave, the cycle
timer and the register port. One layout is signed off at two speed grades of
the core clock, 117.5 MHz (8.51 ns) and 125 MHz (8.0 ns).

![Routed top level](runs/balaguer_rte_routed.png)

## Release 1.5

Release 1.5 is commit `63ea539`, the figures of a clean sign-off of
`25d0d2b`. It closes the instruction register's clock gate while a core does
not fetch,
which saves 0.23 mW a partition on the workload, and it makes that change as
a functional ECO: the partition's layout is release 1.4's routed database
with two new cells and one swept buffer, and the top's layout is release
1.4's byte for byte. `make signoff` rebuilds release 1.4's layouts from
`961a991` with that commit's own flow, checks them against the checksums in
its views, and applies the patch (record eco-01, and the specification's
section How the released layout is built). No port of either level changes
in any cycle of the twelve bench runs at either core period (tr-02).

`make signoff SIGNOFF_FLAGS=--record THREADS=8`, from a clean checkout with
an empty build folder, gave SIGNOFF PASS at both partition configurations,
`packet_core` (so-pc-12) and `packet_core_125mhz` (so-pc125-03). Its top
runs failed (so-top-13, so-top125-03), since make had not built the top's
synthesized netlist, which sign-off reads. With that netlist built in the
same checkout (the rule is fixed in `139f5f7`), both top configurations ran
again and gave SIGNOFF PASS: `balaguer_rte` (so-top-14) and
`balaguer_rte_125mhz` (so-top125-04). All four passed their `[frozen]` check
against release 1.4. Every own check passed at both grades (chk-08), and `signoff run --release` gave SIGNOFF PASS with the record
compared at all four (rel-pc-15, rel-pc125-15, rel-top-15, rel-top125-15).
The figures below come from these runs, and the commits after `63ea539` add
documents and records only. The history of releases 1.0 to 1.5 is in
[doc/releases.rst](doc/releases.rst), and every run has a row in
[runs/README.rst](runs/README.rst).

![The patched partition, new cells and rerouted nets highlighted](runs/packet_core_eco.png)

## Targets

| Target | Specification | 117.5 MHz (8.51 ns) | 125 MHz (8.0 ns) | Runs |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | no miss, uncertainty 0.26 ns | +0.995 ns partition, +1.002 ns top | +0.485 ns partition, +0.492 ns top | so-pc-12, so-top-14; so-pc125-03, so-top125-04 |
| Hold, fast corner | no miss, uncertainty 50 ps | +0.062 ns partition, +0.056 ns top | the same | the same |
| Shift mode, 25 MHz | no miss | setup above +24 ns, hold as in func | the same | the same |
| Power on the workload, typical corner | at most 10.69 mW a partition, 68.30 mW the block | 10.05 and 55.20 mW (release 1.4: 10.28 and 56.12) | 10.94 and 59.49 mW, no target (11.18 and 60.44) | the same |
| Flat timing across both levels | no miss, both modes | setup +0.995 ns, hold +0.055 ns | setup +0.485 ns, hold +0.055 ns | chk-08 |
| Timing views against flat timing | at most 10 ps optimistic, func and shift mode | abstract 3.4 ps, top's model 5.3 ps | the same | chk-08 |
| Shared-memory load latency | at most 6 cycles | 6, on the RTL and the flat final netlist | 6 | so-top-14, so-top125-04, chk-08 |
| Throughput | at least 4 instructions per nibble | 4.32 | 4.57 | so-top-14, so-top125-04 |
| Bench runs | all twelve pass | 12 of 12 | 12 of 12 | so-top-14, so-top125-04 |
| Ports against release 1.4 | every port equal in every cycle | no mismatch in 4,875,049 cycles | none in 4,722,037 | tr-02 |
| Address map | unchanged | all 2048 words from every core and the host match the model, RTL and flat netlist | the same | so-top-14, chk-08 |
| Cells | about 77,000 | 73,312 at synthesis (15,816 a partition, 10,048 at the top) | the same layout | so-pc-12, so-top-14 |
| SRAM macros | 12 | 4 x 512x32, 4 x 256x32, 4 x 512x64 | the same | so-top-14 |
| Die area, frozen outline | at most 856,000 and 5,827,000 um2 | 855,698 and 5,826,574 um2; top 1.599:1, 20 um channels | the same | so-pc-12, so-top-14, chk-08 |
| Layout against release 1.4 | start cells, pins, outline and clock tree kept | partition: 2 cells added, 1 swept, none moved; top: DEF unchanged | the same | so-pc-12, so-top-14, eco-01 |
| Static IR drop | at most 2% partition, 1% top | 0.052% and 0.069% | 0.055% and 0.073% | so-pc-12, so-top-14; so-pc125-03, so-top125-04 |
| Grid current density | within the kit's DC limits | worst Metal1 rail 7.9% and 11.5% of the limit | 8.5% and 12.2% | chk-08 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | the same | so-pc-12, so-top-14 |
| Mutants | 26 of 30 and 14 of 20 | partition 28 and 19, top 29 and 20 (release 1.4: 30 and 20) | the same | so-pc-12, so-top-14; so-pc125-03, so-top125-04 |
| DRC and LVS | clean | clean at both levels | the same layout | so-pc-12, so-top-14 |
| Scan | 4 chains a partition, 22 at the top | every chain shifts its pattern unchanged | the same layout | chk-08 |

## Closed and open

Closed in release 1.5:

* The instruction register's clock gate closes while its core drains or is
  halted, except for a host read's capture. The specification defined idle
  and every way out before the RTL, and a separate review's findings R29 to
  R38 each have their run. The partition draws 0.23 mW less at 117.5 MHz and
  0.24 mW less at 125 MHz, all of it in the gate's clock and its 64 flops
  (enable duty 0.999 to 0.534, eco-01).
* The change reached the layout as a functional ECO on release 1.4's routed
  partition, with no start cell moved, and the top's layout is release 1.4's.
  Sign-off's `[frozen]` check passed at all four configurations, and its
  `equiv` and `rtl` checks proved the patched netlist.
* `make trace-compare` against release 1.4 found no port differing at 8.51
  or 8.0 ns (tr-02).

Closed earlier and held: the specifications, the design-review findings with
their tests, the models, the flow to GDS, the hand-off views and the own
checks (doc/releases.rst).

Open, none of them a sign-off item (`signoff/pending` is empty):

* Sign-off refuses a `[frozen]` start DEF that equals the final one
  ("frozen.start is the final layout itself"), and the top's DEF is release
  1.4's byte for byte. The top's check therefore starts from release 1.4's
  netlist (ports, netlist, clock tree, logic), and `make
  check-start-layout`, an own check, shows the DEF unchanged (eco-01).
* The customer's requirements describe an ECO as an RTL patch in `eco/`
  that make applies to a copy, with a sign-off configuration of its own.
  This release changes `rtl/` itself, rebuilds the frozen layout from
  release 1.4's commit, and puts `[frozen]` into the existing
  configurations.
* The patch script matches functions by simulation, not proof; sign-off's
  `equiv` proves the result. Scan capture from a loaded state and a core
  reset at an arbitrary point of the cycle are not simulated (R30, R32).
* Partition mutants 17 (instruction RAM read strobe held on), 24 and 97 (two
  flops without reset) survive. No run at the ports can tell them apart: 24
  and 97 are proved equivalent from reset, 17 rests on a hand argument
  (mut-01, mut-03).
* Top mutant 5 is equivalent (mut-01, mut-03), but sign-off's proof needs 26
  to 40 s of CPU time against its 31 s limit, so the machine's load decides
  whether it counts (mut-02). In all four top runs of this release it was
  not decided in time, so the top reads 29 of 30 where release 1.4's runs
  read 30 of 30. This machine ran the same bench in 39 to 42 s against 25 to
  35 s before, so it appears slower.
* The view check times no typical corner. On the hand-off model, the SDC's
  latency-free bound from `core_rst_n` to the host clock reads 1.6 ns
  optimistic, and the integration notes say how to time that pin (ab-03).
* The 125 MHz grade has no power target, and its figures are reported only.
* Sign-off's bench took 39 to 42 s, against the 40 s that the
  specification allows all runs together (so-pc-12 to so-top125-04; 25 to
  35 s in release 1.4 on another machine). Sign-off passed it with a note. The mask-write check sweeps only
  context 2 and wire line 4 (mut-03).
* The R22 ordering rests on the protocol model alone (rdc-01), and the R14
  glitch cannot be shown without gate delays. Neither model nor bench checks
  the one-context build. The current of single straps is an estimate
  (pw-02). `make model-full` (15 minutes) stays outside CI.
* Cells are 73,312 at synthesis, 4.8% under the estimate of about 77,000,
  with the three contexts a core that come nearest (syn-01).
* Power left on the table: upsized cells with slack, the clock trees' own
  buffers and the banks' idle power (pw-03).

## Use

The test command is `make ci`. It checks the locked limits and the firmware
images, runs the sign-off checks that need only the sources at both levels
(and the bench of both 125 MHz configurations), takes the partition through
placement with its floorplan and scan checks, proves the placed partition
equal to its RTL, runs the early sign-off of both levels and the whole
testbench. CI lays the partition out from the RTL (`LAYOUT_SOURCE=rtl`), so
it does not rebuild release 1.4, which `make signoff` needs the clone's
history for.

| Command | What it does |
|---|---|
| `make bench` | every testbench run on the RTL; `BENCH_PERIOD_NS=8.0` for the faster grade |
| `make signoff` | release 1.4's layouts rebuilt from `961a991` in `build/start`, the partition patched, the hand-off views, the whole sign-off of all four configurations and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed through |
| `make flow-start`, `make check-start-layout` | release 1.4's layouts alone, checked against its views' checksums; the top's DEF against the start's |
| `make eco-slack` | setup and hold on the paths the patch touched, on the start and the patched layout, at both grades |
| `LAYOUT_SOURCE=rtl` | both levels laid out from the RTL instead, as CI does through placement |
| `make handoff`, `make handoff-views` | hand-off views into `build/handoff/` with a manifest, and the text views copied into `views/` |
| `make model`, `make model-full` | the protocol models |
| `make trace-compare` | every port of both levels against release 1.4's RTL (`TRACE_REF`), cycle by cycle; `BENCH_PERIOD_NS=8.0` for the faster grade |
| `make slack-classes` | the flat design's setup endpoints near failing, by path class (`CORE_PERIOD=8.0` for the faster grade) |
| `make power-breakdown-LEVEL`, `make power-before-LEVEL` | sign-off's power by unit, group, clock gate and SRAM, on the sign-off run and on the start layout; `CORE_PERIOD=8.0` with the 125 MHz run, `POWER_GRADE=_125mhz` for the start's |

Only `make ci` runs in CI. The project needs the installed `signoff` command,
which is its sign-off, and the synthesis, place-and-route, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions and steps. Verilator, OpenROAD, KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT` come with the machine. CI installs Debian's
`binutils-riscv64-unknown-elf` for the firmware, and `make model` installs
`rumur`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `core_pkg.sv` holds `NUM_CONTEXTS` |
| `tb/`, `model/ref/` | Testbench and reference model |
| `tests/cases/` | Firmware for the testbench |
| `model/murphi/` | Protocol models of the shared memory and the core's access pipeline |
| `constraints/` | SDC of each level, both modes, both speed grades |
| `flow/` | One Tcl script per stage of the flow, per-level settings, hand-off views, make rules |
| `checks/` | The project's own checks of what sign-off does not measure |
| `signoff/` | Sign-off configurations of each level and grade, locked limits, open items |
| `designs/` | Design descriptions that sign-off reads, one per configuration |
| `doc/` | Specification, interface specification, integration notes, design review, [release history](doc/releases.rst) |
| `views/` | Committed hand-off text views of both levels: LEF, Liberty, SDC, pin order |
| `runs/` | [Run table and records](runs/README.rst), layout pictures, `signoff.csv` |
| `tools/` | Everything that names the tools |
