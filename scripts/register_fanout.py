#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from openroad_run import ROOT, CheckError, def_of, def_section

LIMIT = 24
UNITS = ("u_bmu", "u_acs", "u_llr")
REGISTER = re.compile(r"^S?DFF|^SDF")
REGISTER_OUTPUTS = ("Q", "QN")
CLONE = re.compile(r"^clone_\d+_")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
SHOWN = 10


def read_design(path):
    text = open(path).read()
    masters = {words[1]: words[2] for words in def_section(text, "COMPONENTS", path, 3)}
    nets = {}
    pin_net = {}
    for words in def_section(text, "NETS", path):
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"cannot read the net {words[1]} in {path}")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = pins
        for pin in pins:
            pin_net[pin] = words[1]
    return masters, nets, pin_net


def plain(name):
    return name.replace("\\", "")


# A buffer or inverter only passes the value on, so its loads count as the register's.
def sinks(net, driver, masters, nets, pin_net, visited):
    count = 0
    for component, pin in nets[net]:
        if (component, pin) == driver:
            continue
        if component != "PIN" and PASSING.match(masters.get(component, "")) and pin == "A":
            output = pin_net.get((component, "Y"))
            if output and output not in visited:
                visited.add(output)
                count += sinks(output, (component, "Y"), masters, nets, pin_net, visited)
                continue
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="placed database (.odb) or DEF")
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "register_fanout")
    arguments = parser.parse_args()

    try:
        if not arguments.design.is_file():
            raise CheckError(f"missing {arguments.design}")
        masters, nets, pin_net = read_design(def_of(arguments.design, arguments.work))
    except (CheckError, OSError) as error:
        print(f"FAIL register fanout: {error}")
        return 1

    unit_pattern = re.compile(rf"^({'|'.join(UNITS)})[./]")
    counts = []
    registers = 0
    for component, master in masters.items():
        if not REGISTER.match(master) or not unit_pattern.match(CLONE.sub("", plain(component))):
            continue
        registers += 1
        for pin in REGISTER_OUTPUTS:
            net = pin_net.get((component, pin))
            if net is None:
                continue
            driver = (component, pin)
            pins = sum(1 for entry in nets[net] if entry != driver)
            counts.append((sinks(net, driver, masters, nets, pin_net, {net}), pins, plain(component), pin))
    if not registers:
        print(f"FAIL register fanout: no register of {', '.join(UNITS)} in {arguments.design}")
        return 1

    counts.sort(key=lambda entry: (-entry[0], entry[2]))
    over = [entry for entry in counts if entry[0] > arguments.limit]
    for count, pins, name, pin in over or counts[:SHOWN]:
        print(f"{count:5d} sinks  {name} {pin}  ({pins} on its own net)")

    worst, _, name, _ = counts[0]
    if over:
        print(f"FAIL register fanout: {len(over)} of {registers} registers drive more than {arguments.limit} sinks "
              f"through buffers and inverters, worst {worst} ({name})")
        return 1
    print(f"PASS register fanout: worst {worst} sinks through buffers and inverters ({name}) of {registers} "
          f"registers, limit {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
