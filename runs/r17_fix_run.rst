Run 17: the ECO fix stage
=========================

Run 17 takes run 16's databases up to the detailed route and runs the new
ECO fix stage on them. It was made in a copy of run 16's clone and build
folder (copied with their dates, so that ``make`` found every stage up to
the detailed route up to date), moved to the commits below, with ``make
signoff NUM_CORES=12``. Synthesis to detailed route are run 16's (commit
525083e); no input of those stages changed since. The stages from the ECO
on, the final stage, sign-off, the own checks and the hand-off ran with
commit acc5792. The layout picture is run 16's (``r16_layout.png``): the
fix changed the masters of six cells and moved none.

The cause
---------

Run 16's misses were one hold endpoint at FF (-3.5 ps, the input
``s_axis_tdata[1]`` to ``u_intake.capture_data[1]``), five pins 0.2 ps
over the Liberty's 320 ps of slew at SS, and 72.0 ps of clock slew at TT
at nine LLR registers. Read in OpenSTA with sign-off's database,
extraction, libraries and constraints:

- the five slew pins are loads of one net, ``net13541``, driven by
  ``place13542`` (``BUFx5_ASAP7_75t_L``); its SLVT twin takes them to
  299.3 ps;
- the hold path runs through two LVT ``BUFx2`` cells, ``hold16576`` and
  ``input84``, which have no slower twin in the flow's libraries. The hold
  buffer ``HB2xp67_ASAP7_75t_L`` has ``BUFx2``'s outline and pin names,
  with a longer input pin, a shorter output pin and a wider obstruction;
  on ``input84`` it gives +4.5 ps at that endpoint. Faster clock buffers
  on the capture side gave +1.5 to +2.0 ps each, and the one above the
  leaf cost 4.4 ps of setup;
- the nine registers' clock wire is about 90 um long: the leaf buffer
  ``clkbuf_4_15__f_u_llr.stage1_clock`` stands at x = 148.7 um, the
  buffer that the clock hook put on that long wire, ``wire14013``, 22 um
  further east, and the registers at 216 to 222 um, east of a memory. The
  buffer's output slew is 28 ps at TT; the wire makes 70 to 72 ps of it.
  A faster twin of ``wire14013`` gives 69.0 ps.

The stage
---------

``make eco`` gains two steps after the setup swaps (``5_4_eco``):

- ``flow/eco_fix_plan.tcl`` (``5_5_eco_fix.tsv``) plans, on the routed
  extraction at both corners, a faster twin for the driver of each net with
  a pin over 310 ps of slew; for each endpoint under 2 ps of hold at the
  fast corner, the slower twin or the hold buffer of the outline of one
  cell on its worst path, the one that reaches the margin with the least
  delay, kept only where setup stays met and no other endpoint falls
  below the worst; and, for a register clock pin over 60 ps, the move of
  the buffer that drives it beside its registers. Every trial is taken
  back; the plan is applied in a session of its own.
- ``flow/eco_fix.tcl`` (``5_5_eco_fix.odb``) swaps the masters with odb.
  A master with other pin shapes is taken only where every via on its
  pins lands on the same pin and keeps the M1 spacing from the new cell's
  other shapes (``flow/eco_common.tcl``; ``tests/test_eco_pin_access.py``
  shows a via off the new pin and a via beside a new obstruction
  failing). Moves run only with ``ECO_FIX_MOVES=1``.
- A second round of setup swaps (``5_6_eco``) runs on a new extraction
  of the fixed layout.

The attempts
------------

.. list-table::
   :header-rows: 1

   * - Commit
     - What happened
   * - 7402f84
     - The plan chose six hold buffers; applying them stopped on the pin
       check: a via of ``hold15942`` lay on ``HB2xp67``'s obstruction
       (-0.011 um of spacing).
   * - ec51be5
     - The plan checks each hold buffer's vias, and refuses nine cells on
       three endpoints' paths: five whose output via would leave the new
       pin, four whose via comes within the M1 spacing of the new
       obstruction. The move of ``wire14013`` to the middle
       of its wire landed over the memory, and the legalizer put the
       buffer 13.5 um from the target, beside its old place. Stopped in
       the detailed route.
   * - 4c275a1
     - ``wire14013`` moved beside its registers, to (218.59, 117.18) um;
       only its two nets were taken out. The router's first pass ran over
       the whole die for 16 minutes and left 910 spacing violations, 263
       on M1 and 647 on M2, on wires it had not been given, as the
       repair's route had in run 16 (263 and 665). It was stopped: it
       does not converge, and its 36 GB left no room for run 18.
   * - 3e417d4, acc5792
     - Moves off by default. Six swaps, no move, no new route; the second
       round found no setup swap. This is run 17.

Stages from the ECO on
----------------------

Figures are the flow's, on its extraction at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - ECO, setup swaps
     - extracted -63.1 ps (TNS -2.37 ns); 154 swaps left +0.1 ps, as in
       run 16
   * - ECO, fix plan
     - slew: 2 nets over 310 ps at SS; ``place13542`` and ``place11265``
       to their SLVT twins, worst pin 299.3 and 291.4 ps, 5 violations
       to 0. Hold: 6 endpoints under 2 ps at FF; ``input84`` to
       ``HB2xp67`` (-5.50 to +2.58 ps at ``capture_data[1]``), and
       ``hold15943``, ``rebuffer14224`` and ``hold18746`` on three scan
       input paths; two endpoints (+1.02 and +1.68 ps) kept their
       cells, since every candidate's vias failed the pin check.
       Worst hold -5.50 to +1.02 ps, setup +0.11 ps kept. Clock slew:
       ``net14012`` over 60 ps; the move of ``wire14013`` is named, not
       made
   * - ECO, fixes applied
     - 6 swaps, 8 vias checked on new pin shapes, all 98,827 signal
       nets keep their wires
   * - ECO, second round
     - setup +0.1 ps on the new extraction; no swap
   * - final stage, GDS
     - as run 16

Sign-off
--------

``signoff run`` in ``make signoff``, with run 16's pending list, gave
SIGNOFF FAIL with 25 checks passing: slack and electrical failed only
because nothing failed any more under their pending rows (hold at FF and
slew), and clocks was open on the clock slew row. With those two rows
removed, ``signoff run --record`` on the same layout read SIGNOFF OPEN:
27 checks pass, clocks is open, and ``runs/signoff.csv`` was written from
it.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 17
     - Run 16
   * - setup at SS, func
     - +0.106 ps (TT +167.5, FF +239.7; shift SS +659.1)
     - the same
   * - hold
     - FF +1.0 ps at the scan input of ``u_bmu.u_builder.context_ready[1]``,
       one of the two endpoints that the plan left (SS +4.4, TT +6.3)
     - FF -3.5 ps at ``capture_data[1]``
   * - slew, capacitance
     - no pin over; worst slew 307.7 ps at SS (``scan_out_gate_13/A``)
     - 5 pins, worst 320.2 ps
   * - clock slew at TT
     - 72.0 ps at 9 of 10,161 register clock pins, pending
     - the same
   * - port skew ``clk`` at SS
     - 33.4 ps (47.05 allowed)
     - the same
   * - IR drop, DRC, LVS, routing, power
     - VDD 1.15%, VSS 1.12%; pass; 85.68 mW
     - the same
   * - cells, SLVT share
     - 99,804; 8,887 SLVT (8.90%)
     - 99,804; 8.90%

Own checks
----------

Four-state reset, floorplan, register fanout (18), SLVT share, scan shift
(16 chains, 10,154 flops), register clones (none by the flow, one clock
gate split by the tree builder) and stage slack (spread 62.7 ps, every
stage meets setup) pass. The clock report fails as in run 16: 29 pins over
60 ps at SS, worst 93.2 ps at ``wire14021/A``; 9 of them are the LLR
register pins above (79.0 ps at SS), the rest inputs of tree buffers, most
of them the level-4 buffers of the first burst slot's context gate
(``clkbuf_4_*_0_u_bmu.gen_slot[1].context_clock``), fed by long branches
of its tree.

Hand-off
--------

``make handoff`` in ``make signoff`` wrote every view of run 17 and read
each back: 225 signal pins on their edges, the abstract routed from a
small top level's ports (225 of 225, no violation), each SDC read alone
(func setup +0.11 ps, hold +3.88 ps; shift setup +659.07 ps), and the SS
model against flat timing at the stream ports (0 of 94 figures differ,
largest 0.01 ps). Three read-backs were added after the run and made
with ``make`` of their files on run 17's views: the LVS netlist
(``scripts/handoff_netlist_check.tcl``: 226,984 cells of 159 masters, as
in the final database, every supply pin on ``VDD`` or ``VSS``), the GDS
(``scripts/handoff_gds_check.py``: one top cell of 225.990 x 161.730 um,
as the abstract, shapes on M1 to M9) and each corner's model read alone
(``scripts/handoff_liberty_check.tcl``: 225 ports with a pin each, 307
arc sets at SS, TT and FF).

Open
----

- Clock slew at TT, 72.0 ps at nine register pins of the LLR first
  stage's gate (pending). A fix before routing, in the hook after the
  tree, that moves such a buffer beside its registers is the next step;
  the routed ECO's move needs a detailed route that keeps the other wires.
- The own clock report: 29 pins over 60 ps at SS.
