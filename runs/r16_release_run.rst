Run 16: the release run
=======================

Run 16 is a clean ``make signoff`` of commit 525083e at 12 threads, in a
fresh clone. It adds to run 15 a clock buffer of its own for each memory,
beside its clock pin; scan chains that start on the clock leaf nearest
their mean arrival; the repair on routed parasitics in ``make eco`` by
default, which routes again only the nets whose pins changed and meets a
pin without an access point by taking out that pin's net and routing
again; and the register clone record against the final layout.

Stages
------

Figures up to the global route are the flow's, at SS, with estimated
parasitics; from detailed routing on they are the flow's extraction. The
flow times ``func`` with ``scan_en`` and ``test_mode`` free, so its worst
endpoint after the tree is ``scan_out[15]``, reached from ``scan_en``
across the two clocks, a path that sign-off's ``func`` does not have.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 19,320 um2 of cells, as in run 15
     - 2 min
   * - placement
     - setup -1.5 ps after detailed placement, TNS -3.1 ps
     - 14 min
   * - clock tree
     - eight memory clock buffers; 114 buffers on 82 clock wires over
       40 um; links across clock leaves in the scan chains 6,925 to
       1,802; after the repair in the hook, setup -31.7 ps
       (``scan_out[15]``), 3,529 hold buffers, hold +5.2 ps
     - 15 min 26 s
   * - global route
     - no overflow, 28.05% of the resources; 246 buffers in 133 nets for
       slew; 588 buffers, 1,579 resized cells and 14 clones for setup,
       which ended at -35.5 ps at ``scan_out[15]`` (13 endpoints); 177
       hold buffers, hold +8.0 ps
     - 23 min 9 s
   * - detailed route
     - 0 violations after 5 iterations (28,558, 4,109, 2,803, 169, 4,
       0), 37.1 GB
     - 1 h 16 min
   * - ECO, threshold-voltage swaps
     - extracted -63.1 ps (TNS -2.37 ns); 154 swaps left +0.1 ps
     - 3 min
   * - ECO, repair on routed parasitics
     - 5 slew violations to 0 (36 buffers in 36 nets); hold -5.5 to +5.0
       ps (15 buffers at 14 endpoints), both in the flow's view before
       routing; 51 cells added, 98 nets routed again. Its detailed route
       stopped on DRT-1231 in its third pass, at
       ``u_control.u_tap_access.burst_taps[45]/D``; with that pin's net
       routed again, the second attempt stopped in its third pass at the
       scan enable of ``u_bmu.u_builder.gen_table[2].gen_pair[23].pair[35]``.
       The third attempt was stopped, and
       the flow went on from the swaps (below)
     - 1 h 24 min, stopped

Run 16 was then finished in the same clone with commit 07a42e1, which
makes ``make signoff`` go on from the swaps unless ``ECO_REPAIR=1``.
07a42e1 changes no input of the stages before; ``make signoff`` found
them up to date and ran the final stage, sign-off, the own checks and the
hand-off from the swapped database.

Sign-off
--------

``signoff run`` in ``make signoff`` gave SIGNOFF FAIL with 25 checks
passing: clocks failed only on the pending row of port skew, under which
nothing failed any more, and slack and electrical were open. With the
pending list of run 16, ``signoff run --record`` on the same layout read
SIGNOFF OPEN (24 passed; open: slack, clocks, electrical) and wrote
``runs/signoff.csv``. ``signoff run --release`` on the release commit
35b34bb read SIGNOFF FAIL: 25 checks pass, and slack, clocks and
electrical fail, since the release bars allow no open item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 15
   * - setup at SS, ``func``
     - +0.1 ps
     - +0.006 ps
   * - setup at TT, FF; ``shift`` at SS
     - +167.5 ps, +239.7 ps; +659.1 ps
     - +153.1 ps, +225.4 ps; +657.3 ps
   * - hold at FF, both modes
     - -3.5 ps at one endpoint, ``s_axis_tdata[1]`` to
       ``u_intake.capture_data[1]``
     - -8.9 ps over 30 endpoints, intake data to the write data of
       ``u_sample_buffer0``
   * - hold at SS, TT
     - +4.4 ps, +4.4 ps
     - +8.1 ps, +2.7 ps
   * - slew over 320 ps at SS, TT, FF
     - 5, 0, 0 pins, worst 320.2 ps; no capacitance miss
     - 80, 47, 81 pins, worst 355.6 ps
   * - clock slew at TT, register pins
     - 72.0 ps on 9 pins of a leaf of the LLR first stage's gate, at
       ``u_llr.llr_column_pair_stage1[2][7]``
     - 78.3 ps on 6 pins of the leaf shared with ``u_sample_buffer0``
   * - port skew of ``clk`` at SS, TT, FF
     - 33.4, 21.3, 14.7 ps (limit 47.05)
     - 49.9 ps at SS, at a scan chain's first flop
   * - clock latency, skew at SS
     - 450.6 ps, 110.8 ps
     - 451.3 ps, 115.0 ps
   * - static IR drop
     - VDD 1.15% (8.02 mV), VSS 1.12% (7.85 mV)
     - VDD 1.15%, VSS 1.10%
   * - DRC, LVS, routing
     - 0 markers (258 rules), pass, pass
     - 0 markers, pass, pass
   * - power on the workload
     - 85.68 mW (clock 8.46, memories 42.96, leakage 1.22)
     - 85.58 mW
   * - cells, cell area, utilization
     - 99,804, 13,296 um2 plus 8,086 um2 of macros, 59.6%
     - 99,927, 13,302 um2, 59.6%

The memory clock buffers took the hold miss at the sample buffer's write
data away and moved the clock slew miss off the memory leaves. The scan
chain heads took the port skew of ``clk`` at SS from 49.9 to 33.4 ps. The
repair on routed parasitics would have taken the hold and slew misses, in
the flow's view, had its route finished.

The hold miss is a stream input. Its budget counts from the mean arrival,
and at FF sign-off takes ``u_bmu.u_projection.tap_stage1[24]`` as the
reference pin, whose clock arrives at 265.5 ps, while the capture
register's arrives at 293.1 ps. The path already holds one hold buffer.

Worst setup paths at SS in ``func``, from sign-off's report
(``scripts/worst_paths.py``; the report holds five paths of ``clk``):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Launch clock (ps)
     - Capture clock (ps)
     - Data (ps)
     - From
     - To
   * - +0.1
     - 479.0
     - 388.1
     - 794.2
     - ``u_bmu.u_metric.energy_view_stage3[829]``
     - ``u_bmu.u_metric.metric_branch[395]``
   * - +0.2
     - 507.9
     - 380.1
     - 740.2
     - ``u_bmu.u_user_terms.user_a_stage3[213]``
     - ``u_bmu.u_metric.metric_branch[316]``
   * - +0.3
     - 488.2
     - 389.6
     - 770.3
     - ``u_bmu.u_user_terms.user_a_stage3[21]``
     - ``u_bmu.u_metric.metric_branch[46]``
   * - +0.4
     - 496.9
     - 401.2
     - 789.9
     - ``u_bmu.u_user_terms.user_a_stage3[268]``
     - ``u_bmu.u_metric.metric_branch[498]``
   * - +0.5
     - 477.2
     - 388.5
     - 805.3
     - ``u_bmu.u_metric.energy_view_stage3[992]``
     - ``u_bmu.u_metric.metric_branch[951]``

As in run 15, the branch-metric registers are clocked 89 to 128 ps before
the registers that feed them, and the swaps closed setup on these paths.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 16
   * - four-state reset, floorplan, scan shift
     - pass; 16 chains, 10,154 flops
   * - register fanout
     - pass, 18 sinks at most (limit 24)
   * - SLVT share
     - pass, 8.90% (limit 32%)
   * - register clones
     - pass, no register cloned between the placement before its repair
       and the final layout; one clock gate cloned. The RTL copies are in
       ``r15_register_clones.rst``, with slack from run 15
   * - clock report
     - fails: 29 pins of ``clk`` over 60 ps at SS, worst 93.2 ps at the
       input of ``wire14021``; 21 pins at TT (81.5 ps) and 20 at FF (78.6
       ps), worst at the input of
       ``clkbuf_4_7_0_u_bmu.gen_slot[1].context_clock``; register pins
       79.0 ps and memory pins 21.6 ps at SS (run 15: 88.0, 83.6 and
       82.8 ps)
   * - stage slack
     - pass: spread 62.7 ps from ``bmu_stage4`` (+0.1 ps) to
       ``bmu_stage1`` (+62.8 ps), every stage meeting setup (table below)

Stage slack
-----------

Worst setup slack at SS in ``func`` of each pipeline stage on the routed
layout (``scripts/stage_slack.py``, own checks of run 16). A stage is one
cycle of the two fixed-latency paths, as the specification defines it.
The spread over the seven stages is 62.7 ps, against 120 ps. Storage that
holds its value for a burst or longer, the builder and the output queue
are listed below the stages, outside the spread.

.. list-table::
   :header-rows: 1

   * - Group
     - Kind
     - Registers
     - Worst slack (ps)
     - Worst register
   * - ``bmu_stage1``
     - stage
     - 111
     - +62.8
     - ``u_bmu.u_projection.power_stage1[14]``
   * - ``bmu_stage2``
     - stage
     - 254
     - +18.8
     - ``u_bmu.u_projection.product_a_stage2[47]``
   * - ``bmu_stage3``
     - stage
     - 1,777
     - +18.1
     - ``u_bmu.u_metric.energy_view_stage3[916]``
   * - ``bmu_stage4``
     - stage
     - 1,071
     - +0.1
     - ``u_bmu.u_metric.metric_branch[395]``
   * - ``llr_stage1``
     - stage
     - 164
     - +1.6
     - ``u_llr.llr_row_pair_stage1[0][6]``
   * - ``llr_stage2``
     - stage
     - 87
     - +43.0
     - ``u_llr.llr_one_stage2[1][8]``
   * - ``llr_stage3``
     - stage
     - 127
     - +38.7
     - ``u_llr.u_queue.m_axis_tdata[27] from llr_stage2``
   * - ``bmu_context``
     - storage
     - 420
     - +384.9
     - ``u_bmu.gen_slot[0].difference[16]``
   * - ``bmu_energy_tables``
     - storage
     - 3,456
     - +31.4
     - ``u_bmu.u_builder.gen_table[1].gen_pair[16].pair[24]``
   * - ``bmu_builder``
     - storage
     - 168
     - +38.6
     - ``u_bmu.u_builder.build_point_stage1[10]``
   * - ``llr_queue``
     - storage
     - 49
     - +33.3
     - ``u_llr.u_queue.m_axis_tdata[29]``

Hand-off
--------

``make handoff`` in ``make signoff`` built every view from run 16's final
database with the measured Liberty checks of commit 340ae03, and read
each back: every port has its LEF pin (225 signal pins); the LEF in a
small top level routed 225 of 225 pins without a violation; the SDC of
``func`` read alone gave setup +0.11 ps and hold +3.88 ps at SS (on a
clock crossing's path delay), that of ``shift`` setup +659.07 ps; the SS
model in a top level matched flat timing at all 94 stream-port figures,
largest difference 0.01 ps.

``make signoff`` ended with exit status 2, since the own clock report
failed.
