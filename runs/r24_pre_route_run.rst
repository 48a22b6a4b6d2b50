Run 24: clock nets mended before the detailed route
===================================================

Run 24 is ``make signoff NUM_CORES=12`` in a copy of run 23's clone and
build folder, pulled to commit c52d9a7, with every result from the
detailed route on removed. The stages up to the global route are run 23's
(a clean clone of 9956ca4): the commits since add procedures to
``flow/clock_slew_fix.tcl`` that the earlier stages do not call, add the
hook before the detailed route to ``flow/config.mk``, and change the ECO
stages, the checks and the documents. From the detailed route on, every
stage ran anew, to the hand-off. Run 24 is therefore not a whole run from a
clean clone. The layout picture is ``r24_layout.png``
(``scripts/routed_picture.py``).

The causes
----------

Run 23's hold miss at FF and its clock slew misses came from clock nets
whose wires the estimate after the tree could not see:

- ``repair_clock_nets`` had put wire buffers 44 um apart on either side of
  the ACS bank 0 memories. The wire between them ran 116 um round the
  memories' lower edge (``net14182``, behind the BUFx3 ``wire14183``;
  ``net14073`` behind ``wire14074``, 111 um), and read 134.5 and 98.4 ps at
  SS at the far buffer. The first carries the clock of the ACS metric
  registers.
- A first-level net of ``u_bmu.u_user_terms.u_user_b_gate`` ran 127 um of
  wire to ten leaf buffers (112 ps at the farthest), and leaf 42 of
  ``u_bmu.u_metric.u_view_gate`` reached 75.4 ps at its far register.

The global route's estimate read the same nets within a few ps (131.9 ps
at ``wire14182/A``, 111.9 at the gate's leaf input, 96.7 at
``wire14073/A``, 81.9 at the register), so they can be mended before the
detailed route. On the metric endpoint ``metric[1][40]`` the routed
extraction differed from the estimate by -21.7 ps at the launching clock
pin, -13.0 ps in the data path and -14.7 ps at the capturing clock pin, so
the global route's +11.5 ps became -8.7 ps at FF.

The fix
-------

``flow/pre_drt.tcl`` runs before the detailed route (``PRE_DETAIL_ROUTE_TCL``)
on the global-route estimate. Each clock net with a pin over 65 ps at SS
takes the smallest larger driver that brings it to 55 ps; failing that, a
net of several loads is split by location, and a net of one load gets a
repeater on its route at the point farthest from both ends, with the
driver and the repeater at BUFx12f at least (``::csf::mend_nets`` in
``flow/clock_slew_fix.tcl``). The new cells are made legal and routed
globally, and hold and setup are repaired again on the new estimate, since
the mended wires move the clock arrivals behind them. The estimate reads
short nets high (the register tree's root read 61.2 ps there and 47.5 ps
routed), hence the selection at 65 ps.

The routed ECO trial
--------------------

The same mends were first tried on run 23's routed database, after the
fix plan's swaps, with hold buffers and the changed nets routed again
(``flow/eco_route_fix.tcl``, commit 5bb0ade, 22 new or resized cells and 42
nets to route). The router went over the whole die at every pass, 16 to 17
minutes each at 12 threads and 38 GB, and kept about 940 M1 and M2
spacing violations on wires it had not been given through its first three
passes (1,295 and 999 after the first two, 973 at nine tenths of the
third). It stopped on DRT-1231 at a scan
enable pin of an untouched register in its first pass, and again at a scan
input of ``u_acs.candidate_stage2[0][67]`` at the end of its third, after
which the stage starts the router again from the beginning. The trial was
stopped after 70 minutes, and the stage is off (``ECO_ROUTE=0``).

Stages
------

Figures up to the global route are run 23's. From the hook on they are the
flow's, at SS, on the estimate and then on its extraction.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 24
   * - global route (run 23)
     - -42.07 ps at ``u_acs...metric[0][0]`` to ``candidate_stage1[0][13]``
       after the incremental route, hold +7.95 ps
   * - before the detailed route (``flow/pre_drt.tcl``, 3.9 min)
     - 4 clock nets over 65 ps: ``wire14183`` and ``wire14074`` to BUFx12f
       with a repeater below the memories on each net (53.8 and 47.2 um
       from the nearer end), the user B gate's first-level net split 3 and
       7 loads, the view gate's leaf 42 split 6 and 1; worst clock pin
       61.2 ps (the register root). Setup -44.62 ps (LLR first stage, its
       capture 8.5 ps earlier), hold -21.79 ps; 16 hold buffers (hold
       +8.02 ps); setup repair at 346 endpoints (39 buffers, 421 cells
       resized, 365 of them to another threshold voltage) to -0.11 ps
   * - detailed route (78.0 min, 38.6 GB)
     - violations by pass 29,762, 4,703, 3,215, 103, 12, 0
   * - ECO, setup swaps
     - -48.2 ps extracted (TNS -2.70 ns); 178 swaps left 0.0 ps; hold
       +0.4 ps
   * - ECO, fix plan
     - no slew net over 310 ps; 4 endpoints under 2 ps of hold (3 ACS
       metric registers at +0.48 to +0.72 ps, a builder scan input at
       +1.33 ps), no swap mends them; no clock pin over 60 ps; no setup
       endpoint under 0 ps; no fix planned; second round: no swap

Sign-off
--------

``signoff run`` in ``make signoff`` read the pending list of c52d9a7 and
gave SIGNOFF FAIL with 26 checks passing: in slack and clocks the only
failing items were the rows of run 23's hold and clock slew misses, under
which nothing failed any more ("remove the row"). With the pending list
removed, ``signoff run --record`` on the same layout gave SIGNOFF PASS,
27 checks passing (lock, frozen, antenna, rebuilt, levels, faults and
record not applicable; the clone's folder has no lock to compare), and
wrote ``runs/signoff.csv``.

.. code-block:: text

   FAIL  slack        42 of 43 items passed
           fail pending/hold/*/FF: nothing fails under the pending row gooding_mud:slack:hold/*/FF: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/slew/*: nothing fails under the pending row gooding_mud:clocks:slew/*: remove the row
   PASS  electrical   13 of 13 items passed
   PASS  record       17 of 17 items passed

.. list-table::
   :header-rows: 1

   * - Item
     - Run 24
     - Run 23
   * - setup at SS, func
     - +0.023 ps at ``u_bmu.u_metric.metric_branch[754]`` (TT +166.4,
       FF +223.3; shift SS +657.7)
     - +0.031 ps
   * - hold
     - FF +0.48 ps at ``u_acs...metric[1][40]`` from
       ``candidate_stage2[1][76]`` (SS +11.6, TT +7.8)
     - FF -8.68 ps at 8 endpoints
   * - slew, Liberty's 320 ps
     - no pin over, worst 300.1 ps at SS
     - no pin over, worst 303.5 ps at FF
   * - clock slew at TT, register pins
     - 41.0 ps, no pin of 10,785 over 60 ps
     - 72.17 ps, 1 pin over
   * - port skew, ``clk`` at SS
     - 42.3 ps (47.05 allowed)
     - 43.4 ps
   * - clock latency, skew at SS
     - 429.8 ps, 142.3 ps
     - 430.5 ps, 141.4 ps
   * - IR drop, power
     - VDD 1.15%, VSS 1.04%; 87.75 mW (clock 8.36)
     - 1.15%, 1.04%; 87.70 mW (clock 8.33)
   * - cells, cell area
     - 103,390, 13,771 um2 (60.9%)
     - 103,336, 13,763 um2
   * - DRC, LVS, routing
     - pass; 0 router violations, 0 deck markers judged
     - pass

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

The clock report's worst pin is the input of ``grt_clock_split_2``, the
view gate leaf's new buffer (54.5 ps at SS); the register pins reach 43.5
ps and the memories 21.2 ps at SS, and the skew of ``clk`` at SS is
154.9 ps (404.1 to 559.0 ps). The register copies are in
``r25_register_clones.rst`` (the same table in run 25). ``make handoff`` then wrote every view and
every read-back passed: 225 of 225 pins routed in the small top level, the
SS model within 0.01 ps of flat timing at all 94 stream port figures, the
func SDC read alone at +0.02 ps of setup and +12.00 ps of hold at SS, and
the LVS netlist's 229,056 cells as in the final database.

What is open
------------

Run 24 keeps run 23's stages up to the global route; a whole ``make
signoff`` from a clean clone of the landed commit has not been run. Hold at
FF (+0.48 ps) and setup at SS (+0.02 ps) hold no margin beyond sign-off's
own.
