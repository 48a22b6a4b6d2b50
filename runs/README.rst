Runs
====

Every run that decided something has a record in this folder. Timing is
setup at SS in ``func`` with placement parasitics and ideal clocks,
measured by ``scripts/placed_timing.tcl`` unless a record says otherwise.
Hold is before any hold repair. Area is the standard-cell area that the
placer reports, macros included.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 1 (r02)
     - first RTL
     - stock speed script
     - global placement
     - -415.5
     - 
     - 
     - 
     - not run
     - 91,820 synthesized
     - 
   * - 2 (r02)
     - energy view registered
     - 
     - global placement
     - -154.2
     - -101.2
     - -13.9
     - none
     - not run
     - 102,675
     - 21,943
   * - 3a (r03)
     - a9e9494
     - speed script, for comparison
     - global placement
     - -203.5
     - -205.7
     - 
     - 
     - not run
     - 104,721
     - 22,112
   * - 3 (r03)
     - a9e9494
     - ABC area script
     - detailed placement
     - -79.0
     - -16.7
     - 
     - none
     - not run
     - 96,871
     - 21,071

   * - 4 (r04)
     - ad4a997
     - fixed view permutations, R1 compare, setup repair after detailed placement
     - detailed placement
     - -2.4
     - -0.0025
     - 
     - none
     - not run
     - 93,227
     - 20,520

   * - 5a (r06)
     - ad4a997
     - stock clock tree, clock wires on M5, no repair
     - clock tree
     - -184.6
     - -55.7
     - 
     - 
     - not run
     - 
     - 21,134
   * - 5 (r06)
     - ad4a997
     - stock clock tree and the flow's repair
     - clock tree, repair stopped
     - -49.2
     - -26.5
     - 
     - 
     - not run
     - 
     - 

   * - 8 (r08)
     - 7c0e8fc
     - memories off the tree, clock wires on M5, scan_en from the mean arrival
     - detailed route, stopped (DRT-0255 at memory pins)
     - -27.7 at global route
     - -0.048
     - -36.5
     - none
     - not reached
     - 108,680
     - 22,166
   * - 9 (r09)
     - 7c0e8fc
     - memory pins between M5 tracks, M5 straps off the pin columns
     - detailed route, stopped unconverged (518 violations after 15 iterations)
     - -38.4 at global route
     - -1.129
     - +10.0
     - none
     - 518 (router)
     - 107,176
     - 22,035
   * - 10 (r09)
     - 7c0e8fc
     - run 9's placement, scan chains in clock-leaf order after the tree
     - global route
     - -42.2 at global route
     - -8.317
     - +10.0
     - none
     - not reached
     - 100,367
     - 21,530
   * - 11 (r11)
     - 7c0e8fc
     - memory pins on the M4 tracks, chains in clock-leaf order by default
     - GDS; sign-off in both modes at SS, TT and FF
     - -145.9 extracted (-128.2 at global route)
     - -77.798
     - +1.2 (sign-off, FF)
     - none
     - 0 (router); 334 deck markers in 79 of 391 windows
     - 100,552
     - 21,396
   * - 11g (r11)
     - 7c0e8fc
     - run 11 with the ECO: 2,826 threshold-voltage swaps
     - GDS; sign-off in both modes at SS, TT and FF
     - -73.1 extracted
     - -7.516
     - +1.2 (sign-off, FF)
     - none
     - 0 (router); 334 deck markers in 79 of 391 windows
     - 100,552
     - 21,396
   * - 12 (r12)
     - 40b00a6
     - column copies of the ACS selects, user B terms per row pair, six-row supply stacks, scan output buffers; ``make signoff`` from a clean clone of 92bb09e
     - GDS; sign-off in both modes at SS, TT and FF
     - -139.3 extracted, after 394 swaps
     - -1.649
     - -7.9 (sign-off, FF)
     - none
     - 0 (router); 0 deck markers in 79 of 391 windows
     - 101,367
     - 21,491
   * - 13 (r12)
     - 40b00a6
     - clock wires estimated at 33.6 ohm/um (f17c966), from run 12's placement
     - final database after the ECO (no GDS); sign-off's slack check only
     - +0.165 (sign-off, SS); -52.1 extracted before 138 swaps
     - 0
     - -3.3 (sign-off, FF, 1 endpoint)
     - none
     - 0 (router); deck not run
     - 100,503
     -
   * - 14 (r14)
     - 40b00a6
     - ``make signoff`` from a clean clone of e792cb3, stopped after the clock tree when the ``VSS`` fault was found; its placement served the clock trials
     - clock tree
     -
     -
     -
     -
     -
     -
     -
   * - 15 (r15)
     - 40b00a6
     - memory grid halo 1.9 um, ``test_mode`` free in the flow, hold margin 8 ps, clock wires over 40 um buffered; ``make signoff`` from a clean clone of 57f71a3, the ECO's routed repair (5474acc) stopped on DRT-1231, final from the swaps (a6c2ecd)
     - GDS; sign-off in both modes at SS, TT and FF
     - +0.006 (sign-off, SS); -51.7 extracted before 238 swaps
     - 0
     - -8.9 (sign-off, FF, 30 endpoints)
     - none
     - 0 (router); 0 deck markers
     - 99,927
     - 21,388
   * - 16 (r16)
     - 40b00a6
     - each memory on a clock buffer of its own, scan chains starting on the leaf nearest their mean arrival; ``make signoff`` from a clean clone of 525083e, the ECO's routed repair stopped twice on DRT-1231 in its third pass, final from the swaps (07a42e1); release 1.0
     - GDS; sign-off in both modes at SS, TT and FF
     - +0.1 (sign-off, SS); -63.1 extracted before 154 swaps
     - 0
     - -3.5 (sign-off, FF, 1 endpoint)
     - none
     - 0 (router); 0 deck markers
     - 99,804
     - 21,382
   * - 17 (r17)
     - 40b00a6
     - the ECO fix stage: slew drivers to their SLVT twins, hold buffers of the cell's outline with every via checked, moves off; run 16's databases to the detailed route, the ECO and later stages with acc5792
     - GDS; sign-off in both modes at SS, TT and FF
     - +0.1 (sign-off, SS)
     - 0
     - +1.0 (sign-off, FF)
     - none
     - 0 (router); 0 deck markers
     - 99,804
     - 21,382
   * - 18 (r18)
     - 40b00a6
     - ``make signoff`` from a clean clone, started at 7402f84 and moved forward to 8bf4025 before each stage that a commit touched; run 17's figures again
     - GDS; sign-off in both modes at SS, TT and FF
     - +0.1 (sign-off, SS)
     - 0
     - +1.0 (sign-off, FF)
     - none
     - 0 (router); 0 deck markers
     - 99,804
     - 21,382
   * - 19 (r19)
     - 40b00a6
     - ``make signoff`` from a clean clone of 886dea6, moved to 1bdd128 before the clock tree: leaf buffers far from their registers moved to them, smaller buffer loads on clock nets over 48 ps at SS; clock slew 45.4 ps at TT, but 66 pins of two select nets over the slew limit (350.7 ps at SS)
     - GDS; sign-off in both modes at SS, TT and FF
     - +0.1 (sign-off, SS)
     - 0
     - +2.5 (sign-off, FF)
     - none
     - 0 (router); 0 deck markers
     - 100,035
     - 21,379
   * - 21 (r21)
     - 40b00a6
     - ``make signoff`` from run 19's placement at 08026e9: signal nets over 64 loads split by location at the global route and slew repaired again; clock wire buffers given a BUFx6f floor; ECO clock swaps; no slew pin over 320 ps, but setup at SS missed on the memory read into the LLR first stage, whose capture clock came 33 ps earlier
     - GDS; sign-off in both modes at SS, TT and FF
     - -23.8 (sign-off, SS)
     - -0.114
     - +1.05 (sign-off, FF)
     - none
     - 0 (router); 0 deck markers
     - 100,355
     - 21,412
   * - 22 (r21)
     - 40b00a6
     - ``make signoff`` from run 19's placement at 696f33a, moved to a51bef7: run 19's clock tree byte for byte, the split at the global route, the ECO's clock path swaps; stopped in its own checks when the session's time ran out
     - GDS; sign-off in both modes at SS, TT and FF: SIGNOFF PASS
     - +0.04 (sign-off, SS)
     - 0
     - +2.25 (sign-off, FF)
     - none
     - 0 (router); 0 deck markers
     - 100,168
     - 
   * - 23 (r23)
     - 40b00a6
     - ``make signoff`` from a clean clone of 9956ca4: unit registers of 24 sinks or more copied by location after global placement (624 copies of 101 registers), ``scan_en`` timed from ``hclk`` alone in the flow, the fix plan's setup guard at every endpoint; hold at FF and one clock pin missed
     - GDS; sign-off in both modes at SS, TT and FF: SIGNOFF OPEN with the record
     - +0.03 (sign-off, SS)
     - 0
     - -8.68 (sign-off, FF)
     - none
     - 0 (router); 0 deck markers
     - 103,336
     - 21,849
   * - 24 (r24)
     - 40b00a6
     - ``make signoff`` at c52d9a7 in a copy of run 23's clone and build, every result from the detailed route on removed: run 23's stages up to the global route, then clock nets over 65 ps mended before the detailed route (two repeaters below the ACS bank 0 memories, two splits), hold and setup repaired again; not a whole run from a clean clone
     - GDS; sign-off in both modes at SS, TT and FF: SIGNOFF PASS with the record
     - +0.02 (sign-off, SS)
     - 0
     - +0.48 (sign-off, FF)
     - none
     - 0 (router); 0 deck markers
     - 103,390
     - 21,856
   * - 25 (r25)
     - 40b00a6
     - ``make signoff`` from a clean clone of 5e6e679, empty build folder, synthesis to hand-off in one call; every stage's metrics, the ECO lists and the final DEF equal run 24's
     - GDS; sign-off in both modes at SS, TT and FF: SIGNOFF PASS with the record
     - +0.02 (sign-off, SS)
     - 0
     - +0.48 (sign-off, FF)
     - none
     - 0 (router); 0 deck markers
     - 103,390
     - 21,856

Runs 5 to 10 give the flow's own timing with propagated clocks, estimated
parasitics and ``scan_en`` free, as the records say. Runs 11 and 11g give
sign-off's figures on the GDS: setup at SS in ``func``, hold over every mode
and corner, cell area plus macro area; so does run 12.

Records:

- ``r01_trial_synthesis.rst``: cell count per unit at S = 8 and S = 4, and
  the choice of S.
- ``r02_first_placements.rst``: runs 1 and 2, the branch-metric selects.
- ``r03_synthesis_script.rst``: runs 3a and 3, the ABC script.
- ``r04_placed_timing.rst``: run 4, placement within 5% of the period.
- ``r05_function_checks.rst``: testbench, coverage and mutants, with the
  surviving mutants.
- ``r06_clock_tree_baseline.rst``: runs 5 and 5a, the stock clock tree and
  why it fails.
- ``r07_logic_checks.rst``: size, structure and crossings on placed and
  synthesized netlists, and the reset synchronizer change they called for.
- ``r08_clock_tree_and_routing.rst``: run 8, the clock tree with the
  memories on the register tree, global routing, and the detailed route
  that stopped at three memories' pins.
- ``r09_routed.rst``: runs 9 and 10, the memory pin fix, the detailed
  route that did not converge in the session, and the scan chains in
  clock-leaf order.
- ``r11_first_gds.rst``: runs 11 and 11g, the first GDS, the wire
  estimates, the ECO stage and the first whole sign-off.
- ``r12_column_copies.rst``: runs 12 and 13, the RTL changes that run
  11g's reports called for, the supply stack fix, the first whole ``make
  signoff`` from a clean clone, and the clock wire estimate that caused the
  remaining setup miss.
- ``r14_closure_trials.rst``: run 14 and the stage trials on runs 12 to 14,
  the ``VSS`` rail without vias, the scan-mode reset net, the hold step,
  the repair on routed parasitics and the clock slew trials.
- ``r15_closure_run.rst``: run 15, every closure fix in one whole run, the
  ECO route that stopped on DRT-1231, and its sign-off.
- ``r15_register_clones.rst``: the registers copied for timing, with
  fanout and slack in run 11g and run 15.
- ``r15_layout_observations.rst``: the clock wiring over the west BMU and
  the empty south-east corner, measured on run 15's layout.
- ``r16_release_run.rst``: run 16, the release run, with the memory clock
  buffers and the scan chain heads, the ECO route's stops, its sign-off
  and own checks.
- ``r17_fix_run.rst``: run 17, the ECO fix stage on run 16's databases,
  the hold buffers' pin check, the moved clock buffer whose route did not
  converge, its sign-off and own checks.
- ``r18_clean_run.rst``: run 18, the fix stage from a clean clone, the
  commits it was moved through, and its sign-off.
- ``r19_clock_slew_run.rst``: run 19, the clock hook's leaf moves and
  smaller loads from a clean clone, the clock slew it closed, the slew
  miss of two select nets that came with it, and the trials for the
  clock pins that remain.
- ``r21_split_run.rst``: runs 21 and 22, the split of nets over 64 loads
  at the global route that closed the slew miss, the clock wire buffer
  floor whose earlier capture clock lost setup, the clock path swaps
  tried on run 21's ECO database, and run 22 as far as it went.
- ``r23_clone_run.rst``: run 23, the register copies after global
  placement, the flow's scan enable on one clock, the hold miss at the ACS
  metric registers and the clock wire that causes it.
- ``r23_register_clones.rst``: every register copied in run 23, with its
  sinks and slack before and after, and the RTL copies.
- ``r24_pre_route_run.rst``: run 24, the clock nets mended before the
  detailed route on run 23's global route, the routed ECO trial that was
  stopped, its sign-off and own checks.
- ``r25_clean_run.rst``: run 25, the whole flow from a clean clone of the
  landed commit, the same layout as run 24, its sign-off and own checks.
- ``r25_register_clones.rst``: every register copied in runs 24 and 25,
  with its sinks and slack before and after, and the RTL copies.

RTL freeze
----------

The RTL is frozen at commit 7c0e8fc. From then on an RTL change needs a
reason from a report, a review or a failing test, stated in its commit.
Commit 40b00a6 is such a change: its reasons are run 11g's setup misses at
``metric_dir`` and ``user_b_stage3`` and its shift-mode output miss.
Coverage runs in ``make test`` from commit 32de055 on (lines 100%, branches
99.65%, 46 s).

``make test`` from a clean clone, as ``.ci/run`` calls it with an empty
home folder, passed on commit 734592d in 14 minutes and on commit 7c0e8fc
in 12.7 minutes, with coverage on commit 32de055 in 15.5 minutes, and with the
route-stage checks' 222 tests on commit 2ed2c62 in 19.2 minutes, and with
the track-aligned memories and 235 tests on commit 90f7d1c in 17.4
minutes (a flow run shared the machine), and with the ECO stage, the
pending list and run 11's record on commit 55b90ca in 18.4 minutes, and
with the RTL and flow changes of run 12 on commit 92bb09e in 18.7 minutes
(run 12 shared the machine), and with the scan input buffers and run 12's
record on commit 3a00c25 in 20.2 minutes (run 13 shared the machine), and
with the closure fixes, the hand-off stage and run 15's record on commit
b9c9975 in 16.8 minutes, and with the memory clock buffers and the routed
repair on commit 525083e in 18.5 minutes, and with the Liberty model's
measured checks on commit 340ae03 in 22.3 minutes (run 16 shared the
machine), and with the pending list of run 16 on commit 680e805 in 22.1
minutes (run 16's hand-off shared the machine), at 8 threads; and with the
hook before the detailed route and the shared ECO procedures on commit
f45fc64 in 24.8 minutes, on 3 cores beside run 24's detailed route, and
with run 24's record and no pending list on commit c2794fe in 20.8
minutes beside run 24's hand-off, and with run 25's record on commit
11082b0 in 21.2 minutes (274 tests), the machine otherwise idle. On 734592d: 205 tests, design, bench and
mutants, the four-state reset check, the flow through global placement
with its checks (die 225.99 x 161.73 um, utilization 55.94%, chains of 651
or 652 flops and one of 198), and ``signoff --early`` (placement,
constrained, exceptions and sdc pass).
