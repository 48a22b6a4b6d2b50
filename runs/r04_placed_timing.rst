Placement within 5% of the period
=================================

Run 4 placed commit ad4a997, in which the energy view is loaded through a
fixed permutation for each half and direction (no per-position select) and
R1 of the compare-select array reduces 16 candidates to 8. It used the ABC
area script of run 3, 8 threads, and ran through detailed placement.

After detailed placement the branch-metric stage 4 still missed setup at
16 endpoints. The worst path shows a register of the user B terms whose
output net the resizer had left long and slow:

.. code-block:: text

   Startpoint: u_bmu.u_user_terms.user_b_stage3[31]$_DFF_P_
   Endpoint: u_bmu.u_metric.metric_branch[444]$_SDFF_PP1_
      5   22.1  286.3  162.1  162.1 ^ u_bmu.u_user_terms.user_b_stage3[31]$_DFF_P_/QN
                               -80.3   slack (VIOLATED)

The flow now repairs setup once after detailed placement
(``flow/post_detail_place.tcl``: ``repair_timing -setup``, then
legalization), so that the clock tree is built on the repaired netlist. The
repair inserted 2 buffers and resized 6 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4, detailed placement
     - Run 4, after setup repair
   * - cells after synthesis
     - 93,394
     - 90,648
     - 90,648
   * - core (um)
     - 226.80 x 162.00
     - 224.15 x 160.11
     - 224.15 x 160.11
   * - utilization at the floorplan
     - 55.95%
     - 55.92%
     - 55.92%
   * - cells after placement
     - 96,871
     - 93,225
     - 93,227
   * - worst setup slack (ps)
     - -79.0
     - -80.3
     - -2.4
   * - total negative slack (ns)
     - -16.7
     - -0.58
     - -0.0025
   * - routing overflow after global route
     - none
     - none
     - none, 26.8% of M2 to M7 used
   * - SLVT share
     - 5.5%
     - 8.0%
     - 8.0%

Worst slack of each stage after the repair:

.. code-block:: text

   bmu_stage1     516 pins      40.7 ps
   bmu_stage2    1041 pins      84.2 ps
   bmu_stage3    4875 pins      -2.4 ps
   bmu_stage4    3072 pins       7.6 ps
   bmu_builder  10410 pins      35.0 ps
   acs           5511 pins      16.5 ps
   llr_stage1     492 pins      -0.1 ps
   llr_stage2     261 pins     120.2 ps
   llr_output     513 pins      69.5 ps

The worst setup slack at SS in ``func``, with scan flops, clock gates, OCV
and uncertainty, is -2.4 ps, inside the 5% (-47 ps) asked of the placed
netlist. Clocks are still ideal: the tree, its skew and hold repair come
next. ``make check_vt`` gives 8.01% SLVT and ``make check_fanout`` a worst
register net of 18 sinks.

The global route used for congestion had no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              717395        336181           46.86%             0 /  0 /  0
   M3              971549        374455           38.54%             0 /  0 /  0
   M4              747607        258408           34.56%             0 /  0 /  0
   M5              802503        107940           13.45%             0 /  0 /  0
   M6              569347        107375           18.86%             0 /  0 /  0
   M7              665872         15065            2.26%             0 /  0 /  0
   Total          4474273       1199424           26.81%             0 /  0 /  0

No congestion picture was drawn. OpenROAD's heat map dump
(``gui::dump_heatmap``) reported the routing map as not populated in a
session without the GUI, and its image writer wrote no file on this
machine.

.. image:: r04_layout.png
