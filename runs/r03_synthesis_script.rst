ABC area script against the speed script
========================================

Runs 2 and 3 differ in the ABC script of synthesis. The flow's default
speed script rebuilds the logic as balanced lookup-table networks and then
buffers them. The area script maps with ``map`` against the clock period as
delay target, so it keeps the adders' carry structure. Both runs placed the
RTL of commit a9e9494, run 3 through detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Speed script (run 3a)
     - Area script (run 3)
   * - cells after synthesis
     - 96,352
     - 93,394
   * - cells after global placement
     - 104,721
     - 96,856
   * - core (um)
     - 
     - 226.80 x 162.00
   * - worst setup slack (ps), global placement
     - -203.5
     - -80.6
   * - total negative slack (ns), global placement
     - -205.7
     - -17.0
   * - worst setup slack (ps), detailed placement
     - 
     - -79.0
   * - total negative slack (ns), detailed placement
     - 
     - -16.7
   * - SLVT share
     - 5.5%
     - 5.5%
   * - routing overflow after global route
     - 
     - none, 28.1% of M2 to M7 used

The speed script lost on every stage. Its global placement, stage by stage:

.. code-block:: text

   bmu_stage3    5067 pins     -60.5 ps
   bmu_stage4    3072 pins    -203.5 ps
   bmu_builder  10986 pins     -84.7 ps
   acs           8391 pins    -148.0 ps
   llr_stage1     492 pins    -107.0 ps

Worst slack of each stage of the area script's run after detailed placement
(``scripts/placed_timing.tcl``):

.. code-block:: text

   bmu_stage1     516 pins      27.5 ps
   bmu_stage2    1041 pins      69.6 ps
   bmu_stage3    5067 pins     -25.0 ps
   bmu_stage4    3072 pins     -79.0 ps
   bmu_builder  10986 pins      19.6 ps
   acs           8391 pins      -7.9 ps
   llr_stage1     492 pins      11.0 ps
   llr_stage2     261 pins     100.5 ps
   llr_output     513 pins      62.1 ps

The area script is kept. The worst path is still the ``half_stage3``
selection of run 2, now 79 ps short.

.. image:: r03_layout.png
