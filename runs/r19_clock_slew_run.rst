Run 19: clock slew at its cause, from a clean clone
===================================================

Run 19 is ``make signoff NUM_CORES=12`` in a fresh clone with an empty
build folder. It started as ``make place`` at commit 886dea6; after
placement the clone was moved to 1bdd128, which adds the clock slew fix
to the clock tree hook, and ``make signoff`` went on from the clock tree.
No input of synthesis, floorplan or placement changed between the two
commits, and ``3_place.odb`` is byte for byte run 18's (sha1 bb8420c5).
The layout picture is ``r19_layout.png`` (``scripts/routed_picture.py``).

The cause
---------

Runs 16 to 18 missed the specification's 60 ps of clock slew at TT at
nine registers of the LLR first stage (72.0 ps), and the own clock report
found 29 pins over 60 ps at SS (worst 93.2 ps). Read on run 18's clock
tree database:

- The LLR first stage's gate drives 163 registers, all but three of them
  east of the memory that spans x = 172 to 209.5 um; the three others
  stretch the bounding box of the gate's H-tree across the block, so its
  branch points fall on the memory and were legalized to its west edge.
  Eight of its leaf buffers that drive registers alone stood 50 to 72 um
  from the centre of their registers; seven more, as far, drive one of
  the builder's dummy loads besides their registers. The buffers that the hook put on wires over 40 um
  went in at the memory's edges, and the routed wire to the registers,
  round the memory, gave 79.0 ps at SS at the registers and 93.2 ps at
  the input of a BUFx12f wire buffer fed by a BUFx3.
- The root of each burst context slot's gate (``clkbuf_0`` of
  ``u_bmu.gen_slot[N].context_clock``, a BUFx24) drives sixteen BUFx24
  buffers of 2.27 fF input each, each of which drives about 13 registers.
  The far ones read 87.5 ps at SS once routed (run 17).

The placement estimate reads these nets low: 53.3 ps against 79.0 routed
at the LLR registers and 72.7 against 87.5 at the slot buffers (run 18's
clock tree database against run 17's extraction, which has the same
layout up to the ECO). The global-route estimate reads most clock pins
high (median 0.93 of the routed figure), but the wire buffer across the
memory 25% low (74.6 against 93.2 ps).

The fix
-------

``flow/clock_slew_fix.tcl``, called from ``flow/post_cts.tcl``:

1. Before the long clock wires are buffered, a leaf buffer (one that
   drives only register clock pins) that stands further than the leaf
   diameter (``CTS_CLUSTER_DIAMETER``, 30 um) from the centre of its
   registers is moved there; the detailed placement after the repair
   makes it legal. In run 19 this moved 11 buffers: the eight LLR first
   stage leaves (49.8 to 71.9 um), the projection stage's leaf (37.1 um)
   and two energy table builder leaves (30.1 and 30.2 um).
2. After the timing repair, the buffer loads of each clock net over 48
   ps at SS in the placement estimate step down from BUFx24 to BUFx12
   and then BUFx8, as long as each one's own output stays within 48 ps.
   In run 19: 11 nets over, 130 buffers stepped down, 16 of them (the
   slot loads) twice; no clock pin was left over 48 ps in the estimate.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19
     - Run 18
   * - clock tree (4_1_cts, 14.3 min)
     - setup skew 236.9 ps; after repair TNS -358.6 ps, WNS -31.9 ps,
       hold +1.9 ps (flow's estimate, free scan enable)
     - setup skew 240.0 ps; TNS -303.5 ps, WNS -31.7 ps, hold +5.2 ps
   * - global route (26.0 min)
     - repair's last WNS -41.6 ps at ``scan_out[15]``, 241 hold buffers
     - -35.5 ps at ``scan_out[15]``, 177 hold buffers
   * - detailed route (83.0 min)
     - violations by pass 28,352, 4,329, 3,046, 78, 7, 7, 0
     - 28,558, 4,109, 2,803, 169, 4, 0
   * - ECO, setup swaps
     - -42.4 ps extracted; 197 swaps left -9.5 ps at ``scan_out[15]`` in
       the flow's constraints with free scan enable, the only endpoint
       under zero
     - 154 swaps, +0.1 ps
   * - ECO, fix plan
     - slew: 3 nets over 310 ps, every twin refused (378.3, 321.8 and
       323.5 ps left); hold: ``rebuffer14333`` to ``HB2xp67`` (-1.42 to
       +28.1 ps at a scan input of the LLR queue); clock: no register pin
       over 60 ps; second round: no swap
     - 6 swaps

Sign-off
--------

``signoff run`` in ``make signoff``, with 886dea6's pending list, gave
SIGNOFF FAIL with 26 checks passing: clocks failed only because nothing
failed any more under its pending row, and electrical failed on slew.
With the pending list of commit d34ec47 (the clock slew row removed, the
slew row added), ``signoff run --record`` on the same layout read SIGNOFF
OPEN: 27 checks pass, electrical is open on its pending row, and
``runs/signoff.csv`` was written from it.

Excerpt of ``signoff run --record`` (lines shortened, and the shift
mode's slew lines left out):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 436 s
           fail slew/func/SS: 66 pins over; worst _102340_/B1 0.3507 ns (at most 0.32) [open: ...]
           fail slew/func/TT: 44 pins over; worst _102340_/B1 0.3566 ns (at most 0.32) [open: ...]
           fail slew/func/FF: 100 pins over; worst _102340_/B1 0.3806 ns (at most 0.32) [open: ...]
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 437 s
   PASS  clocks       16 of 16 items passed, 943 s
   SIGNOFF OPEN gooding_mud (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and of the own clock report in ``make signoff``:

.. code-block:: text

   func clk: slew limit 60 ps (the tree's pin limit), worst 67.3 ps at wire14034/A (ss)
   FAIL clock report: clock slew over the limit: 3 pins of clk at ss in func, worst 67.3 ps at wire14034/A; ...

.. list-table::
   :header-rows: 1

   * - Item
     - Run 19
     - Run 17 (and 18)
   * - setup at SS, func
     - +0.089 ps (TT +161.7, FF +234.6; shift SS +663.0)
     - +0.106 ps
   * - hold
     - FF +2.5 ps (SS +5.9, TT +7.0)
     - FF +1.0 ps
   * - clock slew at TT, register pins
     - 45.4 ps at ``u_llr.llr_column_pair_stage1[1][16]``, 0 of 10,161
       pins over 60 ps
     - 72.0 ps on 9 pins (pending)
   * - slew, Liberty's 320 ps
     - 66 pins over at SS (350.7 ps), 44 at TT (356.6), 100 at FF (380.6)
     - 0 pins over, worst 307.7 ps at SS
   * - port skew, clk, func
     - SS 41.7 ps (47.05 allowed) at ``m_axis_tdata[7]``'s register
     - SS 33.4 ps
   * - clock latency, skew at SS
     - 453.1 ps, 127.5 ps
     - 450.6 ps, 110.8 ps
   * - static IR drop
     - VDD 1.15%, VSS 1.10%
     - VDD 1.15%, VSS 1.12%
   * - DRC, LVS, routing
     - pass, 0 markers
     - pass
   * - power
     - 85.21 mW (clock 7.88 mW)
     - 85.68 mW (clock 8.46 mW)
   * - cells, SLVT
     - 100,035, 9.32%
     - 99,804, 8.90%

Own checks: four-state reset, register fanout (18 sinks), SLVT share
(9.32%), scan shift (16 chains, 10,154 flops), register clones (none by
the flow) and stage slack (spread 72.8 ps, ``bmu_stage4`` +0.1 ps to
``bmu_stage1`` +72.9 ps) pass. The clock report fails on 3 pins at SS
(run 17: 29): ``wire14034/A`` 67.3 ps, ``wire14028/A`` 61.3 ps and
``wire14032/A`` 61.2 ps, the inputs of buffers that the hook put on the
LLR gate's wires across the memory, two on level-3 nets that feed moved
leaves and one on the net of a leaf that the move passed over, since it
also drives a dummy load; every register pin is within 51.7 ps
at SS (run 17: 79.0), every memory pin within 28.5 ps, and the slot
buffers' inputs are no longer among the pins over.

The slew miss
-------------

The pins over are loads of three nets, all driven by buffers that the
placement repair put in (read with sign-off's database, extraction and
libraries in OpenSTA):

- ``net13306``, driven by ``place13307`` (BUFx10), the 127 AO22 ``B1``
  inputs of one mux column at x = 148 um, y = 77 to 114 um: 42 pins over
  at SS, all 44 at TT, worst 350.7 ps at SS and 380.6 ps at FF (84.5 fF
  at FF);
- ``net13307``, driven by ``place13308`` (BUFx6f), the ``A1`` inputs of
  the same 127 cells: 5 pins at SS, worst 320.2 ps;
- ``net11652``, driven by ``place11653`` (BUFx10) at (64, 80) um, 82
  loads and 88.4 fF: 19 pins at SS, worst 324.4 ps, and 28 at FF.

In run 17 the same nets had the same drivers in the same places and no
pin over 320 ps (worst 299.9 ps at FF on ``net13306``, with 82.1 fF).
Run 19's setup repair left 54 of the column's 127 cells on x2 masters
(run 17: 40), which adds 2.4 fF to ``net13306``; ``net11652`` has the
same capacitance as in run 17 to 0.03 fF, so the rest lies in the wires'
resistance and the drivers' input slews, which were not compared. No
change that keeps the wires closes the first net:

- the driver's SLVT twin leaves 378.3 ps at FF, BUFx12 377.1, BUFx16f
  372.9, BUFx24 370.3 (326.5 ps at SS with BUFx24);
- the 71 SLVT loads of the column back on LVT leave 372.4 ps at FF and
  cost 7.6 ps of setup at SS.

The three nets carry 82 to 127 loads and 70 to 88 fF, and they reached
the routed database within a few percent of the limit in both runs: the
flow's repairs see no fanout limit (neither the Liberty nor the
constraints set one), and the global-route estimate read them under the
repair's 20% margin. Splitting such nets before routing (a fanout limit
in the flow's constraints, or a load split of high-fanout nets in the
repair at global route) is the next fix; it needs a new run from
placement.

Trials for the remaining clock pins
-----------------------------------

Both are off by default in ``flow/config.mk`` and were not part of run 19.

- Every tree buffer to the centre of its loads, pass by pass from the
  leaves (``CLOCK_TREE_MOVES=1``), on run 19's placement: it made 53 moves
  in three passes, among them the register tree's upper levels and its delay
  buffers, and the setup skew before repair rose from 236.9 to 311.1 ps
  (TNS -68.9 to -138.7 ns before repair). Stopped at the clock tree's
  repair; the leaf moves alone are kept.
- Stronger drivers on global-route parasitics after the global route
  (``CLOCK_SLEW_FIX_GRT=1``, ``flow/post_grt.tcl``), on run 19's global
  route database: 14 load steps and 7 driver steps; the worst clock pin
  in the global-route estimate went from 71.9 to 69.3 ps, since the
  pins left over are fed by BUFx24 leaf buffers across the memory.
  What is left needs the LLR gate's tree built east of the memory: the
  leaf move should pass over the builder's dummy loads (seven more LLR
  leaves would then move), and the level-3 buffers that feed moved leaves
  should follow them, or the three far registers should get a gate of
  their own.

Trial for both misses, judged at global route
---------------------------------------------

Flow files of this commit with two changes, in a folder of its own from
run 19's synthesis (``NUM_CORES=12``) to the global route; neither change
is in the repository:

- a fanout limit of 32 for the flow's repairs (``set_max_fanout`` in the
  flow's reading of ``constraints/func.sdc`` only), which left no signal
  net over 32 loads after placement (run 19: 445, up to 127) for 373 more
  instances;
- the leaf move passing over the tree builder's dummy loads, which moved
  14 of the LLR gate's leaves (run 19: 8).

Against run 19's global route, both read with global-route parasitics at
SS:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - Run 19
   * - clock pins over 48 ps, worst
     - 39, 121.1 ps at ``wire15939/A`` (a BUFx4f wire buffer driving 55 um)
     - 30, 71.9 ps at ``wire14034/A``
   * - signal pins over 256 ps (320 less 20%), worst
     - 49, 348.4 ps at ``_114507_/B`` (a net of 11 loads over 39 um)
     - 62, 296.9 ps
   * - setup, TNS (flow's constraints)
     - -60.2 ps, -4.43 ns; the repair's last step -32.0 ps on 37
       endpoints, the LLR first stage's registers among them
     - -41.6 ps, -1.08 ns; -41.6 ps on 6 endpoints
   * - hold buffers of the global route's repair
     - 463
     - 241

The fanout limit removed the wide select nets, but the trial is worse at
global route on clock slew and setup, so it was not taken into a whole
run. The worst clock pins are again inputs of buffers that
``repair_clock_nets`` put on long wires, driven by weak cells (one of
them behind the register tree's delay buffer ``delaybuf_24_clk``); the
stock global-route stage repairs slew before its timing repair and not
after it.

Hand-off
--------

``make handoff`` ran inside run 19's ``make signoff``, the first whole run
with every read-back, and each passed: the pins (225 signal pins, no
fault), the LEF in a small top (225 of 225 pins routed, no violation),
each SDC alone (func setup +0.09 ps, shift setup +662.98 ps), the SS
model against flat timing (0 of 94 figures over 5 ps, largest 0.01 ps),
the LVS netlist (227,287 cells of 158 masters, as in the final
database), the GDS (225.990 x 161.730 um, 184 cells, shapes on M1 to
M9) and each corner's model alone (225 ports, 307 arc sets at SS, TT and
FF). The integration notes take their tables and the figures in their
text from this run (``scripts/integration_tables.py``, run on run 19's
folder and ``make`` log).
