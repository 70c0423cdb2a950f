pw-01: supply grid current density and drop
===========================================

The specification's grid sizing needs each layer's worst current against the
kit's DC limits. Sign-off's static drop analysis writes the current of every
grid segment (``ir/NET.current.csv``) but does not judge it, so the new
``make check-grid-current-LEVEL`` (``checks/grid_current.py``) holds each
segment against its layer's narrowest supply wire, or a via against the fewest
cuts of any supply via on its layer, and fails on any figure over the
technology LEF's ``DCCURRENTDENSITY`` or on a missing or unreadable file.

The layouts are those that the flow built from commit ``fcd886e``. Power and
drop come from ``signoff run ... --only power,ir`` into ``build/signoff/ir-pc``
and ``build/signoff/ir-top``. The top's run found no whole run of the partition
beside it and gave 28.3 mW, which leaves the partitions' own current out of
the top's grid, so its figures are low. The final whole runs repeat both.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Drop VDD / VSS
     - Worst layer
     - Share of its limit
   * - packet_core
     - 11.87
     - 0.05% / 0.08%
     - Metal1 rail, 34 uA (0.078 mA/um)
     - 7.8%
   * - balaguer_rte
     - 28.34 (partitions left out)
     - 0.08% / 0.10%
     - Metal1 rail, 67 uA (0.151 mA/um)
     - 15.1%

Other layers stay lower: the via stacks at 1.6% (partition) and 3.7% (top) of
0.4 mA a cut, TopVia1 at 3.1% and 4.2%, the SRAM straps on Metal5 at 6.2% and
1.7%, and TopVia2 into the partitions' pins at 0.6%. TopMetal1 in the partition
and TopMetal2 at the top carry no current in these figures, since each is fed
whole as a pin. Figures on the SRAMs' Metal4 pins and Metal5 straps rest on the
SRAMs' typical Liberty power and LEF pins and are estimates.

No Metal5 strap was added across the partition's rows: with the rails at 8% of
their limit and the drop at 0.08% of the supply against the partition's 2%,
the rails need none (specification, section Grid sizing).

The check was seen to fail on two bad inputs: with an ir folder in a scratch
folder that held no ``VDD.current.csv`` (``grid current: FAIL, no
SCRATCH/VDD.current.csv``, SCRATCH standing for that folder), and with every
VDD current scaled by 20::

    FAIL packet_core VDD Metal1     worst   0.5712 mA,   1.2982 mA/um, 0.44 um wide at least, limit 1, 129.82% of it
    FAIL packet_core VDD Metal5     worst   1.5384 mA,   2.4813 mA/um, 0.62 um wide at least, limit 2, 124.06% of it
    grid current packet_core: FAIL
