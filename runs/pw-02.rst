pw-02: current of the supply pin straps
=======================================

The grid-current check of pw-01 and chk-03 printed 0.0000 mA on every
TopMetal2 strap of the top and every TopMetal1 strap of the partition, and
passed them. Sign-off's static drop analysis feeds a level's supply pins as
ideal sources along their whole length, so the segments of those straps carry
no current in its output. The zero was never a computed figure.

The check now builds each pin strap's current from the via currents under it
that sign-off writes (TopVia2 rows at the top, TopVia1 rows in the partition),
each placed at its node along the strap. At the top the Makefile passes
``--feed west,east``. A strap end counts as a feed where it is flush with the
westmost or eastmost end of the net's straps. That is how we read the
Balaguer-RTE integration notes (section Power), where the chip's grid
connects to the straps "for example at their ends on the west and east
edges". The 38 full-width straps of each net are fed at both ends, and two
feeds at one voltage share each load in inverse ratio to its distance from
them. The south strap of each net ends at
x = 2764.34 um, short of the east end, so it is fed at its west end alone and
carries its whole load. In the partition the feeds are the top's TopVia2 over
its straps, which its own data does not hold, so each strap is held to its
whole load. That bounds its current wherever it is fed.

Both levels were run on the 1.0 release build (layouts from commit
``f81743a``, sign-off runs so-pc-07 and so-top-08), kept read-only outside the
checkout. REL stands for that folder below. The DEF and abstract were linked
into ``build/flow`` and the make target was given sign-off's ir folder::

    make check-grid-current-packet_core GRID_IR_DIR=REL/signoff/packet_core/ir
    make check-grid-current-balaguer_rte GRID_IR_DIR=REL/signoff/balaguer_rte/ir

Both passed. The new lines are::

    PASS packet_core VDD TopMetal1  worst   1.4550 mA,   0.6614 mA/um, 2.20 um wide, limit 15,   4.41% of it, strap at x = 456.34 um with its feed unknown, so its whole load as a bound
    PASS packet_core VSS TopMetal1  worst   1.4992 mA,   0.6815 mA/um, 2.20 um wide, limit 15,   4.54% of it, strap at x = 494.14 um with its feed unknown, so its whole load as a bound
    grid current packet_core: PASS
    PASS balaguer_rte VDD TopMetal2  worst   5.2582 mA,   1.0516 mA/um, 5.00 um wide, limit 16,   6.57% of it, strap at y = 651.28 um fed at its west and east ends
    PASS balaguer_rte VSS TopMetal2  worst   6.8796 mA,   1.3759 mA/um, 5.00 um wide, limit 16,   8.60% of it, strap at y = 676.28 um fed at its west and east ends
    grid current balaguer_rte: PASS

Every other line is as before. The worst figure of each level is still a
Metal1 rail, 7.77% of the limit in the partition and 9.29% at the top.

.. list-table::
   :header-rows: 1

   * - Level and net
     - Strap layer
     - Before
     - Now, with the feed above
     - Now, whole load of the strap
   * - ``packet_core`` VDD
     - TopMetal1
     - 0.0000 mA, 0.00%
     - 
     - 1.455 mA, 4.41%
   * - ``packet_core`` VSS
     - TopMetal1
     - 0.0000 mA, 0.00%
     - 
     - 1.499 mA, 4.54%
   * - ``balaguer_rte`` VDD
     - TopMetal2
     - 0.0000 mA, 0.00%
     - 5.258 mA, 6.57%
     - 9.694 mA, 12.12%
   * - ``balaguer_rte`` VSS
     - TopMetal2
     - 0.0000 mA, 0.00%
     - 6.880 mA, 8.60%
     - 12.630 mA, 15.79%

The last column at the top comes from the same command without ``--feed``.
It bounds a strap's current wherever it is fed, and it stays far under the
limit, so the straps pass wherever the chip feeds them, within the open points
below. The TopVia2 currents add up to 63.17 mA on each net, which matches the
75.8 mW of so-top-08 at 1.2 V.

The check was seen to fail on bad inputs, each from copies of the top's ir
files in ``build/grid-bad``. With the 40 TopVia2 currents under the VSS strap
at y = 676.28 um set to zero::

    grid current: FAIL, VSS strap on TopMetal2 at y = 676.28 um draws no current through the vias under it in build/grid-bad/zero/VSS.current.csv, so its current is not known

With every TopVia2 row of VSS taken out::

    grid current: FAIL, VSS strap on TopMetal2 at y = 15.50 um draws no current through the vias under it in build/grid-bad/missing/VSS.current.csv, so its current is not known

With one TopVia2 row moved between two straps, with ``--feed north`` (an edge
that no strap end reaches), and with no ir folder::

    grid current: FAIL, via onto TopMetal2 at (38.84, 40.0) in build/grid-bad/offstrap/VSS.current.csv lies on no supply pin of VSS
    grid current: FAIL, VDD strap on TopMetal2 at y = 7.50 um has no end on the north edge, so its current was not computed
    grid current: FAIL, no build/grid-bad/none/VDD.current.csv

Each exited 1. The check as it stood before passed the first of these inputs,
with ``PASS balaguer_rte VSS TopMetal2  worst   0.0000 mA``.

Open points
-----------

* The feed at the ends is the example that the integration notes give, not a
  stated requirement on the chip's grid.
* The via currents come from sign-off's solution, in which every strap is an
  ideal source. Fed only at its ends, a strap has about 8.8 ohm from end to
  end (3044.64 um of 5 um TopMetal2 at sign-off's 0.0145 ohm a square), and
  some current would move through TopMetal1 to other straps. The totals stay
  the same, but each strap's figure is an estimate.
* In sign-off's solution at the top, each partition's current enters its
  TopMetal1 pins at their middle (y = 678.51 um, where the most loaded
  TopMetal1 segments meet), so the straps at y = 651.28 um (VDD) and
  676.28 um (VSS) carry 9.69 and 12.63 mA of load, against a median of
  0.66 mA a strap. The partitions' own grids would spread that current over
  all the straps that cross them, so these two figures are likely high and
  the others low.
* The partition's figures are bounds. Its current between the top's feeds,
  every 50 um, was not computed.
* The drop along the top's straps from the feeds was not computed. It still
  falls in the share that the chip has left.
