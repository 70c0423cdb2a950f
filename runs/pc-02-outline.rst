Partition outline against the routed utilization
================================================

Run pc-02 took the partition (commit 1e0b1cd) from placement to GDS for the
first time, on the outline that the plan derived with 18% of cell growth
between the scan-inserted netlist and the routed layout.

The layout closed easily, but the partition came out too large. The routed
cells grew only 3.5% over the scan-inserted area, not 18%, so standard cells
and macros filled 47.3% of the core against the 52% that the specification
asks for (design review finding R5 covers the opposite case, an outline that is
too small).

::

    scan-inserted cell area   295,965 um2
    routed cell area          306,414 um2   (+3.5%)
    die                       686.40 x 1364.58 um
    utilization, routed       47.3%

We kept the rule (size from the scan-inserted area plus growth, at 52%) and
replaced the plan's growth figure with the measured one, rounded up to 4%. Run
pc-03 (commit 622eca2) then routed at 52%.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Routed utilization
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router violations
   * - pc-02
     - 686.40 x 1364.58
     - 47.3%
     - +0.638
     - +0.057
     - 0
   * - pc-03
     - 657.12 x 1307.88
     - 51.7%
     - +0.848
     - +0.057
     - 0

Timing in both runs is the flow's own analysis at the slow corner (setup) and
the fast corner (hold), with extracted parasitics, the locked uncertainty and
5% derates. Sign-off's own timing of pc-03 is in the run table.
