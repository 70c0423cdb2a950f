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

## Release 1.6

Release 1.6 is commit `7f5e8ed`, the figures of a clean sign-off of
`8a45934`. It repairs a race at a core's start: a host access to a core's
RAM that met the RUN write starting that core could be answered OKAY and
not be performed. The top's host engine now serves a core-RAM beat only if
the core is halted and its run bit was clear in the beat's slot cycle and
the one before, and answers SLVERR otherwise, so every OKAY beat is
performed whole (finding R39, record race-01). Both levels were laid out
again from the RTL. Release 1.5's patch scripts stay in `eco/instruction_gate`
and run at `139f5f7`.

`make signoff SIGNOFF_FLAGS=--record THREADS=8`, from a clean checkout of
`8a45934` with an empty build folder, gave SIGNOFF PASS at all four
configurations: `packet_core` (so-pc-14), `packet_core_125mhz`
(so-pc125-05), `balaguer_rte` (so-top-16) and `balaguer_rte_125mhz`
(so-top125-06), and every own check passed at both grades (chk-09).
`signoff run --release` gave SIGNOFF PASS with the record compared at all
four (rel-pc-16, rel-pc125-16, rel-top-16, rel-top125-16). An earlier clean
run of `aadf18f` passed both partitions and failed both tops on one antenna
ratio of 200.94 against 200, which the top's routed repair now mends
(race-01). The figures below come from the runs of `8a45934`, and the
commits after it add records and documents only. The history of releases
1.0 to 1.6 is in [doc/releases.rst](doc/releases.rst), and every run has a
row in [runs/README.rst](runs/README.rst).

## Targets

| Target | Specification | 117.5 MHz (8.51 ns) | 125 MHz (8.0 ns) | Runs |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV | no miss, uncertainty 0.26 ns | +1.012 ns partition, +0.991 ns top | +0.502 ns partition, +0.481 ns top | so-pc-14, so-top-16; so-pc125-05, so-top125-06 |
| Hold, fast corner | no miss, uncertainty 50 ps | +0.044 ns partition, +0.052 ns top | the same | the same |
| Shift mode, 25 MHz | no miss | setup above +24 ns, hold as in func | the same | the same |
| Power on the workload, typical corner | at most 10.69 mW a partition, 68.30 mW the block | 10.24 and 56.31 mW (release 1.5: 10.05 and 55.20) | 11.14 and 60.67 mW, no target (10.94 and 59.49) | the same |
| Flat timing across both levels | no miss, both modes | setup +0.992 ns, hold +0.062 ns | setup +0.482 ns, hold +0.062 ns | chk-09 |
| Timing views against flat timing | at most 10 ps optimistic, func and shift mode | abstract 2.7 ps, top's model 6.1 ps | abstract 2.6 ps, top's model 6.1 ps | chk-09 |
| Shared-memory load latency | at most 6 cycles | 6, on the RTL and the flat final netlist | 6 | so-top-16, so-top125-06, chk-09 |
| Throughput | at least 4 instructions per nibble | 4.32 | 4.57 | so-top-16, so-top125-06 |
| Bench runs | all twelve pass | 12 of 12 | 12 of 12 | so-top-16, so-top125-06 |
| Core-RAM answers at a core's start | every OKAY beat performed, every SLVERR beat without effect | no fault in the control run's sweep on every core | the same | so-top-16, so-top125-06, race-01 |
| Address map | unchanged | all 2048 words from every core and the host match the model, RTL and flat netlist | the same | so-top-16, chk-09 |
| Cells | about 77,000 | 73,340 at synthesis (15,816 a partition, 10,076 at the top) | the same layout | so-pc-14, so-top-16 |
| SRAM macros | 12 | 4 x 512x32, 4 x 256x32, 4 x 512x64 | the same | so-top-16 |
| Die area, frozen outline | at most 856,000 and 5,827,000 um2 | 855,698 and 5,826,574 um2; top 1.599:1, 20 um channels | the same | so-pc-14, so-top-16, chk-09 |
| Static IR drop | at most 2% partition, 1% top | 0.075% and 0.093% | 0.080% and 0.096% | so-pc-14, so-top-16; so-pc125-05, so-top125-06 |
| Grid current density | within the kit's DC limits | worst Metal1 rail 7.9% and 10.0% of the limit | 8.5% and 10.7% | chk-09 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | the same | so-pc-14, so-top-16 |
| Mutants | 26 of 30 and 14 of 20 | partition 28 and 19, top 30 and 20 | the same | so-pc-14, so-top-16; so-pc125-05, so-top125-06 |
| DRC and LVS | clean | clean at both levels | the same layout | so-pc-14, so-top-16 |
| Scan | 4 chains a partition, 22 at the top | every chain shifts its pattern unchanged | the same layout | chk-09 |

## Closed and open

Closed in release 1.6:

* A host access to a core's RAM that meets the RUN write starting that core
  is either performed and answered OKAY or refused and answered SLVERR with
  nothing written and zero data, on every core, for both RAMs, reads and
  writes, both words of a beat and every burst length. The control run's
  sweep failed on release 1.5's RTL at both periods and passes now (R39,
  race-01). `make trace-compare TRACE_REF=139f5f7` found every port of both
  levels equal to release 1.5's in every cycle of the other eleven runs at
  both periods (tr-03).
* The interface specification corrects the number of outstanding AXI
  bursts and the single-beat latency (now bounds at each grade, counted
  from the handshake edge), and states twelve rules that it left open. The
  specification's crossing table gives the RUN write's handshake and the
  run and halted bits' synchronizers as separate rows.
* Both levels are laid out from the RTL again, so the top's sign-off no
  longer starts from an older layout, and `make signoff` no longer rebuilds
  release 1.4.

Closed earlier and held: the specifications, the design-review findings with
their tests, the models, the flow to GDS, the hand-off views and the own
checks (doc/releases.rst).

Open, none of them a sign-off item (`signoff/pending` is empty):

* Partition mutants 17 (instruction RAM read strobe held on), 24 and 97 (two
  flops without reset) survive. No run at the ports can tell them apart: 24
  and 97 are proved equivalent from reset, 17 rests on a hand argument
  (mut-01, mut-03).
* Top mutant 5 is equivalent (mut-01, mut-03), and sign-off's proof of it
  needs 26 to 40 s of CPU time against its 31 s limit (mut-02). In every top
  run of this release it was decided in time, so the top reads 30 of 30.
* Scan capture from a loaded state and a core reset at an arbitrary point of
  the cycle are not simulated (R30, R32).
* The view check times no typical corner. On the hand-off model, the SDC's
  latency-free bound from `core_rst_n` to the host clock reads 1.4 ns
  optimistic, and the integration notes say how to time that pin (ab-03).
* The 125 MHz grade has no power target, and its figures are reported only.
* The specification allows the twelve bench runs 40 s together. Sign-off
  gave no time note in the four runs of `8a45934`, but noted 42 s in
  so-top-15, which ran beside another sign-off. CI's own bench build took
  56 s on an idle machine and 61 s beside the sign-off (ci16b, ci16). The start sweep adds about 2 s. The mask-write check
  sweeps only context 2 and wire line 4 (mut-03).
* The R22 ordering rests on the protocol model alone (rdc-01), and the R14
  glitch cannot be shown without gate delays. Neither model nor bench checks
  the one-context build. The current of single straps is an estimate
  (pw-02). `make model-full` (15 minutes) stays outside CI.
* Cells are 73,340 at synthesis, 4.8% under the estimate of about
  77,000, with the three contexts a core that come nearest (syn-01).
* Power left on the table: upsized cells with slack, the clock trees' own
  buffers and the banks' idle power (pw-03). The new layout's partition
  draws 0.18 mW more than release 1.5's patched one (so-pc-14).

## Use

The test command is `make ci`. It checks the locked limits and the firmware
images, runs the sign-off checks that need only the sources at both levels
(and the bench of both 125 MHz configurations), takes the partition through
placement with its floorplan and scan checks, proves the placed partition
equal to its RTL, runs the early sign-off of both levels and the whole
testbench.

| Command | What it does |
|---|---|
| `make bench` | every testbench run on the RTL; `BENCH_PERIOD_NS=8.0` for the faster grade |
| `make signoff` | both levels laid out from the RTL, the hand-off views, the whole sign-off of all four configurations and the project's own checks; `SIGNOFF_FLAGS=--record` or `--release` is passed through |
| `make handoff`, `make handoff-views` | hand-off views into `build/handoff/` with a manifest, and the text views copied into `views/` |
| `make model`, `make model-full` | the protocol models |
| `make trace-compare` | every port of both levels against an earlier release's RTL (`TRACE_REF`, release 1.4 by default), cycle by cycle; `BENCH_PERIOD_NS=8.0` for the faster grade |
| `make slack-classes` | the flat design's setup endpoints near failing, by path class (`CORE_PERIOD=8.0` for the faster grade) |
| `make power-breakdown-LEVEL` | sign-off's power by unit, group, clock gate and SRAM, on the sign-off run; `CORE_PERIOD=8.0` with the 125 MHz run |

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
| `eco/` | Release 1.5's functional ECO scripts, outside the build; they run at `139f5f7` |
| `designs/` | Design descriptions that sign-off reads, one per configuration |
| `doc/` | Specification, interface specification, integration notes, design review, [release history](doc/releases.rst) |
| `views/` | Committed hand-off text views of both levels: LEF, Liberty, SDC, pin order |
| `runs/` | [Run table and records](runs/README.rst), layout pictures, `signoff.csv` |
| `tools/` | Everything that names the tools |
