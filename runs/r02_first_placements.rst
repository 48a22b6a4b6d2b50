First placements
================

The first two runs took the RTL as it then stood through synthesis,
floorplan and global placement with the flow's stock synthesis script (ABC
speed script) at 8 threads. Timing is at SS in ``func`` with placement
parasitics and ideal clocks.

Run 1, branch-metric stage 3
----------------------------

The flow synthesized 91,820 cells. The worst path after global placement
ran from the slot select of the energy tables to a branch-metric register:

.. code-block:: text

   Startpoint: u_bmu.slot_select_stage2[0]$_DFF_P_
   Endpoint: u_bmu.u_metric.metric_branch[302]$_SDFF_PP1_
      27   26.70   75.02   53.85  229.34 ^ place53184/Y (BUFx5_ASAP7_75t_L)
      18   16.44  107.31   73.43  316.54 ^ place53182/Y (BUFx2_ASAP7_75t_L)
                               -415.48   slack (VIOLATED)

One register selected among the three energy tables for all 1,216 view
bits, and the same stage then added three 20-bit terms and clipped them.
The selection moved into a registered energy view, loaded in the stage
before, and the addition got a stage of its own.

Run 2, branch-metric stage 4
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - cells after synthesis
     - 91,820
     - 96,883
   * - core (um)
     - 
     - 230.58 x 164.70
   * - worst setup slack (ps)
     - -415.5
     - -154.2
   * - total negative slack (ns)
     - 
     - -101.2
   * - failing endpoints
     - 
     - 2,302
   * - routing overflow after global route
     - 
     - none, M2 48% used

Every failing endpoint of run 2 is a branch-metric register. The worst path
starts at the single flop ``u_bmu.half_stage3``, which selects the energy
of each of the 128 positions between the two halves of a step, 2,432
multiplexer inputs in all. About 300 ps of the path is the buffer tree of
that flop. The fix in the RTL changes which state each row of the
compare-select array updates in each half, so that the energy of every
position in every half is one fixed permutation of the table, chosen once
for the whole view instead of at each position (run 4).
