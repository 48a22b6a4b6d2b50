Run 25: the whole flow from a clean clone
=========================================

Run 25 is ``make signoff NUM_CORES=12`` in a clean clone of commit 5e6e679,
with an empty build folder, from synthesis to the hand-off views in one
call. Nothing was kept from an earlier run. The layout picture is
``r25_layout.png`` (``scripts/routed_picture.py``).

From commit c52d9a7, at which run 24 ran its stages from the detailed
route on, to commit 5e6e679 the routed ECO stages that are off
(``ECO_REPAIR=0``, ``ECO_ROUTE=0``) share procedures, the integration
tables' generator gains an option, the pending list is removed and the
documents are renewed; no flow stage that ``make signoff`` runs changed. Run 24
kept run 23's stages up to the global route (a clean clone of 9956ca4);
run 25 ran them all again.

Same layout as run 24
---------------------

Every stage's metrics file (``build/flow/logs/.../*.json``, without times
and memory) from synthesis to the fill equals run 24's, and so do the ECO
stages' swap and fix lists (``5_4_eco_swaps.tsv``, ``5_5_eco_fix.tsv``,
``5_6_eco_swaps.tsv``). The final DEF (``6_final.def``) is byte for byte
run 24's, and ``scripts/register_clones.py`` wrote the same listing and
table. Run 25 thus repeated run 24 at the same thread count (12); the
figures below are read from run 25's own reports.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 25 (wall time at 12 threads)
   * - synthesis
     - 2 min
   * - floorplan, placement with the register copies
     - 14 min
   * - clock tree
     - 12 min
   * - global route, with the split of nets over 64 loads
     - 45 min
   * - before the detailed route (``flow/pre_drt.tcl``, 4.5 min)
     - the same 4 clock nets mended as in run 24, 16 hold buffers, setup
       -44.62 ps to -0.11 ps on the estimate, hold +8.02 ps
   * - detailed route (78.1 min, peak 39.0 GB)
     - violations by pass 29,762, 4,703, 3,215, 103, 12, 0
   * - ECO stages, fill, final report and GDS
     - 14 min; setup swaps, fix plan and second round as in run 24
   * - ``signoff run`` inside ``make signoff``
     - 20 min: SIGNOFF PASS, 28 checks passing
   * - own checks and ``make handoff``
     - 15 min of own checks, all passing; 37 min of hand-off, every
       read-back passing

Sign-off
--------

``signoff run`` inside ``make signoff`` gave SIGNOFF PASS with 28 checks
passing (lock, frozen, antenna, rebuilt, levels and faults not applicable;
the clone's folder has no lock to compare). ``signoff run --record`` on the
same layout, with its own output folder, gave SIGNOFF PASS with 27 checks passing
(record not applicable, since it writes the figures) and wrote
``runs/signoff.csv``, whose figures equal those committed from run 24. Its report
(``report.json``) equals run 24's record in every check's items, notes
and figures; only the run times and the inputs' hashes differ (the GDS,
the database and the synthesized netlist carry dates or the clone's
path).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 236 s
   PASS  slack        42 of 42 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  drc          3 of 3 items passed, 619 s
   PASS  clocks       16 of 16 items passed, 649 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gooding_mud: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Run 25
   * - setup at SS, func
     - +0.023 ps at ``u_bmu.u_metric.metric_branch[754]`` (TT +166.4,
       FF +223.3; shift SS +657.7)
   * - hold
     - FF +0.48 ps at ``u_acs...metric[1][40]`` (SS +11.6, TT +7.8)
   * - slew, Liberty's 320 ps
     - no pin over, worst 300.1 ps at SS
   * - clock slew at TT, register pins
     - 41.0 ps, no pin of 10,785 over 60 ps
   * - port skew, ``clk`` at SS
     - 42.3 ps (47.05 allowed)
   * - clock latency, skew at SS
     - 429.8 ps, 142.3 ps
   * - IR drop, power
     - VDD 1.15%, VSS 1.04%; 87.75 mW (clock 8.36)
   * - cells, cell area
     - 103,390, 13,771 um2 (60.9%)
   * - DRC, LVS, routing
     - pass; 0 router violations, 0 deck markers

Own checks
----------

.. code-block:: text

   PASS reset xcheck: no unknown control output in 415 clk and 155 hclk cycles, resets released at 15.056 ns
   PASS register fanout: worst 24 sinks through buffers and inverters (u_bmu.u_builder.build_point_stage1[3]$_DFF_P_) of 9961 registers, limit 24
   PASS vt share: SLVT 10132 of 103390 standard cells, 9.80%, limit 32%
   PASS scan shift: 16 chains, 10778 flops, over 962 cycles
   PASS register clones: registers cloned: 624, none drives more than 24 sinks; clock gates cloned: 2
   PASS clock report: 2 clocks in 2 modes at 3 corners, worst clock-network slew 54.5 ps (func, ss)
   PASS stage slack: spread 73.4 ps from bmu_stage4 (0.0) to bmu_stage1 (73.4), limit 120 ps, every stage meets setup
   PASS handoff pins: gooding_mud 225.99 x 161.73 um, 225 signal pins, 0 faults
   PASS hand-off GDS: gooding_mud.gds read by KLayout: one top cell gooding_mud, 225.990 x 161.730 um as in the abstract, 187 cells, shapes on M1, M2, M3, M4, M5, M6, M7, M8, M9

The register copies are in ``r25_register_clones.rst``.
``make handoff`` then wrote every view and every read-back passed: 225 of
225 pins routed in the small top level, the SS model within 0.01 ps of
flat timing at all 94 stream port figures, the func SDC read alone at
+0.02 ps of setup and +12.00 ps of hold at SS, the LVS netlist's 229,056
cells as in the final database. Every read-back report equals run 24's, and
so do the views but for dates: the SPEF's ``*DATE`` line and the GDS's
library and structure dates.

What is open
------------

Hold at FF (+0.48 ps) and setup at SS (+0.02 ps) hold no margin beyond
sign-off's own.
