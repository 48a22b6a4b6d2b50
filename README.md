# Gooding-MUD

Gooding-MUD is a soft-output joint detector for two QPSK users that share one
satellite return carrier. It runs max-log forward-backward detection on the
16-state joint trellis of the two users, each with one symbol of ISI memory,
and emits four 8-bit LLRs per symbol. It is built as a flat ASAP7 hard macro,
`gooding_mud`, for 941 ps (1.0625 GHz) at the slow corner, with eight SRAM
macros. Sixteen copies sit on the demodulator die.

![Placed layout](runs/layout.png)

The picture shows the design after global placement: memories in black with
their pin edge in yellow, flops coloured by unit (BMU blue, ACS red, LLR
green, intake orange, control purple) and other cells grey.

## Targets and results

The design is not signed off. It has reached global placement, and the
figures below come from the runs named beside them (records in `runs/`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| throughput, 512-symbol bursts | at most 4.1 cycles per step | 4.0156 | bench workload, a7c74fb |
| testbench against the model | bit for bit | 11 of 11 runs pass | signoff bench, a7c74fb |
| setup at SS, func, after placement | within 5% of 941 ps (WNS no worse than -47 ps) | open | see runs/README.rst |
| cells | about 48,000 (limit file ceiling 96,000) | open | see runs/README.rst |
| outline | 1.4:1 at 56% utilization | open | see runs/README.rst |
| SLVT share | at most 32% of cells | open | see runs/README.rst |
| routing, clock tree, IR drop, DRC, LVS | specification's limits | not run yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface manual, unit interfaces, design review |
| `rtl/` | SystemVerilog, one module per file, top `gooding_mud` |
| `sim/` | simulation models of the memory macros and the clock-gate cell |
| `model/` | bit-exact Python reference model and the test-case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests, check-script tests, generated cases in `tests/cases/` |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator and hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | run table, run records, pictures |

## Tools

The project needs the machine's `signoff` command (sign-off of every check),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 with pytest.
Only `SIGNOFF PASS` from `signoff run signoff/gooding_mud.toml` is sign-off.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, `signoff --only lock,design,bench,mutants`, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make synth`, `make floorplan`, `make global_place`, `make place` | flow stages, in `build/flow/` |
| `python3 model/gen_cases.py` | rewrites `tests/cases/` |
| `scripts/unit_cells.sh 8 build/cells/s8` | cell count of each unit |

`build/` holds every generated file and is not part of the repository.
