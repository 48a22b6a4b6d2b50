Run 25: registers cloned
========================

Run 25 is ``make signoff`` from a clean clone of 5e6e679. Its final
database is run 24's (the final DEF byte for byte), and
``scripts/register_clones.py`` wrote the same listing and table on both
runs, so this record holds for run 24 as well. Registers are
copied in two places. Three groups are copied in the RTL for timing (commit
40b00a6, from run 11g's reports), and ``(* keep *)`` keeps the copies apart
in synthesis. After global placement the flow copies every register of the
BMU, ACS and LLR that reaches 24 sinks or more through buffers and
inverters, by location, at most 20 sinks a copy (``flow/register_clone.tcl``).
The flow's copies are named ``clone_N_`` and the original's name.

RTL copies
----------

.. list-table::
   :header-rows: 1

   * - Register group
     - Registers in run 25
     - Sinks per register
     - Worst setup slack (ps)
   * - ``u_bmu.metric_dir_column[0]`` to ``[15]``, one per ACS source column
     - 32 (16 of them flow copies)
     - 13 to 14
     - +22.2
   * - ``u_bmu.metric_first_column[0]`` to ``[15]``
     - 16
     - 13 to 14
     - +35.4
   * - ``u_bmu.u_user_terms.user_b_stage3``, 8 words of 19 bits, one copy for each pair of rows
     - 325 (21 of them flow copies)
     - 13 to 24
     - +4.7

Flow copies
-----------

The tables below are written by ``scripts/register_clones.py`` (its
``register_clones.rst``), which compares the database before the copies
(``3_3_place_gp_unclone.odb``) with the final database. Slack before is
read on the globally placed database with ideal clocks and placement
parasitics; slack after on the final database with its extraction and
propagated clocks, in ``func`` at SS with ``constraints/func.sdc``. The
figures of the RTL copies above come from the same listing of the final
database (``after_sequential.tsv``).

Sinks are counted through buffers and inverters, with the pins on the output net in parentheses
where they differ. Copies count the original. Slack is the worst setup slack at the output in
func at SS.

Cloned registers
----------------

.. list-table::
   :header-rows: 1

   * - Original
     - Copies
     - Sinks before
     - Sinks after, most of a copy
     - Slack before (ps)
     - Slack after, worst copy (ps)
   * - ``u_acs.llr_first$_DFF_P_``
     - 13
     - 244 (3)
     - 20 (8)
     - 82.4
     - 147.3
   * - ``u_acs.llr_select[0]$_DFF_P_``
     - 7
     - 128 (1)
     - 20 (2)
     - 71.5
     - 92.2
   * - ``u_acs.llr_select[1]$_DFF_P_``
     - 7
     - 128 (1)
     - 20 (2)
     - 53.3
     - 106.0
   * - ``u_acs.llr_select[2]$_DFF_P_``
     - 7
     - 128 (1)
     - 20 (2)
     - 57.7
     - 91.4
   * - ``u_acs.llr_select[3]$_DFF_P_``
     - 7
     - 128 (1)
     - 20 (2)
     - 75.6
     - 107.3
   * - ``u_acs.offset_best[0]$_DFF_P_``
     - 2
     - 32 (2)
     - 17 (3)
     - 391.5
     - 333.8
   * - ``u_acs.offset_best[1]$_DFF_P_``
     - 2
     - 32 (5)
     - 17 (2)
     - 458.0
     - 428.2
   * - ``u_acs.offset_best[2]$_DFF_P_``
     - 2
     - 32 (6)
     - 17 (2)
     - 470.1
     - 452.2
   * - ``u_acs.offset_best[3]$_DFF_P_``
     - 2
     - 32 (1)
     - 17 (2)
     - 545.3
     - 485.9
   * - ``u_acs.offset_best[4]$_DFF_P_``
     - 2
     - 32 (1)
     - 17 (2)
     - 537.0
     - 509.4
   * - ``u_acs.offset_best[5]$_DFF_P_``
     - 2
     - 32 (3)
     - 17 (10)
     - 551.4
     - 488.6
   * - ``u_acs.offset_best[6]$_DFF_P_``
     - 2
     - 32 (2)
     - 17 (10)
     - 607.8
     - 529.7
   * - ``u_bmu.dir_stage2$_DFF_P_``
     - 6
     - 1
     - 21 (1)
     - 820.1
     - 587.4
   * - ``u_bmu.dir_stage2_delay$_DFF_P_``
     - 116
     - 2305 (1)
     - 21 (8)
     - 339.3
     - 489.6
   * - ``u_bmu.dir_stage3$_DFF_P_``
     - 2
     - 16 (1)
     - 17 (2)
     - 611.3
     - 433.5
   * - ``u_bmu.half_stage2$_DFF_P_``
     - 7
     - 1
     - 20 (2)
     - 820.3
     - 553.1
   * - ``u_bmu.half_stage2_delay$_DFF_P_``
     - 129
     - 2570 (2)
     - 21 (2)
     - 0.2
     - 40.2
   * - ``u_bmu.metric_dir_column[0]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (7)
     - 64.1
     - 80.4
   * - ``u_bmu.metric_dir_column[10]$_DFF_P_``
     - 2
     - 26 (2)
     - 14 (8)
     - 57.0
     - 22.2
   * - ``u_bmu.metric_dir_column[11]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (7)
     - 59.4
     - 37.4
   * - ``u_bmu.metric_dir_column[12]$_DFF_P_``
     - 2
     - 24 (5)
     - 13 (8)
     - 53.8
     - 59.5
   * - ``u_bmu.metric_dir_column[13]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (8)
     - 69.7
     - 69.5
   * - ``u_bmu.metric_dir_column[14]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (9)
     - 54.8
     - 52.1
   * - ``u_bmu.metric_dir_column[15]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (5)
     - 47.4
     - 58.8
   * - ``u_bmu.metric_dir_column[1]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (7)
     - 55.1
     - 86.7
   * - ``u_bmu.metric_dir_column[2]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (7)
     - 58.3
     - 77.0
   * - ``u_bmu.metric_dir_column[3]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (7)
     - 81.3
     - 72.2
   * - ``u_bmu.metric_dir_column[4]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (8)
     - 62.8
     - 61.8
   * - ``u_bmu.metric_dir_column[5]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (8)
     - 81.1
     - 70.3
   * - ``u_bmu.metric_dir_column[6]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (7)
     - 49.4
     - 51.8
   * - ``u_bmu.metric_dir_column[7]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (8)
     - 51.7
     - 64.8
   * - ``u_bmu.metric_dir_column[8]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (6)
     - 55.7
     - 48.4
   * - ``u_bmu.metric_dir_column[9]$_DFF_P_``
     - 2
     - 24 (7)
     - 13 (8)
     - 39.3
     - 47.3
   * - ``u_bmu.shift_stage2[0]$_DFF_P_``
     - 3
     - 1
     - 15 (2)
     - 787.1
     - 549.2
   * - ``u_bmu.shift_stage2[1]$_DFF_P_``
     - 3
     - 1
     - 15 (2)
     - 776.2
     - 553.8
   * - ``u_bmu.shift_stage2[2]$_DFF_P_``
     - 2
     - 1
     - 21 (2)
     - 818.2
     - 546.8
   * - ``u_bmu.shift_stage2[3]$_DFF_P_``
     - 2
     - 1
     - 19 (2)
     - 817.2
     - 503.5
   * - ``u_bmu.shift_stage2_delay[0]$_DFF_P_``
     - 42
     - 830 (2)
     - 21 (2)
     - 199.2
     - 401.5
   * - ``u_bmu.shift_stage2_delay[1]$_DFF_P_``
     - 41
     - 810 (2)
     - 21 (2)
     - 241.2
     - 437.5
   * - ``u_bmu.shift_stage2_delay[2]$_DFF_P_``
     - 39
     - 770 (1)
     - 21 (2)
     - 261.4
     - 467.6
   * - ``u_bmu.shift_stage2_delay[3]$_DFF_P_``
     - 35
     - 696 (1)
     - 21 (2)
     - 378.4
     - 452.4
   * - ``u_bmu.slot_stage2[0]$_DFF_P_``
     - 3
     - 1
     - 16 (2)
     - 820.1
     - 641.6
   * - ``u_bmu.slot_stage2[1]$_DFF_P_``
     - 3
     - 1
     - 16 (2)
     - 819.9
     - 631.8
   * - ``u_bmu.slot_stage2_delay[0]$_DFF_P_``
     - 43
     - 841 (3)
     - 21 (2)
     - 289.8
     - 186.7
   * - ``u_bmu.slot_stage2_delay[1]$_DFF_P_``
     - 43
     - 841 (9)
     - 21 (2)
     - 101.7
     - 105.2
   * - ``u_bmu.u_builder.build_pair[0]$_SDFFE_PP0P_``
     - 3
     - 49 (2)
     - 18 (11)
     - 288.7
     - 214.4
   * - ``u_bmu.u_builder.build_pair_stage2[0]$_DFF_P_``
     - 2
     - 32 (1)
     - 17 (10)
     - 577.6
     - 385.4
   * - ``u_bmu.u_builder.build_pair_stage2[1]$_DFF_P_``
     - 2
     - 32 (17)
     - 17 (2)
     - 549.6
     - 410.2
   * - ``u_bmu.u_builder.build_pair_stage2[2]$_DFF_P_``
     - 2
     - 32 (1)
     - 17 (10)
     - 557.9
     - 421.0
   * - ``u_bmu.u_builder.build_pair_stage2[3]$_DFF_P_``
     - 2
     - 32 (1)
     - 17 (10)
     - 567.6
     - 383.1
   * - ``u_bmu.u_builder.build_pair_stage2[4]$_DFF_P_``
     - 2
     - 32 (1)
     - 17 (10)
     - 578.3
     - 397.6
   * - ``u_bmu.u_builder.build_point_stage1[11]$_DFF_P_``
     - 2
     - 27 (6)
     - 15 (2)
     - 125.0
     - 109.0
   * - ``u_bmu.u_builder.build_point_stage1[15]$_DFF_P_``
     - 2
     - 25 (7)
     - 14 (9)
     - 154.7
     - 131.3
   * - ``u_bmu.u_builder.build_point_stage1[23]$_DFF_P_``
     - 2
     - 29 (8)
     - 16 (14)
     - 108.2
     - 87.6
   * - ``u_bmu.u_builder.build_point_stage1[35]$_DFF_P_``
     - 2
     - 28 (2)
     - 15 (10)
     - 167.9
     - 161.3
   * - ``u_bmu.u_builder.build_point_stage1[47]$_DFF_P_``
     - 2
     - 30 (1)
     - 16 (11)
     - 130.0
     - 126.1
   * - ``u_bmu.u_builder.build_shift_stage2[0]$_DFF_P_``
     - 4
     - 80 (2)
     - 21 (10)
     - 312.5
     - 185.6
   * - ``u_bmu.u_builder.build_shift_stage2[1]$_DFF_P_``
     - 5
     - 81 (1)
     - 18 (8)
     - 248.3
     - 209.5
   * - ``u_bmu.u_builder.build_shift_stage2[2]$_DFF_P_``
     - 2
     - 40 (2)
     - 21 (10)
     - 297.3
     - 219.9
   * - ``u_bmu.u_builder.build_shift_stage2[3]$_DFF_P_``
     - 2
     - 40 (2)
     - 21 (12)
     - 349.5
     - 203.3
   * - ``u_bmu.u_builder.build_slot[0]$_SDFFE_PP0P_``
     - 2
     - 37 (1)
     - 20 (10)
     - 42.3
     - 70.7
   * - ``u_bmu.u_builder.build_slot[1]$_SDFFE_PP1P_``
     - 2
     - 40 (3)
     - 21 (2)
     - 9.6
     - 26.5
   * - ``u_bmu.u_projection.power_stage1[0]$_DFF_P_``
     - 2
     - 35 (6)
     - 19 (2)
     - 77.2
     - 142.7
   * - ``u_bmu.u_projection.sample_stage1[10]$_DFF_P_``
     - 2
     - 27 (4)
     - 15 (10)
     - 186.4
     - 173.6
   * - ``u_bmu.u_projection.sample_stage1[2]$_DFF_P_``
     - 2
     - 24 (7)
     - 13
     - 121.3
     - 131.0
   * - ``u_bmu.u_projection.sample_sum_stage1[3]$_DFF_P_``
     - 2
     - 34 (2)
     - 18 (11)
     - 122.3
     - 113.8
   * - ``u_bmu.u_projection.sample_sum_stage1[8]$_DFF_P_``
     - 2
     - 24 (6)
     - 13 (10)
     - 55.1
     - 71.6
   * - ``u_bmu.u_user_terms.user_a_stage3[113]$_DFF_P_``
     - 2
     - 25 (1)
     - 14 (2)
     - 240.2
     - 93.9
   * - ``u_bmu.u_user_terms.user_a_stage3[132]$_DFF_P_``
     - 2
     - 26 (3)
     - 14 (2)
     - 231.5
     - 148.1
   * - ``u_bmu.u_user_terms.user_a_stage3[151]$_DFF_P_``
     - 2
     - 28 (7)
     - 15 (2)
     - 260.5
     - 117.3
   * - ``u_bmu.u_user_terms.user_a_stage3[170]$_DFF_P_``
     - 2
     - 25 (1)
     - 14 (2)
     - 262.1
     - 65.7
   * - ``u_bmu.u_user_terms.user_a_stage3[208]$_DFF_P_``
     - 2
     - 29 (1)
     - 16 (2)
     - 266.8
     - 100.3
   * - ``u_bmu.u_user_terms.user_a_stage3[227]$_DFF_P_``
     - 2
     - 26 (1)
     - 14 (2)
     - 286.5
     - 95.4
   * - ``u_bmu.u_user_terms.user_a_stage3[246]$_DFF_P_``
     - 2
     - 25 (4)
     - 14 (2)
     - 239.1
     - 97.2
   * - ``u_bmu.u_user_terms.user_a_stage3[272]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (2)
     - 294.0
     - 31.2
   * - ``u_bmu.u_user_terms.user_a_stage3[291]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (2)
     - 232.7
     - 78.6
   * - ``u_bmu.u_user_terms.user_a_stage3[303]$_DFF_P_``
     - 2
     - 25 (2)
     - 14 (2)
     - 257.7
     - 93.5
   * - ``u_bmu.u_user_terms.user_a_stage3[75]$_DFF_P_``
     - 2
     - 28 (2)
     - 15 (2)
     - 241.8
     - 48.8
   * - ``u_bmu.u_user_terms.user_b_stage3[113]$_DFF_P_``
     - 2
     - 25 (9)
     - 14 (13)
     - 245.8
     - 210.2
   * - ``u_bmu.u_user_terms.user_b_stage3[116]$_DFF_P_``
     - 2
     - 24 (13)
     - 13
     - 152.5
     - 81.4
   * - ``u_bmu.u_user_terms.user_b_stage3[135]$_DFF_P_``
     - 2
     - 24 (11)
     - 13
     - 134.1
     - 49.3
   * - ``u_bmu.u_user_terms.user_b_stage3[158]$_DFF_P_``
     - 2
     - 24 (14)
     - 13 (8)
     - 242.3
     - 199.4
   * - ``u_bmu.u_user_terms.user_b_stage3[177]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (10)
     - 284.2
     - 169.3
   * - ``u_bmu.u_user_terms.user_b_stage3[189]$_DFF_P_``
     - 2
     - 24 (1)
     - 13 (2)
     - 206.5
     - 94.5
   * - ``u_bmu.u_user_terms.user_b_stage3[196]$_DFF_P_``
     - 2
     - 24 (17)
     - 13 (10)
     - 269.2
     - 272.4
   * - ``u_bmu.u_user_terms.user_b_stage3[208]$_DFF_P_``
     - 2
     - 25 (2)
     - 14 (2)
     - 299.5
     - 229.1
   * - ``u_bmu.u_user_terms.user_b_stage3[215]$_DFF_P_``
     - 2
     - 24 (1)
     - 13 (10)
     - 300.7
     - 243.6
   * - ``u_bmu.u_user_terms.user_b_stage3[227]$_DFF_P_``
     - 2
     - 28 (1)
     - 15 (2)
     - 272.6
     - 235.9
   * - ``u_bmu.u_user_terms.user_b_stage3[246]$_DFF_P_``
     - 2
     - 25 (2)
     - 14 (2)
     - 250.3
     - 84.2
   * - ``u_bmu.u_user_terms.user_b_stage3[249]$_DFF_P_``
     - 2
     - 24 (10)
     - 13 (12)
     - 95.6
     - 37.9
   * - ``u_bmu.u_user_terms.user_b_stage3[272]$_DFF_P_``
     - 2
     - 24 (1)
     - 13 (10)
     - 226.7
     - 243.2
   * - ``u_bmu.u_user_terms.user_b_stage3[284]$_DFF_P_``
     - 2
     - 24 (6)
     - 13 (3)
     - 234.0
     - 186.0
   * - ``u_bmu.u_user_terms.user_b_stage3[291]$_DFF_P_``
     - 2
     - 24 (2)
     - 13 (10)
     - 242.4
     - 211.4
   * - ``u_bmu.u_user_terms.user_b_stage3[303]$_DFF_P_``
     - 2
     - 25 (2)
     - 14 (2)
     - 287.5
     - 214.7
   * - ``u_bmu.u_user_terms.user_b_stage3[63]$_DFF_P_``
     - 2
     - 24 (15)
     - 13 (9)
     - 239.6
     - 209.3
   * - ``u_bmu.u_user_terms.user_b_stage3[75]$_DFF_P_``
     - 2
     - 28 (8)
     - 15 (12)
     - 263.4
     - 198.0
   * - ``u_bmu.u_user_terms.user_b_stage3[78]$_DFF_P_``
     - 2
     - 24 (15)
     - 13
     - 160.2
     - 98.9
   * - ``u_bmu.u_user_terms.user_b_stage3[94]$_DFF_P_``
     - 2
     - 24 (8)
     - 13 (9)
     - 258.3
     - 224.3
   * - ``u_bmu.u_user_terms.user_b_stage3[97]$_DFF_P_``
     - 2
     - 24 (13)
     - 13 (9)
     - 144.5
     - 58.0
   * - ``u_llr.u_queue.head[0]$_SDFFE_PP0P_``
     - 3
     - 52 (2)
     - 19 (12)
     - 506.5
     - 369.6
   * - ``u_llr.u_queue.head[1]$_SDFFE_PP0P_``
     - 2
     - 27 (3)
     - 15 (4)
     - 513.0
     - 452.0

Cloned clock gates
------------------

.. list-table::
   :header-rows: 1

   * - Original
     - Copies
     - Sinks before
     - Sinks after, most of a copy
     - Slack before (ps)
     - Slack after, worst copy (ps)
   * - ``u_llr.u_stage1_gate.u_cell``
     - 2
     - 163
     - 161 (1)
     - none
     - none
   * - ``u_llr.u_stage2_gate.u_cell``
     - 2
     - 86
     - 84 (1)
     - none
     - none
