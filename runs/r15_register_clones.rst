Registers cloned for timing
===========================

Three register groups are copied in the RTL for timing, each from the
routed timing of run 11g (commit 40b00a6), and ``(* keep *)`` on their
``always_ff`` blocks keeps the copies apart in synthesis. The flow cloned
no register in runs 12, 13, 15, 16 and 17: the sequential instances of each
final database match those of its synthesis by name, apart from clock gates
that the clock tree builder split off the LLR stage gates: two in runs 12
and 13 (``clone_1_u_llr.u_stage1_gate.u_cell`` and
``clone_1_u_llr.u_stage2_gate.u_cell``, two sinks each) and one in runs 15,
16 and 17 (``clone_1_u_llr.u_stage2_gate.u_cell``; 10,291 sequential cells
after synthesis, 10,292 in the final database).

.. list-table::
   :header-rows: 1

   * - Register group
     - Made by
     - Registers before
     - Registers after
     - Fanout before
     - Fanout per copy after
     - Worst setup slack before (ps)
     - Worst setup slack after (ps)
   * - ``u_bmu.metric_dir``, copies ``u_bmu.metric_dir_column[0]`` to ``[15]``, one per ACS source column
     - RTL
     - 1
     - 16
     - 2 (387)
     - 3 to 4 (25 to 27)
     - -73.1
     - +13.1 (``metric_dir_column[9]``), best copy +69.7
   * - ``u_bmu.metric_first``, copies ``u_bmu.metric_first_column[0]`` to ``[15]``, one per ACS source column
     - RTL
     - 1
     - 16
     - 2 (194)
     - 2 to 3 (13 to 14)
     - -27.6
     - +19.2 (``metric_first_column[9]``), best copy +84.7
   * - ``u_bmu.u_user_terms.user_b_stage3``, 8 words of 19 bits, two copies of each word, one per pair of rows
     - RTL
     - 152
     - 304
     - 2 to 7 (33 to 53)
     - 1 to 18 (17 to 29)
     - -44.5 (bit 19, word 1)
     - +0.9 (bit 20)
   * - any register
     - flow
     - none
     - none
     -
     -
     -
     -

Fanout counts the pins on the register's output net, with the sinks reached
through buffers and inverters in parentheses. The register fanout check
holds the direct count to 24. Slack is the worst setup slack of any path
that the register launches, in ``func`` at SS, with the derates of
``constraints/func.sdc``.

The figures before come from run 11g's final database after its
threshold-voltage ECO, with that run's extraction. The figures after come
from run 17's final database with its extraction, as the own check
``scripts/register_clones.py`` lists them for every sequential cell
(``after_sequential.tsv`` in its work folder of run 17): timed by OpenROAD
with the SS Liberty of the LVT and SLVT libraries, the memories' typical
views and ``constraints/func.sdc``. The fanout per copy after is the same
in runs 15 and 17. Run 15's figures after were +11.7, +18.1 and +0.3 ps.

The own check compares the database after placement, before its timing
repair, with the final database, so it lists clones made by the placement
repair, the clock tree, the global route and the ECO stages. It does not
see the RTL copies, which are in both of its databases; this record gives
them.
