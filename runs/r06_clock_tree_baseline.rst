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

The 357 ps of ``report_clock_latency`` mixes corners: its minimum comes
from the fast corner. Late clock arrivals at SS, read pin by pin
(``arrival_max_rise``), show the real spread:

.. list-table::
   :header-rows: 1

   * - Clock pins at SS
     - Count
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
   * - BMU registers
     - 7,075
     - 470
     - 532
     - 624
   * - ACS registers
     - 1,653
     - 490
     - 521
     - 551
   * - LLR registers
     - 427
     - 471
     - 503
     - 546
   * - memories
     - 16
     - 498
     - 535
     - 558
   * - clock gates in the BMU
     - 105
     - 293
     - 441
     - 518

Insertion delay is about 530 ps, so the 5% derates alone put about 50 ps
between the early and late arrival of a register. Registers behind a clock
gate sit about 100 ps earlier than their ungated neighbours, because the
builder balances each gate's subtree on its own. With the committed SDC
read in ``func`` the worst path after the tree is in the LLR's first
stage, which the early gated branch captures 134 ps before the ACS launches:

.. code-block:: text

   Startpoint: u_acs.llr_select[0]$_DFF_P_
   Endpoint: u_llr.llr_column_pair_stage1[0][7]$_DFF_P_
          538.7  538.7   clock network delay (propagated)
          404.4 1345.4   clock network delay (propagated)
                -137.0   slack (VIOLATED)

Setup went from -2.4 ps with ideal clocks to -184.6 ps in the flow's
constraints (TNS -55.7 ns). ``-balance_levels`` is obsolete in this
OpenROAD and changed nothing. A trial that delayed each gate's clock input
by buffers towards the ungated median moved the worst path by 6 ps only,
and was not kept.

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
  tables have 96 gates of 36 flops each);
- a shorter insertion delay, with a stronger trunk on M5 and M6, since
  every 100 ps of insertion costs 10 ps of derate.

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
