# Gooding-MUD

Gooding-MUD is a soft-output joint detector for two QPSK users that share one satellite return carrier. It runs max-log forward-backward detection on the 16-state joint trellis of the two users, each with one symbol of ISI memory, and emits four 8-bit LLRs per symbol. It is built as a flat ASAP7 hard macro, `gooding_mud`, for 941 ps (1.0625 GHz) at the slow corner, with eight SRAM macros. Sixteen copies sit on the demodulator die.

The latest layout is run 25 (`runs/r25_clean_run.rst`): `make signoff NUM_CORES=12` in a clean clone of commit 5e6e679 with an empty build folder, from synthesis to the hand-off views in one call. `signoff run --record` on it gives SIGNOFF PASS (27 checks pass) with nothing pending, and every own check and hand-off read-back passes. Setup at SS is met by +0.02 ps and hold at FF by +0.48 ps. Every stage's metrics and the final DEF equal those of run 24 at the same thread count (run 24 had kept run 23's stages up to the global route). Release 1.0 is commit 35b34bb (tag `v1.0`), with run 16.

![Routed layout](runs/r25_layout.png)

Run 25 after detailed routing (`scripts/routed_picture.py`): memories in black with their names, flops coloured by unit (BMU blue, ACS red, LLR green, intake orange, control purple) and the clock tree in black.

## Targets

Figures are sign-off's on run 25 (`make signoff` from a clean clone of 5e6e679, records in `runs/`) unless the row names an own check.

| Target | Specification | Measured on run 25 | Check |
|---|---|---|---|
| throughput, 512-symbol bursts | at most 4.1 cycles per step | 4.0156 | bench |
| testbench against the model | bit for bit | bench 16 of 16 items pass, gate-level simulation 24 of 24 | bench, gatesim |
| mutants, coverage | the specification's bars | pass | mutants, coverage |
| setup at SS, func, routed | not negative | +0.02 ps (TT +166.4, FF +223.3; shift +657.7) | slack |
| hold | not negative | FF +0.48 ps at an ACS metric register (SS +11.6, TT +7.8) | slack |
| electrical | Liberty and SDC limits | no pin over, worst slew 300.1 ps at SS (320 allowed); capacitance and port buffers pass | electrical |
| clock slew | 60 ps at the register clock pins at TT | 41.0 ps, no pin of 10,785 over | clocks |
| port skew | 5% of the period for `clk` | 42.3 ps at SS (47.05 allowed) | clocks |
| clock latency, skew at SS | reported | 429.8 ps, 142.3 ps | clocks |
| static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.04% | ir |
| DRC, LVS, routing, supply grid | no violation | pass, 0 markers | drc, lvs, routing, grid |
| die area | at most 36,550 um2 | 36,549 um2 (225.99 x 161.73 um) | size |
| power | from the workload | 87.75 mW (clock 8.36, memories 42.96, leakage 1.24) | power |
| stage slack (R8) | pipeline stages within 120 ps, each meeting setup | spread 73.4 ps, from `bmu_stage4` (0.0 ps) to `bmu_stage1` (+73.4 ps); every stage meets setup | `scripts/stage_slack.py` |
| clock tree pins | every pin within 60 ps at every corner | worst 54.5 ps at SS, at the input of the view gate leaf's split buffer; registers 43.5 ps, memories 21.2 ps at SS | `scripts/clock_report.py` |
| cells | about 48,000 | 103,390 placed and routed, cell area 13,771 um2 plus 8,086 um2 of memories, 60.9% | size |
| SLVT share | at most 32% of cells | 9.80% | `make check_vt` |
| register fanout | at most 24 sinks, through buffers and inverters | 24 (`u_bmu.u_builder.build_point_stage1[3]`), after placement | `make check_fanout` |
| register clones | listed with fanout and slack | 624 copies of 101 registers made after global placement, none over 24 sinks in the final layout; two clock gates cloned by the tree builder (`runs/r25_register_clones.rst`) | `scripts/register_clones.py` |
| scan chains, four-state reset | each chain shifts; no unknown control output | 16 chains, 10,778 flops; pass | own checks |
| `make test` | passes in CI | 21.2 min at 8 threads, clean clone of 11082b0 with an empty home (274 tests) | `.ci/run` |

## Tools

The project needs the machine's `signoff` command, which makes every sign-off check;
only `SIGNOFF PASS` from `signoff run signoff/gooding_mud.toml` is sign-off. It also
needs OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog and Python 3
with pytest.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command, about 20 minutes at 8 threads from a clean clone: all pytest tests, `signoff --only lock,design,bench,mutants,coverage`, the four-state reset check, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make signoff` | every flow stage to the GDS, with copies of the BMU, ACS and LLR registers that reach 24 sinks or more through buffers and inverters, made by location after global placement (`flow/register_clone.tcl`), the split of signal nets over 64 loads at the end of the global route (`flow/grt_slew_repair.tcl`), before the detailed route the clock nets over 65 ps at SS on the global-route estimate mended by a larger driver, a split or a repeater on their route, with hold and setup repaired again (`flow/pre_drt.tcl`), and the ECO stages of `make eco` after detailed routing (threshold-voltage swaps for setup; the fix stage: slew drivers to faster twins, hold buffers of the same outline, clock drivers of pins over 60 ps to SLVT, and capture and launch clock buffers of failing setup endpoints swapped for a later capture or an earlier launch, wires kept; a second round of setup swaps), then `signoff run`, the own checks and `make handoff` |
| `make handoff` | the hand-off views of the final database, read back (below) |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `final` | flow stages, in `build/flow/` |
| `make check_reset`, `check_scan`, `check_vt`, `check_fanout` | own checks of what `signoff` does not measure |
| `make timing_report STAGE=...`, `clock_spread STAGE=4_cts`, `hold_step` | setup by pipeline stage of a stage's database; spread of the register clock arrivals under a global route; the hold step from the global route's estimate to extraction |
| `scripts/clock_report.py`, `stage_slack.py`, `register_clones.py`, `layout_regions.py` | clock insertion, skew and the slew of every pin of the tree at every corner and mode; worst slack by BMU and LLR stage; registers copied after global placement or cloned by a later repair, with sinks and slack; clock wire and power by gate group, and cell and wire density by region |

Two ECO stages that add cells on the routed database and route their nets again stay in the tree, off and outside CI: `make eco ECO_REPAIR=1` (`flow/eco_repair.tcl`, slew, capacitance and hold repaired on routed parasitics), last run in run 16 at commit 525083e, where its route stopped twice on DRT-1231, and `make eco ECO_ROUTE=1` (`flow/eco_route_fix.tcl`, the clock net mends of `flow/pre_drt.tcl` and hold buffers after the fix plan), run at commit 5bb0ade on run 23's database, where its router swept the whole die at every pass and the trial was stopped (`runs/r24_pre_route_run.rst`).

`build/` holds every generated file and is not part of the repository.

## Hand-off views

`make handoff` builds the hand-off views of the final database into `build/handoff/` and reads each back; `make signoff` runs it last. Another run is handed off with `RESULTS=FOLDER HANDOFF=FOLDER`, and each file is a target of its own. The OpenROAD and OpenSTA sessions run one at a time with 2 threads (`HANDOFF_THREADS`).

| View | File | Made by |
|---|---|---|
| layout with the flow's fill | `gooding_mud.gds` | copy of `6_final.gds` |
| abstract | `gooding_mud.lef` | `write_abstract_lef -bloat_occupied_layers` (`scripts/handoff_physical.tcl`) |
| netlist for simulation | `gooding_mud.v` | `write_verilog` without fill, tap and decap cells |
| netlist for LVS | `gooding_mud_lvs.v` | `write_verilog -include_pwr_gnd` with every cell |
| parasitics at SS, TT, FF | `gooding_mud_SS.spef`, `_TT.spef`, `_FF.spef` | the flow's final extraction (ASAP7 has one rule set, and sign-off reads one extraction at every corner) |
| constraints for `func` and `shift` | `gooding_mud_func.sdc`, `gooding_mud_shift.sdc` | generated by `scripts/handoff_sdc.tcl` from `constraints/`, every command resolved, so that they need no helper of the sign-off installation |
| timing model of `func` at SS, TT, FF | `gooding_mud_SS.lib`, `_TT.lib`, `_FF.lib` | `write_timing_model`, one corner a session, with its setup and hold checks and output tables measured again on the flat block (`scripts/handoff_liberty.tcl`) |

The abstract gives the block's size, its 225 signal pins on M4 (west and east edges) and M5 (north and south), VDD and VSS on the M9 straps, and obstructions over the whole block on M1 to M9, since the block's own mesh fills M8 and M9. It carries no antenna data. write_timing_model leaves the sign-off derates out, so the script times each input check again with the derates (late data against an early clock for setup, the reverse for hold) and the interface's driver, and each output's clock to output at every load of its table. The top level must not derate the model's checks again. The arcs that rest on the SRAMs use typical-only views, so they are estimates there. The integration notes are in `doc/integration.rst`.

| Read-back check (`build/handoff/checks/`) | Result on run 25 |
|---|---|
| every port of the netlist has a LEF pin on its edge, supply pins on M9, obstructions on M1 to M9 (`scripts/handoff_pins.py`) | pass, 225 signal pins |
| the LEF in a small top level, routed from the top's ports | 225 of 225 pins routed, no violation |
| each SDC read alone by OpenSTA with the netlist and SPEF at SS | func setup +0.02 ps (sign-off +0.023 ps), hold +12.00 ps (sign-off's hold at SS +11.6 ps); shift setup +657.66 ps (sign-off +657.7 ps) |
| the SS model in a top level against flat timing at the stream ports, 5 ps allowed | pass, 0 of 94 figures miss, largest 0.01 ps (setup at `s_axis_tdata[25]`) |
| the LVS netlist linked by OpenROAD against the LEFs, its cells counted by master against the final database, every supply pin on `VDD` or `VSS` (`scripts/handoff_netlist_check.tcl`) | pass, 229,056 cells of 161 masters, as in the final database |
| the GDS read by KLayout: one top cell `gooding_mud`, outline as the abstract's size, shapes on M1 to M9 (`scripts/handoff_gds_check.py`) | pass, 225.990 x 161.730 um, 187 cells |
| each corner's model read alone by OpenSTA: the cell with a pin for every port of the netlist, and timing arcs (`scripts/handoff_liberty_check.tcl`) | SS, TT and FF pass, 225 ports, 307 arc sets each |

Only the SS model is compared with flat timing; the TT and FF models are written, one corner a session, and read back, but not compared. In run 25 every read-back ran inside `make signoff` and passed. The views carry run 25's thin margins: setup at SS +0.02 ps and hold at FF +0.48 ps inside the block.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, unit interfaces, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `gooding_mud` |
| `sim/`, `tb/`, `model/`, `tests/` | memory and clock-gate models, testbenches, the bit-exact Python model, tests with their cases and fixtures |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator, hooks, ECO and hand-off stages |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | run table, run records, pictures, the recorded sign-off figures |
