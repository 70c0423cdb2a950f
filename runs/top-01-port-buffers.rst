Top placement: broadside port buffers
=====================================

Run top-01 placed the top (commit 8529ad4 settings, with the partitions flush
against the south edge) and globally routed a copy. The copy did not route:
the router's first pass left 151,763 violations, and 17% of the die was over
capacity, most of it at the south corners of the four partitions.

The picture showed the cause. The broadside groups (p0rx to p1tx) drop straight
from the south edge into the partitions, and every such port gets a buffer.
With the partitions on the edge there was no row below them, so the placer put
the buffers up to 1.4 mm away, above the partitions or in the host region, and
each of the 300 broadside nets crossed a partition and came back.

Run top-02 (commit 4881206) lifted the partitions by three rows above their
keep-out, which gives a strip of standard-cell rows under them for the port
buffers. The buffers now sit straight above their pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Partitions
     - Die over capacity
     - Worst edge
   * - top-01
     - on the south edge
     - 17%
     - unroutable (151,763 first-pass violations)
   * - top-02
     - lifted 26.46 um
     - 1%
     - 130% near bank 1

The remaining hot spot by bank 1 was taken up later by widening the host
region to 360 um (commit 48e911c), after which the top routed (run top-03).
