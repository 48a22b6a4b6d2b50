# Gooding-MUD

**The design is not signed off.** One miss is left, in `signoff/pending`: clock slew at TT, 72.0 ps at 9 register clock pins of one LLR gate leaf, against the specification's 60 ps. The leaf's clock buffer stands 45 um from its registers across a memory; the ECO fix stage can move it beside them, but the detailed route of its two nets did not converge on the routed block (run 17), so moves are off.

Run 17 is the latest run: run 16's databases up to the detailed route, and the ECO, final, sign-off and hand-off stages of commit acc5792, which add the ECO fix stage (slew drivers to their SLVT twins, hold buffers of the cell's outline where every via still lands on its pin). With the pending list, `signoff run --record` on it gives SIGNOFF OPEN: 27 checks pass, setup at SS (+0.1 ps), hold (+1.0 ps at FF), electrical, port skew, static IR drop (VDD 1.15%, VSS 1.12%), DRC, LVS and power among them, and only clocks is open, on the pending row. Run 18, a `make signoff` from a clean clone that was moved forward to commit 8bf4025 before each stage a commit touched, gave the same verdict and the same figures (`runs/r18_clean_run.rst`). The own checks pass except the clock report, which holds every pin of the tree to 60 ps at every corner: 29 pins are over at SS (worst 93.2 ps), 9 of them register pins, the rest tree buffer inputs.

Release 1.0 is commit 35b34bb (tag `v1.0`), with run 16: a clean `make signoff` of commit 525083e at 12 threads, finished with commit 07a42e1. `signoff run --release` on it gave SIGNOFF FAIL (25 checks pass; slack, clocks and electrical fail, since the release bars allow no open item), with hold at FF -3.5 ps at one endpoint and 5 slew pins at 320.2 ps at SS besides the clock slew; run 17 closes those two.

Gooding-MUD is a soft-output joint detector for two QPSK users that share one satellite return carrier. It runs max-log forward-backward detection on the 16-state joint trellis of the two users, each with one symbol of ISI memory, and emits four 8-bit LLRs per symbol. It is built as a flat ASAP7 hard macro, `gooding_mud`, for 941 ps (1.0625 GHz) at the slow corner, with eight SRAM macros. Sixteen copies sit on the demodulator die.

![Routed layout](runs/r16_layout.png)

Run 16 after detailed routing; run 17 has the same layout with six cells on other masters (`scripts/routed_picture.py`): memories in black with their names, flops coloured by unit (BMU blue, ACS red, LLR green, intake orange, control purple) and the clock tree in black.

## Targets

Figures are sign-off's on run 17 (run 16's databases to the detailed route, commit 525083e; the ECO and later stages with commit acc5792) unless the row says otherwise (records in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput, 512-symbol bursts | at most 4.1 cycles per step | 4.0156 | run 17, acc5792 |
| testbench against the model | bit for bit | bench check 16 of 16 items pass, gate-level simulation 24 of 24 | run 17, acc5792 |
| mutants, coverage | the specification's bars | pass | run 17, acc5792 |
| setup at SS, func, routed | not negative | +0.1 ps (TT +167.5, FF +239.7; shift +659.1) | run 17, acc5792 |
| hold | not negative | +1.0 ps at FF (SS +4.4, TT +6.3); run 16: -3.5 ps at FF | run 17, acc5792 |
| electrical | Liberty and SDC limits | pass at every corner; worst slew 307.7 ps at SS (320 allowed); run 16: 5 pins at 320.2 ps | run 17, acc5792 |
| clock slew | 60 ps at the register clock pins at TT | 72.0 ps on 9 pins, pending | run 17, acc5792 |
| port skew | 5% of the period for `clk` | 33.4 ps at SS (47.05 allowed) | run 17, acc5792 |
| clock latency, skew at SS | reported | 450.6 ps, 110.8 ps | run 17, acc5792 |
| static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.12% | run 17, acc5792 |
| DRC, LVS, routing, supply grid | no violation | pass, 0 markers | run 17, acc5792 |
| die area | at most 36,550 um2 | 36,549 um2 (225.99 x 161.73 um) | run 17, acc5792 |
| power | from the workload | 85.68 mW (clock 8.46, memories 42.96, leakage 1.22) | run 17, acc5792 |
| stage slack (R8) | pipeline stages within 120 ps, each meeting setup | spread 62.7 ps, from `bmu_stage4` (+0.1 ps) to `bmu_stage1` (+62.8 ps); every stage meets setup | `scripts/stage_slack.py`, run 17 |
| clock tree pins | every pin within 60 ps at every corner | fails: 29 pins over at SS, worst 93.2 ps; registers 79.0 ps, memories 21.6 ps at SS (run 15: 88.0 ps) | `scripts/clock_report.py`, run 17 |
| cells | about 48,000 | 99,804 placed and routed, cell area 13,296 um2 plus 8,086 um2 of memories, 59.6% | run 17, acc5792 |
| SLVT share | at most 32% of cells | 8.90% | `make check_vt`, run 17 |
| register fanout | at most 24 sinks | 18 | `make check_fanout`, run 17 |
| register clones | listed with fanout and slack | none cloned by the flow from placement to the final layout; the RTL copies in `runs/r15_register_clones.rst`, with run 17's figures after | `scripts/register_clones.py`, run 17 |
| scan chains, four-state reset | each chain shifts; no unknown control output | 16 chains, 10,154 flops; pass | own checks, run 17 |
| `make test` | passes in CI | 16.5 min at 8 threads, clean clone of 8bf4025 with an empty home, another run sharing the machine | 8bf4025 |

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
| `make signoff` | every flow stage to the GDS, with the ECO stages of `make eco` after detailed routing (threshold-voltage swaps for setup; the fix stage: slew drivers to faster twins and hold buffers of the same outline, wires kept; a second round of setup swaps), then `signoff run`, the own checks and `make handoff` |
| `make handoff` | the hand-off views of the final database, read back (below) |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `final` | flow stages, in `build/flow/` |
| `make check_reset`, `check_scan`, `check_vt`, `check_fanout` | own checks of what `signoff` does not measure |
| `make timing_report STAGE=...`, `clock_spread STAGE=4_cts`, `hold_step` | setup by pipeline stage of a stage's database; spread of the register clock arrivals under a global route; the hold step from the global route's estimate to extraction |
| `scripts/clock_report.py`, `stage_slack.py`, `register_clones.py`, `layout_regions.py` | clock insertion, skew and the slew of every pin of the tree at every corner and mode; worst slack by BMU and LLR stage; registers cloned by repair; clock wire and power by gate group, and cell and wire density by region |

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

| Read-back check (`build/handoff/checks/`) | Result on run 17 |
|---|---|
| every port of the netlist has a LEF pin on its edge, supply pins on M9, obstructions on M1 to M9 (`scripts/handoff_pins.py`) | pass, 225 signal pins |
| the LEF in a small top level, routed from the top's ports | 225 of 225 pins routed, no violation |
| each SDC read alone by OpenSTA with the netlist and SPEF at SS | func setup +0.11 ps (sign-off +0.106 ps), hold +3.88 ps on a clock crossing's path (sign-off's hold at SS +4.35 ps, on another path); shift setup +659.07 ps, as in sign-off |
| the SS model in a top level against flat timing at the stream ports, 5 ps allowed | pass, 0 of 94 figures differ, largest 0.01 ps (setup) and 0.00 ps (clock to output); the models as written by the tool missed by up to 35.7 ps on run 15 |
| the LVS netlist linked by OpenROAD against the LEFs, its cells counted by master against the final database, every supply pin on `VDD` or `VSS` (`scripts/handoff_netlist_check.tcl`) | pass, 226,984 cells of 159 masters (run 16: 158 masters) |
| the GDS read by KLayout: one top cell `gooding_mud`, outline as the abstract's size, shapes on M1 to M9 (`scripts/handoff_gds_check.py`) | pass, 225.990 x 161.730 um, 185 cells |
| each corner's model read alone by OpenSTA: the cell with a pin for every port of the netlist, and timing arcs (`scripts/handoff_liberty_check.tcl`) | SS, TT and FF pass, 225 ports, 307 arc sets each |

Only the SS model is compared with flat timing; the TT and FF models are written, one corner a session, and read back, but not compared. The LVS netlist, GDS and model read-backs were added after run 17 and made with `make` of their files on run 17's views.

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
