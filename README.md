# Gooding-MUD

**The design is not signed off.** Run 15, a clean `make signoff` of commit 57f71a3 finished from its routed database with commit a6c2ecd, gave SIGNOFF FAIL: 24 checks pass (the record check failed only because run 12's figures were recorded), including setup at SS (+0.006 ps), static IR drop (VDD 1.15%, VSS 1.10%), DRC, LVS and power. Open (the first four in `signoff/pending`):

- hold at FF, -8.9 ps over 30 endpoints at the write data of a sample buffer;
- slew over the 320 ps limit at 80 pins at SS (worst 355.6 ps);
- clock slew 78.3 ps at TT on six register pins that share a leaf with a memory clock pin (limit 60 ps);
- port skew of `clk` at SS, 49.9 ps against 47.05 ps at one register;
- the own clock report, which holds every pin of the tree to 60 ps at every corner: 42 pins over at SS, worst 88.0 ps (run 12: 347.8 ps).

With the pending list, `signoff run --record` on run 15 reads SIGNOFF OPEN. The other own checks pass, the stage table among them (spread 66.3 ps, run by hand on run 15's final database, since the clock report's failure had stopped the own checks' recipe before it; the recipe now runs every check).

The repair on routed parasitics that closes the first two in the flow's view (`make eco ECO_REPAIR=1`: hold +5.0 ps, no slew violation) stopped in its detailed route on DRT-1231 three times, so `make signoff` goes on without it. The fixes for the clock items have been tried on a clock tree stage only. The release 1.0 is not made.

Gooding-MUD is a soft-output joint detector for two QPSK users that share one satellite return carrier. It runs max-log forward-backward detection on the 16-state joint trellis of the two users, each with one symbol of ISI memory, and emits four 8-bit LLRs per symbol. It is built as a flat ASAP7 hard macro, `gooding_mud`, for 941 ps (1.0625 GHz) at the slow corner, with eight SRAM macros. Sixteen copies sit on the demodulator die.

![Routed layout](runs/r15_layout.png)

Run 15 after detailed routing (`scripts/routed_picture.py`): memories in black with their names, flops coloured by unit (BMU blue, ACS red, LLR green, intake orange, control purple) and the clock tree in black.

## Targets

Figures are sign-off's on run 15 unless the row says otherwise (records in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput, 512-symbol bursts | at most 4.1 cycles per step | 4.0156 | run 15, 57f71a3 |
| testbench against the model | bit for bit | 12 of 12 runs pass, gate-level simulation 24 of 24 | run 15, 57f71a3 |
| mutants, coverage | the specification's bars | pass | run 15, 57f71a3 |
| setup at SS, func, routed | not negative | +0.006 ps (TT +153.1, FF +225.4; shift +657.3) | run 15, a6c2ecd |
| hold | not negative | -8.9 ps at FF over 30 endpoints (SS +8.1, TT +2.7) | run 15, a6c2ecd |
| electrical | Liberty and SDC limits | 80 pins over 320 ps at SS, worst 355.6 ps; no capacitance miss | run 15, a6c2ecd |
| clock slew | 60 ps at the register clock pins at TT | 78.3 ps on 6 pins | run 15, a6c2ecd |
| port skew | 5% of the period for `clk` | 49.9 ps at SS (47.05 allowed), TT and FF pass | run 15, a6c2ecd |
| clock latency, skew at SS | reported | 451.3 ps, 115.0 ps | run 15, a6c2ecd |
| static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.10% (run 12: 2.57% on VSS) | run 15, a6c2ecd |
| DRC, LVS, routing, supply grid | no violation | pass, 0 markers | run 15, a6c2ecd |
| die area | at most 36,550 um2 | 36,549 um2 (225.99 x 161.73 um) | run 15, a6c2ecd |
| power | from the workload | 85.58 mW (clock 8.33, memories 42.96, leakage 1.22) | run 15, a6c2ecd |
| stage slack (R8) | pipeline stages within 120 ps, each meeting setup | spread 66.3 ps, from `bmu_stage4` (+0.0 ps) to `bmu_stage1` (+66.3 ps); every stage meets setup | `scripts/stage_slack.py`, run 15 |
| clock tree pins | every pin within 60 ps at every corner | fails: 42 pins over at SS, worst 88.0 ps; registers 83.6 ps, memories 82.8 ps at SS (run 12: 347.8 ps) | `scripts/clock_report.py`, run 15 |
| cells | about 48,000 | 99,927 placed and routed, cell area 13,302 um2 plus 8,086 um2 of memories, 59.6% | run 15, a6c2ecd |
| SLVT share | at most 32% of cells | 9.13% | `make check_vt`, run 15 |
| register fanout | at most 24 sinks | 18 | `make check_fanout`, run 15 |
| scan chains, four-state reset | each chain shifts; no unknown control output | 16 chains, 10,154 flops; pass | own checks, run 15 |
| `make test` | passes in CI | 16.8 min at 8 threads, clean clone with an empty home | b9c9975 |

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
| `make signoff` | every flow stage to the GDS, with the ECO stages of `make eco` after detailed routing (threshold-voltage swaps, then slew, capacitance and hold repair on routed parasitics and a new route of the changed nets), then `signoff run`, the own checks and `make handoff` |
| `make handoff` | the hand-off views of the final database, read back (below) |
| `make synth`, `floorplan`, `global_place`, `place`, `cts`, `route`, `eco`, `final` | flow stages, in `build/flow/` |
| `make check_reset`, `check_scan`, `check_vt`, `check_fanout` | own checks of what `signoff` does not measure |
| `make timing_report STAGE=...`, `clock_spread STAGE=4_cts`, `hold_step` | setup by pipeline stage of a stage's database; spread of the register clock arrivals under a global route; the hold step from the global route's estimate to extraction |
| `scripts/clock_report.py`, `stage_slack.py`, `register_clones.py` | clock insertion, skew and the slew of every pin of the tree at every corner and mode; worst slack by BMU and LLR stage; registers cloned by repair |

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

| Read-back check (`build/handoff/checks/`) | Result on run 15 |
|---|---|
| every port of the netlist has a LEF pin on its edge, supply pins on M9, obstructions on M1 to M9 (`scripts/handoff_pins.py`) | pass, 225 signal pins |
| the LEF in a small top level, routed from the top's ports | 225 of 225 pins routed, no violation |
| each SDC read alone by OpenSTA with the netlist and SPEF at SS | func setup +0.01 ps and hold +8.11 ps, shift setup +657.29 ps, as in sign-off |
| the SS model in a top level against flat timing at the stream ports, 5 ps allowed | pass, 0 of 94 figures differ, largest 0.01 ps (setup) and 0.00 ps (clock to output), with the measured checks; the first models, as written by the tool, missed by up to 35.7 ps |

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
