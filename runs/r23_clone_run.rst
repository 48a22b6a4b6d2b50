Run 23: register copies by location, and the flow's scan enable
===============================================================

Run 23 is ``make signoff NUM_CORES=12`` in a fresh clone of commit
9956ca4 with an empty build folder. Every stage ran from synthesis to the
hand-off in one pass. The layout picture is ``r23_layout.png``
(``scripts/routed_picture.py``).

The causes
----------

The register fanout check counted the pins on a register's own net. A
buffer or inverter only passes the value on, so the sinks behind it belong
to the register. Counted through them, 58 registers of the BMU, ACS and LLR
drove more than 24 sinks on the synthesized netlist, worst
``u_bmu.half_stage2_delay`` (2,570), ``u_bmu.dir_stage2_delay`` (2,305),
the slot and shift flags of the same stage (696 to 841),
``u_acs.llr_first`` (244) and ``u_acs.llr_select[0]`` to ``[3]`` (128
each). The check passed them, at 18 pins.

The flow's constraints timed ``scan_en`` from both clocks, so the path
through the scan output gating to ``scan_out[15]`` was a crossing from
``clk`` into ``hclk`` under the 941 ps bound. It was the flow's worst
setup endpoint from run 15 on, and the ECO fix plan kept any swap that
kept that worst slack.

The fixes
---------

- ``scripts/register_fanout.py`` counts sinks through buffers and
  inverters and fails over 24.
- ``flow/register_clone.tcl`` runs after global placement, ahead of the
  scan stitch. Each unit register with 24 sinks or more loses the buffers
  and inverters behind it, its sinks are split by location into groups of
  at most 20, and each group past the first gets a copy of the register at
  its centre, with an inverter for sinks of the other polarity. Upstream
  registers that the copies load are copied in a later pass.
- In the flow's branch of ``constraints/func.sdc``, ``scan_en`` is timed
  from ``hclk`` alone.
- The fix plan keeps a trial only when no endpoint falls under 0 ps of
  setup and none under 0 ps falls further (``flow/eco_common.tcl``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
   * - global placement and copies (7.4 min)
     - 101 registers copied in two passes (92, then 9 upstream), 624
       copies; 10,580 compute and 198 fabric registers on the chains
   * - detailed placement and its setup repair
     - WNS -2.67 ps, TNS -10.2 ps; register fanout check: worst 24 sinks
       of 9,961 registers
   * - clock tree (12.8 min)
     - after repair WNS -7.11 ps, TNS -467 ps, hold -1.13 ps, 2,655 hold
       buffers
   * - global route (45.5 min)
     - setup repair from -282.7 ps at 3,537 endpoints to -3.07 ps at 45;
       612 hold buffers; after the incremental route -42.07 ps at
       ``u_acs...metric[0][0]`` to ``candidate_stage1[0][13]``, hold
       +7.95 ps; split 19 nets with 75 buffers
   * - detailed route (79.3 min, 37.3 GB)
     - violations by pass 29,323, 4,746, 3,340, 142, 15, 2, 2, 0
   * - ECO, setup swaps
     - -56.3 ps extracted; 388 swaps left 0.0 ps; hold -9.4 ps
   * - ECO, fix plan
     - slew: no net over 310 ps; hold: ``hold19199`` to ``HB2xp67``
       (+1.83 to +10.89 ps at an LLR queue scan input), 8 ACS metric
       endpoints left (-8.68 ps), no slower twin on their data paths;
       clock: the view gate's leaf and a user term gate buffer to SLVT
       (77.0 to 75.4 ps and 113.0 to 112.1 ps at SS); no setup endpoint
       under 0 ps; second round: no swap

Before routing, sign-off's gate-level simulation on the placed netlist
with the copies passed 24 of 24 runs.

Sign-off
--------

``signoff run`` in ``make signoff`` gave SIGNOFF FAIL with 25 checks
passing: slack (hold at FF), clocks (clock slew at TT) and record (the
recorded figures were run 19's). With the two misses in
``signoff/pending``, ``signoff run --record`` on the same layout read
SIGNOFF OPEN and wrote ``runs/signoff.csv``.

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.008678 ns (at least 0), u_acs.candidate_stage2[1][76]$_DFF_P_/QN to
                u_acs.gen_direction[0].gen_half[0].metric[1][40]$_DFF_P_/D; 8 of 22461 endpoints miss, by 0.03501 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 72.17 ps (at most 60), u_bmu.u_metric.energy_view_stage3[79]$_DFF_P_/CLK; 1 of 10785 pins over
   PASS  electrical   13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Item
     - Run 23
     - Run 22
   * - setup at SS, func
     - +0.031 ps (TT +163.6, FF +220.9; shift SS +657.3)
     - +0.036 ps
   * - hold
     - FF -8.68 ps at 8 endpoints (SS +8.9, TT +2.2)
     - FF +2.25 ps
   * - slew, Liberty's 320 ps
     - no pin over, worst 303.5 ps at FF
     - no pin over, worst 299.5 ps
   * - clock slew at TT, register pins
     - 72.17 ps, 1 of 10,785 pins over 60 ps
     - 45.6 ps
   * - port skew, ``clk`` at SS
     - 43.4 ps (47.05 allowed)
     - 46.8 ps
   * - IR drop, power
     - VDD 1.15%, VSS 1.04%; 87.70 mW (clock 8.33)
     - 1.15%; 85.20 mW (clock 7.89)
   * - cells, cell area
     - 103,336, 13,763 um2 (60.8%)
     - 100,168
   * - register fanout
     - 24 sinks through buffers and inverters
     - 18 pins on the own net; not judged through buffers

The hold miss and the own clock report's worst pin have one cause. The
ACS metric registers hang on their gates' subtrees behind the wire buffer
``wire14183``, a BUFx3 that drives a 25 fF clock wire to ``wire14182``
(134.5 ps of slew at its input at SS). Their clock arrives 85 ps after the
leaf of the launching ``candidate_stage2`` registers at FF, which the
inverter and OA21 between them do not cover.

Own checks
----------

.. code-block:: text

   PASS register fanout: worst 24 sinks through buffers and inverters (u_bmu.u_builder.build_point_stage1[3]$_DFF_P_) of 9961 registers, limit 24
   PASS vt share: SLVT 9991 of 103336 standard cells, 9.67%, limit 32%
   PASS scan shift: 16 chains, 10778 flops, over 962 cycles
   PASS register clones: registers cloned: 624, none drives more than 24 sinks; clock gates cloned: 2
   FAIL clock report: clock slew over the limit: 11 pins of clk at ss in func, worst 134.5 ps at wire14182/A; ...
   PASS stage slack: spread 73.2 ps from bmu_stage4 (0.0) to bmu_stage1 (73.3), limit 120 ps, every stage meets setup

The four-state reset check passed. The clock report's 11 pins at SS are
``wire14182/A`` (134.5 ps), seven leaf buffer inputs on one first-level net
of ``u_bmu.u_user_terms.u_user_b_gate`` (66.4 to 110.4 ps), ``wire14073/A``
(98.4 ps) and ``energy_view_stage3[79]/CLK`` (75.4 ps). The register copies
are in ``r23_register_clones.rst``. ``make handoff`` then wrote every view
and every read-back passed: 225 of 225 pins routed in the small top level,
the SS model within 0.00 ps of flat timing at all 94 stream port figures,
and the func SDC read alone at +0.03 ps of setup.

Trial not in the flow
---------------------

On run 23's ECO database the fix plan was tried with one more step, the
capture clock buffers of each hold miss at their SLVT twin and the launch
clock buffers at their LVT twin, under the setup guard and the same guard
for hold. Seven swaps took the worst hold from -8.68 to -5.32 ps, and the
guards refused the rest (the gate leaf to SLVT lost hold at other
endpoints, the shared buffers above it lost setup). Hold buffers routed on
the 8 inputs, or a stronger ``wire14183``, remain to be done.
