Run 15: the clock mass in the west BMU and the empty south-east corner
=====================================================================

Two features of the layout picture (``r15_layout.png``) are measured here
on run 15's final layout by ``scripts/layout_regions.py``::

   B=build/flow/results/asap7/gooding_mud/base
   python3 scripts/layout_regions.py --final $B/6_final.def \
     --placed $B/3_3_place_gp.odb --spef $B/6_final.spef \
     --power build/signoff/gooding_mud/power

Clock wiring in the west BMU
----------------------------

The dense clock wiring over the west half of the BMU is the subtrees of
the 96 clock gates of the energy-table builder, one for each table and
entry pair, each clocking 36 table flops. They hold 57.6% of the routed
clock wire but draw 0.6% of the clock network's power, since the builder
runs once per burst and its gates are closed for the rest of the
workload.

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Buffers
     - Sinks
     - Wire (um)
     - Wire share
     - Wire cap (fF)
     - Pin cap (fF)
     - Power (mW)
     - Power share
   * - builder gates
     - 96
     - 519
     - 3,456
     - 25,417
     - 57.6%
     - 4,368
     - 3,361
     - 0.054
     - 0.6%
   * - metric view gate
     - 1
     - 74
     - 1,152
     - 2,326
     - 5.3%
     - 406
     - 784
     - 1.165
     - 14.0%
   * - rest
     - 26
     - 643
     - 5,561
     - 16,350
     - 37.1%
     - 2,704
     - 5,218
     - 7.114
     - 85.4%
   * - whole clock network
     - 123
     - 1,236
     - 10,169
     - 44,093
     - 100%
     - 7,478
     - 9,363
     - 8.333
     - 100%

Sinks include the eight memory clock pins. Power is sign-off's on the
workload at TT.

The gates cannot be shared, since each has its own enable (table and
entry pair). A gate's 36 flops spread over a half-perimeter of 90 um
(median; 73 to 150 um), so the leaf diameter of 30 um, not the 20-sink
limit, sets the number of leaves of each gate. Larger
leaves would save buffers but not the wire, which follows the scattered
flops, and a leaf spread over 54.7 um reached 129.5 ps of slew in run
11g. With 0.054 mW at stake the builder's tree stays as it is. The ``VSS``
peak near these leaves in run 12 came from the memory grid's halo, not
from this tree (run record "Closure trials on runs 12 to 14").

The empty south-east corner
---------------------------

The database has no region and no placement blockage. Cells cover 46.5%
of the rows after global placement against a density target of 60%
(``PLACE_DENSITY``), so about a fifth of the rows stay empty wherever no
net pulls cells. No unit's nets lead to the south-east corner. The BMU's
external nets go to the ACS, the control and the intake, and the LLR sits
beside store bank 1, between the ACS and the east pins.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Placed
     - Final
     - Signal wire per track
     - Clock wire (um)
   * - south-east corner
     - 200 to 226
     - 0 to 60
     - 0.023
     - 0.023
     - 0.008
     - 105
   * - ACS channel
     - 140 to 180
     - 80 to 140
     - 0.550
     - 0.625
     - 0.215
     - 2,160
   * - west BMU
     - 0 to 40
     - 40 to 100
     - 0.581
     - 0.675
     - 0.182
     - 15,373
   * - whole die
     - 0 to 225.99
     - 0 to 161.73
     - 0.465
     - 0.502
     - 0.170
     - 44,093

Placed and final are the share of the row area covered by cells after
global placement and in the final layout. Signal wire per track is the
routed signal wire on M2 to M7 against the track length there, without
the supply straps' share.

The final global route of run 15 has no overflow. The congestion in its
intermediate passes (global route log) lay over the bank 0 store
memories, where M2 to M4 are blocked, and comes from the ACS's own nets
and the stores. Moving BMU cells into the south-east corner would
lengthen the BMU's nets to the ACS and leave that demand as it is, so the
corner stays empty.
