Trial synthesis and the choice of S
===================================

The full RTL was synthesized at both legal values of ``STATES_PER_CYCLE``
with ``scripts/unit_cells.sh``, which maps each unit on its own with Yosys
and ``abc -D 941`` onto the LVT slow-corner libraries, macros as black
boxes. The RTL was that of commit a9e9494.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan (cells)
     - S = 8 (cells)
     - S = 8 (um2)
     - S = 4 (cells)
     - S = 4 (um2)
   * - ``mud_intake``
     - 2,500
     - 1,113
     - 133
     - 1,113
     - 133
   * - ``mud_bmu``
     - 20,000
     - 50,636
     - 6,985
     - 38,838
     - 5,566
   * - ``mud_acs``
     - 14,000
     - 16,238
     - 2,231
     - 10,228
     - 1,393
   * - ``mud_llr``
     - 2,500
     - 3,215
     - 423
     - 3,215
     - 423
   * - ``mud_control``
     - 4,000
     - 1,841
     - 291
     - 1,849
     - 292
   * - ``gooding_mud``
     - 43,000 before repair
     - 71,178
     - 9,960
     - 54,119
     - 7,731

The flow's own synthesis (ORFS, speed script, scan flops not yet swapped)
gave 91,820 cells for S = 8 in the first run and 96,883 in the second.

S = 4 comes nearer the statement of work's 48,000 cells, but a frame then
takes 8 cycles and the throughput is 8 cycles per step against the
specification's limit of 4.1. S = 8 is therefore kept. It is 48% over the
planned cell count with this mapping, and about twice the plan in the
flow's mapping.

The overrun lies in the branch-metric unit, which is 2.5 times its
estimate. Each cycle it forms 128 three-operand sums of 20 bits (the user
A term, the user B term and the energy), clips them to 8 bits, and holds
three energy tables of 64 entries of 19 bits with a registered view of the
current table. The plan counted the branch-metric unit at 20,000 cells,
which the additions alone exceed. No logic was added to reach a size and
no function was cut.

Inverters beside the flops
--------------------------

Run 4's netlist holds 9,899 ``INVx1`` cells beside 9,976 flops, which
suggested one inverter on the only output (QN) of each kit flop. A trial
synthesis mapped every flop to store its data inverted, so that the
inverter would sit on D and ABC could merge it into the logic in front.
It gave 90,011 cells and 10,003 ``INVx1`` against 90,648 and 9,899, so the
inverters do not come from the flops' polarity, and the trial was not
kept.
