Gooding-MUD design review
=========================

The faults below were found in the plan by working concrete cases through
it against the statement of work, R1 to R13 before design work and R14 to
R17 in a second reading. R18 to R31 were found later, in the records of
the sign-off runs. Each row gives a failing case, its severity, the
fix now in the specification and the test or run that covers it. Runs are the plusargs runs of the top-level testbench
(``tb/gooding_mud_tb.sv``) and the model tests (``tests/test_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bursts of 512, 2 and 512 symbols back to back. The third burst's
       forward pass writes bank 1 upward while the first burst's backward
       pass still reads it downward, and the first burst's low symbols use
       the third burst's offsets.
     - serious
     - The forward pass of burst n starts only after the backward pass of
       burst n-2 has released bank n mod 2.
     - run ``test=bank`` (512, 2, 512 and 512, 64, 512)
   * - R2
     - A burst of pair p arrives between the two 32-bit writes of p's tap
       word and sees user A's new taps with user B's old ones.
     - serious
     - ``TAP_LO`` writes a staging register, ``TAP_HI`` commits the
       whole 64-bit word. A ``TAP_LO`` read latches the high half.
     - run ``test=tap_race``
   * - R3
     - Three bursts in flight of pairs 5, 9 and 12 with different scale
       codes share one set of taps, scale and pair.
     - serious
     - Each sample buffer carries its burst's whole context, which moves
       with the buffer.
     - run ``test=context``, and the workload with a new pair and scale in
       every burst
   * - R4
     - With the metric 2 Re(conj(y) m) - \|m\|^2, a burst of y = 0 clips
       every branch to one value and a full-scale burst clips every branch
       to the other.
     - serious
     - The branch metric is 255 minus the shifted, clipped squared
       distance, with \|y\|^2 carried in the user A term.
     - model tests at y = 0 and full scale, runs ``test=context`` and
       ``test=flow``
   * - R5
     - A compute reset just after a tap request, or a fabric reset while
       the compute side samples the held address, performs an access
       twice or with the wrong pair.
     - serious
     - Four-phase handshake. The held address, data and direction have no
       reset. The compute side performs an access only after it has seen
       the request low once since its reset, and the fabric side starts a
       new request only after the acknowledge is low.
     - run ``test=reset_tap``, a reset of each side in each cycle of a tap
       read and a tap write, and run ``test=reset_both``, both resets in
       each of those cycles
   * - R6
     - ``rst_n`` falls 0.3 ns after an edge, and the registered
       ``s_axis_tready`` takes a beat in reset. Gated flops see no edge in
       reset and ``m_axis_tvalid`` goes unknown.
     - serious
     - The asynchronously asserted reset gates ``s_axis_tready`` and
       ``m_axis_tvalid`` after their registers, and the synchronous reset
       is ORed into every clock-gate enable.
     - four-state reset simulation, run ``test=reset_stream``
   * - R7
     - With ``m_axis_tready`` registered, a beat is sent twice. With the
       AHB-Lite address phase registered, ``hreadyout`` and ``hrdata`` of
       the first data phase are late.
     - serious
     - Outputs come from registers, and handshake inputs drive enables
       directly.
     - run ``test=backpressure``
   * - R8
     - Stages launched from a memory cannot lie within 120 ps of the
       others, because the memory's clock to output is about 240 ps.
     - serious
     - The stage after a memory carries about 150 ps less logic.
     - routed stage slack table
   * - R9
     - ``s_axis_tready`` is set before the ``TLAST`` that fills the last
       free buffer is seen, and the next beat has nowhere to go.
     - minor
     - A one-beat holding register that keeps ``TUSER`` too.
     - run ``test=workload`` with an always-valid source
   * - R10
     - An odd symbol count cannot be marked, and a padding sample is read
       as evidence about the last symbol.
     - minor
     - Descriptor bit 10 marks a last beat with one symbol.
     - runs ``test=context`` and ``test=flow``
   * - R11
     - The kit's memory models OR a write into the old word, and the
       128x64 model is an empty stub.
     - minor
     - The project keeps its own model of each macro.
     - every testbench and gate-level run
   * - R12
     - Bursts of 16 symbols lose one step in four, because intake, tap
       read and a table built at one entry per cycle take longer than a
       pass.
     - minor
     - The table is built at two entries per cycle or more, and the
       specification states the shortest burst at full rate.
     - run ``test=short``, which reports its own figure
   * - R13
     - Hold buffers on the 847 memory inputs are missing from the size,
       and a 10 um pin channel leaves rows under 14 um without taps.
     - minor
     - The size carries 5,000 hold and repair cells, and every gap that
       pins face is at least 18 um.
     - floorplan check, placed cell count
   * - R14
     - All buffers are full. The backward pass of burst n-1 reads its
       last sample word and its buffer is freed. The next burst refills
       it and rebuilds the context while the last steps of n-1 are still
       in the pipeline, so they see the wrong energies, scale or pair.
     - serious
     - A buffer and its context are released only when the last LLR beat
       of its burst has entered the output queue.
     - run ``test=context`` and the workload, with always-valid sources
       and a new pair and scale in every burst
   * - R15
     - ``rst_n`` falls just before an edge of ``clk``. Flops with a
       synchronous reset fed from an asynchronously asserted reset take it
       on different edges or go metastable, so the tap memory's enable can
       stay high while its address changes, and a pair that nobody
       addressed is overwritten.
     - serious
     - Two copies of each reset. The one with an asynchronous assertion
       only gates the stream outputs and the bus response. The one that
       drives synchronous resets and clock-gate enables is asserted
       through the synchronizer too.
     - reset structure in the RTL, and runs ``test=reset_stream`` and
       ``test=reset_tap`` with the tap memory read back after each reset
   * - R16
     - The first AHB-Lite transfer after ``hresetn`` rises falls in the
       synchronizer's release delay. It completes with OKAY while its
       register is still held in reset, and is lost.
     - serious
     - The address phase is captured in flops without a reset, and
       ``hreadyout`` is held low in the data phase until the fabric reset
       has been released, after which the transfer is performed.
     - runs ``test=reset_stream`` and ``test=reset_both``, a transfer in
       the first cycle after each reset
   * - R17
     - A write to a register followed at once by a read of it returns the
       old value, because ``hrdata`` loads at the edge that updates the
       register.
     - minor
     - The write data is forwarded to ``hrdata`` when a read meets a write
       to the same register.
     - run ``test=backpressure``, zero-wait write then read

Findings from the sign-off runs
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - Run 12's stage slack table counted the burst context (+359.4 ps),
       the energy table builder (its control at +273.1 ps) and the output
       queue as stages of the branch-metric and LLR pipelines, and read a
       spread of 356.9 ps from ``bmu_stage4`` (+2.5 ps), a miss of the
       120 ps limit although every per-step stage met setup. Registers
       written once per burst, or beside the fixed-latency path, keep
       slack that no balancing of the stages can use.
     - serious
     - A stage is one cycle of the two fixed-latency paths, four in the
       branch-metric unit and three in the LLR unit, as the
       specification's stage slack definition gives them. The burst
       context, the energy tables with their builder and the output queue
       are not stages, and the table lists their slack outside the spread.
     - stage slack table (``scripts/stage_slack.py``) on the routed
       database of every whole run
   * - R19
     - Run 12's register clone record read "no register was cloned",
       while the RTL holds copies made for placed timing (commit 40b00a6,
       from run 11g's reports): 16 copies each of ``metric_dir`` and
       ``metric_first``, one per ACS source column, and a copy of each
       ``user_b_stage3`` word for each pair of rows, 304 registers for
       152. The record compares detailed placement before and after its
       repair only, so it would also miss clones from other stages. In
       run 12 the clock tree builder cloned the two LLR stage gates, and
       the global route's repair cloned 56 cells, none of them registers.
     - serious
     - The record lists the RTL copies, each with the fanout and slack of
       the original before (run 11g) and of each copy after, and compares
       the databases around every step that can clone: the copies after
       global placement (R28), placement, clock tree, global route and the
       ECO. The own check compares the global placement before the copies
       with the final layout, so that it sees the clones of every later
       stage.
     - the clone record of every whole run (run 25:
       ``runs/r25_register_clones.rst``)
   * - R20
     - Run 12's static drop is 2.57% on ``VSS`` (18.0 mV at
       ``clkbuf_leaf_25_clk``, at (63.3, 117.2) um) and 1.15% on ``VDD``
       (8.02 mV), although both nets have the same mesh, the same 592
       stacks from M5 to M8 and the same mean drop (1.55 and 1.52 mV).
       Run 11g read 1.08% on ``VSS``, before the stacks were cut to six
       rows of vias. The block meets 3% alone, but the drops of block and
       top add, so the top keeps 0.43% (3.0 mV) of ``VSS`` drop for its
       own grid.
     - serious
     - The stacks are not the cause. The top ``VSS`` rail under the
       sample buffers, at y = 117.18 um, had no via to M5 from x = 0.54 to
       22.44 um and from 44 to 87 um. Its 18 nm rail reaches 5 nm into the
       memory grid's 2 um halo, and the core grid places no via inside a
       halo. The halo is 1.9 um now (``flow/pdn.tcl``). The 32 missing vias
       added to run 12's layout gave 1.06% on ``VSS`` in sign-off's ``ir``
       check. The grid check after the grid now fails on any rail with
       more than 11 um between vias to M5, and failed on run 14's
       floorplan with the old halo. Run 15, the first whole run with the new
       halo, read 1.10% on ``VSS`` and 1.15% on ``VDD``.
     - sign-off's ``ir`` check on every whole run, the rail check in
       ``flow/pdn_check.tcl``
   * - R21
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` begin by
       sourcing a Tcl file of the sign-off installation, and take the
       reference pin of every port budget from its procedure
       ``at_mean_arrival``. A top-level timing session without that
       installation stops at the first line. With it, the procedure picks
       the reference register from the clock tree it finds, so tools
       differ (run 12: the flow referenced the ``hclk`` budgets to
       ``settle_count[1]``, sign-off to ``data_in_range``).
     - serious
     - ``make handoff`` writes an SDC for each mode with every command
       resolved (``scripts/handoff_sdc.tcl``). It sources nothing, and
       each budget names the register nearest the mean arrival of its
       clock's registers at SS, TT and FF as its reference pin.
     - the SDC checks of ``make handoff``: each SDC read alone by OpenSTA
       with the netlist and SPEF (run 13: func setup +0.17 ps, hold
       +13.58 ps, shift setup +664.52 ps, as in sign-off)
   * - R22
     - The hook after the tree hung each memory's clock pin on the
       nearest register leaf. In run 15 the leaf that took
       ``u_sample_buffer0`` drove its registers at 78.3 ps of clock slew
       at TT, against the limit of 60 ps, and the memory pins read 82.8
       ps at SS.
     - serious
     - Each memory has a clock buffer of its own, of the leaf buffer's
       cell, beside its clock pin and driven by the net above the nearest
       leaf (``flow/post_cts.tcl``). On run 14's placement the memory
       pins read 22.0 ps and the register pins 46.9 ps at SS.
     - sign-off's clock check and the own clock report on every whole
       run (run 16: memory pins 21.6 ps at SS, and the write data of
       ``u_sample_buffer0`` meets hold)
   * - R23
     - The first flop of each scan chain is timed from its ``scan_in``
       port, so sign-off holds its clock arrival within 5% of the period
       (47.05 ps) of the mean. The stitching picks that flop by placement
       alone, and in run 15 the head of one chain arrived 50 ps before the
       mean at SS.
     - moderate
     - After the tree each chain starts on the clock leaf whose arrival
       lies nearest the mean arrival of the chain's flops
       (``flow/scan_reorder.tcl``). On run 14's placement every head lay
       within 4.5 ps of its chain's mean.
     - sign-off's port skew check on every whole run (run 16: 33.4 ps
       for ``clk`` at SS)

   * - R24
     - The repair on routed parasitics added 51 cells in run 16 and took out
       the wires of the 98 nets whose pins changed. The router's first
       pass then ran over the whole die for 15 minutes and left 1,821
       violations, 263 of them M1 spacing, and its third pass stopped on
       DRT-1231 at a pin of a net it had not been given, twice. Sign-off
       kept hold at FF -3.5 ps at one input and slew 0.2 ps over the
       limit at 5 pins.
     - serious
     - The last slew and hold misses are mended without a new route
       (``flow/eco_fix_plan.tcl``, ``flow/eco_fix.tcl``): a slew driver
       takes its SLVT twin, and a buffer on a hold path the hold buffer
       of its outline, taken only where every via on its pins still lands
       on the same pin and keeps the M1 spacing from the new cell's other
       shapes (``flow/eco_common.tcl``). Only a moved clock buffer's two
       nets are routed again.
     - ``tests/test_eco_pin_access.py`` (a via off the new pin and a via
       beside a new obstruction fail); sign-off on run 17: hold at FF
       +1.0 ps, slew at SS 307.7 ps at worst, no slew pin over
   * - R25
     - The tree builder placed the leaf buffer of the LLR first stage's
       gate (``clkbuf_4_15__f_u_llr.stage1_clock``) 70 um west of its
       nine registers, with a memory between them, and the buffer on that
       clock wire over 40 um went in 22 um from the leaf buffer. About 90
       um of wire remained to the registers, whose clock pins read 72.0
       ps of slew at TT in run 16 (limit 60 ps).
     - moderate
     - The hook after the tree moves a leaf buffer that drives registers
       alone and stands further than the leaf diameter (30 um) from their
       centre to that centre, before the long wires are buffered, and
       after the repair steps down the buffer loads of clock nets over 48
       ps at SS in the placement estimate (``flow/clock_slew_fix.tcl``),
       which also takes the burst context slots' roots, whose sixteen
       BUFx24 loads gave 87.5 ps at SS. Routed moves in the fix stage stay
       off (``ECO_FIX_MOVES=0``): the router's pass over the whole die
       found 910 M1 and M2 spacing violations on wires it had not been
       given (run 17).
     - sign-off's clock check on run 19: 45.4 ps at TT, no register pin
       over 60 ps. The own clock report still finds 3 wire buffer inputs
       on the LLR gate's wires across the memory over 60 ps at SS (67.3
       ps at worst; run 17: 29 pins, 93.2 ps)
   * - R26
     - Three select nets of 82 and 127 loads (70 to 88 fF), each driven
       by one buffer of the placement repair, reach the routed database
       within a few percent of the Liberty's 320 ps of slew, since the
       flow's repairs know no fanout limit. In run 19 they read 350.7 ps
       at SS and 380.6 ps at FF (66 pins over at SS); in run 17 the same
       nets read 299.9 ps at FF at worst.
     - moderate
     - Fixed in the flow. The global route's estimate reads such nets'
       slew low (224.6 ps for 350.7 ps routed), so the flow's repairs
       left them. At the end of the global route stage, every signal net
       over 64 loads is split by location into groups of at most 32
       behind a buffer each, and slew is repaired again
       (``flow/grt_slew_repair.tcl``). A fanout limit in the repairs was
       tried first and refused (trials in the records of runs 19 and 21).
     - sign-off's electrical check (run 21: no pin over 320 ps at any
       corner, worst 315.7 ps at SS)
   * - R27
     - The LLR first stage captures the ACS store's reads with its clock
       85 to 118 ps ahead of the memory's, and its setup at SS depends on
       how early the routed tree reaches it: +4.2 ps at
       ``llr_column_pair_stage1[2][11]`` in run 19, -23.8 ps in run 21,
       where the capture clock came 33 ps earlier (12 ps of it from a
       size floor on the clock wire buffers, since turned off). The next
       stage has +50.4 ps of setup.
     - serious
     - Open. The ECO's fix plan now tries the clock paths of failing
       endpoints with threshold-voltage swaps (run 21's database: -23.8
       to -9.4 ps). A later clock for the stage's gate, with hold buffers
       on its scan inputs, or an earlier tap for the memory's clock, is
       the fix at the tree. The mended clock nets before the detailed
       route (R30) took the stage's capture 8.5 ps earlier on run 23's
       global route (-36.2 to -44.6 ps there), and the setup repair that
       follows them left the estimate's worst endpoint at -0.11 ps.
     - sign-off's slack check; ``scripts/stage_slack.py`` (run 25: the
       LLR first stage at +8.6 ps)
   * - R28
     - The register fanout check counted the pins on a register's own
       net, so a buffer or inverter that synthesis or the repairs put
       behind a register hid its sinks. On the synthesized netlist 58
       registers of the BMU, ACS and LLR reached more than 24 sinks through
       them, worst ``u_bmu.half_stage2_delay`` with 2,570 and
       ``dir_stage2_delay`` with 2,305. Among them ``u_acs.llr_select[0]``
       to ``[3]``, 128 AND-OR inputs each, caused the slew miss of R26.
     - serious
     - The check counts the sinks through buffers and inverters and fails
       over 24 (``scripts/register_fanout.py``). After global placement
       every unit register with 24 sinks or more is copied by location,
       at most 20 sinks a copy, with an inverter where a group needs the
       other polarity, and registers upstream in turn
       (``flow/register_clone.tcl``), ahead of the scan stitch, which adds
       one scan input to each. The clone record lists every copy.
     - ``tests/test_register_fanout.py`` (a register behind one buffer or
       inverter into 30 loads fails); the register fanout and register
       clone checks of every whole run (run 25: 624 copies of 101
       registers, worst 24 sinks after placement, none over 24 in the
       final layout)
   * - R29
     - The flow's constraints timed ``scan_en`` from both clocks, so the
       path from it through the scan output gating to ``scan_out[15]``
       was a compute-to-fabric crossing under 941 ps and the flow's worst
       setup endpoint in every run from run 15 (-41.6 ps at the global
       route of runs 19 and 22). Sign-off holds ``scan_en`` in both modes,
       and the ECO fix plan's setup guard allowed any swap that kept the
       worst slack, so a swap could take a functional endpoint down to
       that path's slack unseen.
     - serious
     - In the flow ``scan_en`` is timed from ``hclk`` alone
       (``constraints/func.sdc``), and a trial in the fix plan keeps setup
       only when no endpoint falls under 0 ps and none already under falls
       further (``flow/eco_common.tcl``).
     - ``tests/test_eco_setup_guard.py`` (a swap that takes a register
       endpoint under 0 ps behind a worse port path is refused); the
       worst flow endpoint at the global route of runs 23 to 25 is a
       functional one (-42.1 ps, ACS metric to ``candidate_stage1``)
   * - R30
     - The clock wire buffers that the hook after the tree puts on wires
       over 40 um take the smallest cell that meets the estimate. In run 23
       the BUFx3 ``wire14183`` drives 25 fF of clock wire on the branch of
       the ACS metric gates, 134.5 ps of slew at the next buffer's input at
       SS once routed. The metric registers are then clocked 85 ps after
       the ``candidate_stage2`` registers that feed them through two gates,
       and hold at FF misses by 8.68 ps at 8 of them.
     - serious
     - The wire between ``wire14183`` and ``wire14182`` runs 116 um round
       the lower edge of the ACS bank 0 memories, whose sides the two
       buffers stand on, 44 um apart; ``net14073`` beside it runs 111 um.
       The global route's estimate reads such nets within a few ps of
       their routed figures, so before the detailed route every clock net
       with a pin over 65 ps at SS on that estimate takes a larger driver,
       or is split by location, or, with one load, gets a repeater on its
       route at the point farthest from both ends, with driver and
       repeater at BUFx12f at least; hold and setup are then repaired again
       on the estimate (``flow/pre_drt.tcl``, ``::csf::mend_nets`` in
       ``flow/clock_slew_fix.tcl``). The selection at 65 ps leaves the
       register root, which the estimate reads at 61.2 ps and routing at
       47.5 ps.
     - sign-off's slack and clock checks and the own clock report on run
       25: hold at FF +0.48 ps, clock slew at TT 41.0 ps, every tree pin
       within 54.5 ps at SS
   * - R31
     - An ECO that adds cells on the routed database and routes their nets
       again costs a whole detailed route. On run 23's database, with 22
       new or resized cells and 42 nets to route, the router went over the
       whole die at every pass (16 to 17 minutes each at 12 threads, 38
       GB), kept about 940 M1 and M2 spacing violations on wires it had
       not been given through its first three passes, and stopped on
       DRT-1231 at scan pins of untouched registers in its first and third
       passes, after which it starts again from the beginning. Runs 16
       and 17 left 263 M1 spacing violations of the same kind, and run 16
       stopped on DRT-1231 in the same way.
     - moderate
     - Misses that need new cells are mended before the detailed route
       (R30). The routed stages stay in the tree, off
       (``ECO_REPAIR=1``, ``ECO_ROUTE=1``), and the routed ECO keeps to
       swaps that keep every wire.
     - run 24's record (the trial on run 23's database was stopped after
       70 minutes)

Adopted as found sound
----------------------

The LLR over the 256 branches equals, bit for bit, the LLR over the 16
states of alpha(k+1) + beta(k+1), because the forward recursion has already
taken the maximum over the previous state and the stored offsets are
exact. The 16-state form saves about 12,000 cells in each copy. The model
tests show the equality on random bursts and at the extremes of every
input.

The one-sample-per-symbol reading, the 12-bit modular metrics and their
spread bound, the three-cycle recursion at S = 8 and S = 4, one store
write and one store read per frame on different banks, and the
descriptor extremes were worked through and found sound.
