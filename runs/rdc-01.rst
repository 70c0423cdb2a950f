rdc-01: core reset crossing checks
==================================

Run rdc-01 adds the bench's checks for the core reset's crossing into the
host domain (design review finding R16) and runs them on the frozen RTL, on
the fixed RTL at d9b0d97, and on hand-made copies of the RTL in a scratch
folder. The bench was built with the simulator and flags of ``make bench``
into build/bench-rdc, one folder for each RTL copy.

Cause and checks
----------------

In the frozen RTL the pin clears the host copy of the core running flag at
once, so AWREADY and ARREADY fall between ``host_clk`` edges. The AXI checker
and the register port's requester now fail on any change of an AXI or
register-port output away from a rising host edge while ``host_rst_n`` is
high, and the AXI checker fails on an address ready from the fourth host edge
after the pin falls. ``+test=core_reset`` sweeps the pin's fall over a host
period in 0.5 ns steps at core periods of 8.51 and 11.3 ns, with the port idle,
in a 16-beat read, in a 16-beat write and with a DB_REQ write on the register
port, and the pin low for eight core cycles. Core 0 holds a MAC word on its
output, so the word's fall shows the edge at which the core logic enters
reset. An address and a RUN write wait through each reset, and the run
checks the edge at which each is taken against the reset timing in the
reference model. ``+test=host_reset`` does the same after 16 host resets at
stepped clock phases.

Frozen RTL
----------

Built from commit bbb2f89 (RTL of 89cffb8), ``+test=core_reset`` fails at both core
periods::

    [192590000] %Error: axi_checker.sv:179: ... axi check: AWREADY changed at 192589.810 ns, between host_clk edges (last rise 192588.300 ns)
    [212608000] %Error: balaguer_rte_tb.sv:216: ... cut read beat 100 answered 2 at host edge 3 after the fall, before the cut
    [1275918000] %Error: balaguer_rte_tb.sv:216: ... sweep idle, core 8.51 ns, pin 0.25 ns after a host edge: AWREADY last high at host edge 0 after the fall, ARREADY at 0, edge 2 or 3 specified
    [1275918000] %Error: balaguer_rte_tb.sv:216: ... sweep idle, core 8.51 ns, pin 0.25 ns after a host edge: core logic entered reset 16.195 ns after the fall, at core edge 2, 6 expected
    [1348448000] %Error: balaguer_rte_tb.sv:216: ... sweep doorbell, core 11.30 ns, pin 0.25 ns after a host edge: DB_REQ write taken at host edge 13 after the fall, 2 expected

Fixed RTL
---------

On the RTL of d9b0d97 every new check passes. The sweep's figures, counted
over 160 resets (80 at each core period), are:

.. list-table::
   :header-rows: 1

   * - Event
     - Counted from
     - Specified
     - Frozen RTL
     - Fixed RTL
   * - Last edge at which AW, AR and DB_REQ are taken
     - pin's fall, host edges
     - 2 or 3
     - 0 (160)
     - 2 (160)
   * - Core logic in reset
     - pin's fall, core edges
     - 6 or 7
     - 2 (159), 1 (1)
     - 6 (159), 5 (1, a core edge at the fall)
   * - Bursts cut
     - core logic's entry, host edges
     - 3 or 4
     - 3 (80)
     - 3 (80)
   * - First address taken after the reset
     - core edge 4 after the pin's rise, host edges
     - 4 or 5
     - 0 to 2
     - 4 (160)

Checked exactly, since no first stage goes metastable in this simulation: the
host's link flag rises at host edge 3 after the core logic leaves reset, the
core side of the link is live just after core edge 3 after that, and a RUN
write is taken there at the first core edge that sees both its request
(three core edges after the request rises) and the link, and acknowledged at
host edge 4 after it. After a host reset the first address is taken at host
edge 4 after ``host_rst_n`` rises, and the link flag rises at that edge.

Mutant
------

With ``host_down_seen`` inverted in a hand-made copy of the fixed RTL, the
core side of the link starts one core cycle late. The RUN acknowledges then
miss their edges::

    [258348000] %Error: ... host reset, core 8.51 ns, step 0: RUN write acknowledged at host edge 7 after the link flag, 6 expected
    [1275208000] %Error: ... sweep idle, core 8.51 ns, pin 0.75 ns after a host edge: RUN write acknowledged at host edge 7 after the link flag, 6 expected

Bench times
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - core_reset
     - 4.5
     - 6.1 to 6.3
   * - host_reset
     - 1.4 to 1.7
     - 1.7 to 1.9

At commit d9b0d97 all twelve runs pass in ``make bench`` (core_reset 8.0 s,
host_reset 2.4 s, protocol 5.8 s on a loaded machine). The R22 check in
``+test=protocol`` does not fail on a copy whose acknowledge synchronizer has
two stages, since a zero-delay simulation never resolves a first stage an
edge early; it fails on a one-stage copy, and the ordering itself rests on the
protocol model (run model-02). The uncertain edges given in brackets in the
interface specification cannot occur in this simulation, and the bench
accepts them only where two edges fall at the same instant.
