Run 18: a clean clone through the fix stage
===========================================

Run 18 is ``make signoff NUM_CORES=12`` in a fresh clone with an empty
build folder, started at commit 7402f84 while run 17 developed the ECO fix
stage. The clone was moved forward as the stage changed, always before the
stage that the change touched ran:

.. list-table::
   :header-rows: 1

   * - When
     - What
   * - start
     - clone of 7402f84, ``make signoff NUM_CORES=12``
   * - at the start of the clock tree
     - ``make`` stopped after placement and started again at ec51be5
       (ECO files and the Makefile's ECO rules changed); synthesis,
       floorplan and placement were kept
   * - during the clock tree and the global route
     - pulled 4c275a1, 9879c4c, 3e417d4 and acc5792 (ECO Tcl only; the
       running ``make`` kept ec51be5's ECO rules, which run the same
       stages, and the plan keeps moves off when ``ECO_FIX_MOVES`` is not
       set)
   * - detailed route
     - killed by the kernel for memory after 16.6 minutes, while run 17's
       sign-off shared the machine; ``make signoff`` started again from
       the global route, and the router was held (SIGSTOP) for 14 minutes
       while run 17's ``signoff run --record`` ran
   * - during the ECO's second round
     - pulled 8bf4025 (the pending list without the hold and slew rows,
       the hand-off read-backs, documents); no input of a flow stage
       changed

No input of synthesis, floorplan, placement, the clock tree or the
routes changed over these commits. The databases after floorplan, global
placement, detailed placement and the clock tree are byte for byte run
16's (md5), the detailed route's violation counts per pass are run 16's
(28,558, 4,109, 2,803, 169, 4, 0), the setup swaps are run 16's 154, and
the fix plan is byte for byte run 17's (six swaps).

Sign-off
--------

``signoff run`` in run 18's ``make signoff``, with the pending list of
8bf4025, gave SIGNOFF OPEN: 27 checks pass, clocks is open on the clock
slew row, and the lock check is not applicable in a clone without the
locked limits beside it. Every figure of its report equals run 17's:
setup at SS +0.106 ps, hold at FF +1.0 ps, no slew pin over, clock slew
72.0 ps at TT on 9 pins, port skew 33.4 ps, IR drop 1.15% on VDD, DRC,
LVS and routing clean, 85.68 mW, 99,804 cells, 729,603 um of wire.

The own checks gave run 17's results: four-state reset, floorplan,
register fanout (18), SLVT share (8.90%), scan shift (16 chains),
register clones (none by the flow) and stage slack (spread 62.7 ps) pass,
and the clock report fails on the same 29 pins at SS (worst 93.2 ps).
``make handoff`` with the new read-backs was still running when these
figures were taken, and its results are not recorded here.
