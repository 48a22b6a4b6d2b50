Stock clock tree on the placed netlist
======================================

Runs 5 and 5a built the clock tree on run 4's placed database with the
flow's stock ``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets``, to see what a tree designed for the floorplan must
fix. Run 5a modelled the clock wires on M5 (``set_wire_rc -clock -layer
M5``) and stopped before timing repair. Run 5 kept the platform's clock
wire model and went on to the flow's repair after the tree.

The builder puts the 8 memories and the 121 clock gates on one tree of 129
sinks (``clk``) and the 3,098 ungated registers on another (``clk_regs``),
and builds a separate subtree under each clock gate. Run 5a, propagated
clocks at SS:

.. code-block:: text

   Clock clk
    216.64         network latency u_llr.llr_column_pair_stage1[0][1]$_DFF_P_/CLK
            573.82 network latency u_bmu.u_projection.product_b_stage2[64]$_DFF_P_/CLK
            357.18 skew
    519.33 source latency u_compute_reset.sync_stage[1]$_DFF_P_/CLK ^
   -238.97 target latency u_bmu.u_metric.u_view_gate.u_cell/CLK ^
    308.60 setup skew
   Clock hclk
            120.95 skew

   tns max -55728.82
   wns max -184.62

The registers behind clock gates arrive up to 357 ps after the ungated
ones, because each gated branch adds the gate tree, the gate and its own
subtree, and the builder does not balance these branches against the
register tree. Setup went from -2.4 ps with ideal clocks to -184.6 ps
(TNS -55.7 ns). ``-balance_levels`` is obsolete in this OpenROAD and
changed nothing.

Run 5's repair after the tree reached -49.2 ps but left TNS at -26.5 ns
over 2,715 endpoints after half an hour, so a repair cannot stand in for
a balanced tree.

What the tree needs, for the next runs:

- a trunk from the north edge above the compare-select array, with the
  clock gates placed as leaves of that trunk at the same depth as the
  register clusters, so that gated and ungated registers see the same
  insertion delay;
- the memories' clock pins moved from the gate tree to the register tree;
- the fabric clock kept to the control region in the south-west;
- fewer clock gates where one gate serves many small groups (the energy
  tables have 96 gates of 36 flops each).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4, ideal clocks
     - Run 5a, tree, before repair
     - Run 5, tree, after repair
   * - worst setup slack (ps)
     - -2.4
     - -184.6
     - -49.2
   * - total negative slack (ns)
     - -0.0025
     - -55.7
     - -26.5
   * - clk skew (ps)
     - 
     - 357
     - 
