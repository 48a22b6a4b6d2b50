#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHAINS = 16
MARGIN = 256
MINIMUM_COMPARED = 64


class CheckError(Exception):
    pass


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] != "chain" or len(words) < 4 or not words[1].isdigit() or not words[3].isdigit():
            raise CheckError(f"cannot read '{line.strip()}' in {path}")
        chains[int(words[1])] = {"domain": words[2], "length": int(words[3])}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def write_netlist(database, netlist, work):
    script = work / "write_netlist.tcl"
    netlist.unlink(missing_ok=True)
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, check=False)
    if result.returncode != 0 or not netlist.exists():
        raise CheckError(f"openroad could not write the netlist: {result.stdout[-400:]}{result.stderr[-400:]}")


def netlist_instances(path):
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            master = match.group(1)
            empty = match.group(3).strip().startswith(");")
            instances.setdefault(master, {"count": 0, "connected": False})
            instances[master]["count"] += 1
            instances[master]["connected"] |= not empty
    return instances


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name in wanted and name not in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                cells[name] = liberty_cell(text[start:end])
    return cells


def liberty_cell(text):
    cell = {"pins": [], "sequential": [], "gating": None}
    marks = [match for match in re.finditer(r"\b(pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", text)]
    for index, match in enumerate(marks):
        body = text[match.end():marks[index + 1].start() if index + 1 < len(marks) else len(text)]
        kind = match.group(1)
        if kind == "pin":
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
            function = re.search(r"\b(?:function|state_function)\s*:\s*\"([^\"]*)\"", body)
            cell["pins"].append({
                "name": match.group(2).strip().strip('"'),
                "direction": direction.group(1) if direction else None,
                "function": function.group(1) if function else None,
            })
        elif kind in ("ff", "latch"):
            body = body[:body.index("}")]
            attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", body))
            variables = [name.strip().strip('"') for name in match.group(2).split(",")]
            cell["sequential"].append({"kind": kind, "variables": variables, "attributes": attributes})
    gating = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
    if gating:
        cell["gating"] = gating.group(1)
    return cell


def verilog_expression(function):
    if function.strip() in ("0", "1"):
        return "1'b" + function.strip()
    if not re.fullmatch(r"[\w\s!*+^()]+", function):
        raise CheckError(f"cannot read the Liberty function '{function}'")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    pins = [pin for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    inputs = [pin["name"] for pin in pins if pin["direction"] == "input"]
    outputs = [pin for pin in pins if pin["direction"] == "output"]
    lines = [f"module {name} ({', '.join(pin['name'] for pin in pins)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin['name']};" for pin in outputs]

    if cell["gating"]:
        if cell["gating"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise CheckError(f"no model for the clock gate {name} ({cell['gating']})")
        lines += ["  reg IQ;", "  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
        return "\n".join(lines + ["endmodule", ""])

    for group in cell["sequential"]:
        state, inverse = group["variables"]
        attributes = group["attributes"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        if group["kind"] == "ff":
            events = ["posedge clock_edge"]
            lines.append(f"  wire clock_edge = {verilog_expression(attributes['clocked_on'])};")
            body = f"{state} <= {verilog_expression(attributes['next_state'])};"
            for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
                if key in attributes:
                    lines.append(f"  wire {key}_active = {verilog_expression(attributes[key])};")
                    events.append(f"posedge {key}_active")
                    body = f"if ({key}_active) {state} <= {value}; else {body}"
            lines.append(f"  always @({' or '.join(events)}) {body}")
        else:
            enable = verilog_expression(attributes["enable"])
            lines.append(f"  always @* if ({enable}) {state} = {verilog_expression(attributes['data_in'])};")

    for pin in outputs:
        if pin["function"] is None:
            raise CheckError(f"{name}.{pin['name']} has no function in Liberty")
        lines.append(f"  assign {pin['name']} = {verilog_expression(pin['function'])};")
    return "\n".join(lines + ["endmodule", ""])


def write_models(netlist, models, liberty, path):
    instances = netlist_instances(netlist)
    known = defined_modules([netlist, *models])
    wanted = {master for master in instances if master not in known}
    cells = read_liberty(liberty, wanted)
    text = []
    for master in sorted(wanted):
        if master in cells:
            text.append(cell_model(master, cells[master]))
        elif not instances[master]["connected"]:
            text.append(f"module {master};\nendmodule\n")
        else:
            raise CheckError(f"no model and no Liberty cell for {master}")
    path.write_text("\n".join(text))
    return instances


def simulate(arguments, netlist, cells, cycles, work):
    image = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
               str(arguments.bench), str(netlist), *map(str, arguments.models), str(cells)]
    result = subprocess.run(command, capture_output=True, text=True, check=False, timeout=arguments.timeout)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError("iverilog failed: " + " | ".join(result.stderr.strip().splitlines()[:5]))
    result = subprocess.run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+seed={arguments.seed}"],
                            capture_output=True, text=True, check=False, timeout=arguments.timeout)
    (work / "simulation.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "SHIFT END" not in result.stdout:
        raise CheckError("simulation did not finish, see " + str(work / "simulation.log"))
    driven = []
    seen = []
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "SHIFT":
            driven.append(words[2][::-1])
            seen.append(words[3][::-1].lower())
    if len(driven) != cycles:
        raise CheckError(f"simulation gave {len(driven)} cycles of {cycles}")
    return driven, seen


def matching_shift(driven, seen, delay):
    compared = range(delay, len(seen))
    for polarity in (0, 1):
        if all(seen[k] in "01" and int(seen[k]) == driven[k - delay] ^ polarity for k in compared):
            return polarity
    return None


def judge_chain(chain, domain, length, driven, seen):
    polarity = matching_shift(driven, seen, length)
    if polarity is not None:
        expected = length % 2
        note = "" if polarity == expected else f", {'inverting' if polarity else 'non-inverting'} against {length} inverting flops"
        return True, f"chain {chain} on {domain}: {length} flops, shifts{note}"
    for delay in range(len(seen) - MINIMUM_COMPARED + 1):
        if matching_shift(driven, seen, delay) is not None:
            kind = "short" if delay < length else "long"
            flops = "flop" if delay == 1 else "flops"
            return False, f"chain {chain} on {domain}: {kind}, shifts through {delay} {flops} where the report gives {length}"
    tail = "".join(seen[length:])
    if set(tail) <= {"0"}:
        state = "stuck at 0"
    elif set(tail) <= {"1"}:
        state = "stuck at 1"
    elif set(tail) & {"x", "z"}:
        state = f"unknown in {sum(value in 'xz' for value in tail)} of {len(tail)} cycles"
    else:
        state = "not a shifted copy of its input"
    return False, f"chain {chain} on {domain}: broken, scan_out[{chain}] is {state}"


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=pathlib.Path)
    source.add_argument("--odb", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--liberty", type=pathlib.Path, nargs="*", default=[])
    parser.add_argument("--models", type=pathlib.Path, nargs="*", default=sorted((ROOT / "sim").glob("*.v")))
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT / "tb" / "scan_shift_tb.sv")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        if not arguments.liberty:
            raise CheckError("no Liberty file for the cell models")
        for path in [arguments.netlist or arguments.odb, arguments.chains, arguments.bench, *arguments.liberty, *arguments.models]:
            if not path.is_file():
                raise CheckError(f"missing {path}")
        arguments.work.mkdir(parents=True, exist_ok=True)
        chains = read_chains(arguments.chains)

        netlist = arguments.netlist
        if arguments.odb:
            netlist = arguments.work / "netlist.v"
            write_netlist(arguments.odb.resolve(), netlist, arguments.work)

        cells = arguments.work / "cells.v"
        instances = write_models(netlist, arguments.models, arguments.liberty, cells)

        # every scan flop must sit in a listed chain
        scan_flops = sum(entry["count"] for master, entry in instances.items() if master.startswith("SDF"))
        listed = sum(chain["length"] for chain in chains.values())
        if scan_flops != listed:
            raise CheckError(f"the netlist has {scan_flops} scan flops, the chains list {listed}")

        cycles = max(chain["length"] for chain in chains.values()) + MARGIN
        driven, seen = simulate(arguments, netlist, cells, cycles, arguments.work)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    failed = 0
    for chain in range(CHAINS):
        passed, message = judge_chain(chain, chains[chain]["domain"], chains[chain]["length"],
                                      [int(bits[chain]) for bits in driven], [bits[chain] for bits in seen])
        print(message)
        failed += not passed
    if failed:
        print(f"FAIL scan shift: {failed} of {CHAINS} chains broken, short or long, over {cycles} cycles")
        return 1
    print(f"PASS scan shift: {CHAINS} chains, {listed} flops, over {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
