#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import statistics
import sys

from openroad_run import FLOW_HOME, LEFS, ROOT, CheckError, def_of

RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "gooding_mud" / "base"
LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTIES = sorted(LIBERTY.glob("asap7sc7p5t_*_TT_nldm_*.lib*")) + sorted(LIBERTY.glob("fakeram*.lib"))
REGIONS = ["south-east corner=200,0,226,60", "ACS channel=140,80,180,140", "west BMU=0,40,40,100"]
GATED = (("builder gates", re.compile(r"u_bmu\.u_builder\.gen_table\[\d+\]\.gen_pair\[\d+\]\.")),
         ("metric view gate", re.compile(r"u_bmu\.u_metric\.u_view_gate\.")))
GROUPS = [name for name, pattern in GATED] + ["rest"]
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def region_of(text):
    match = re.fullmatch(r"([^=]+)=(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=X1,Y1,X2,Y2 in um")
    x1, y1, x2, y2 = map(float, match.groups()[1:])
    if x2 <= x1 or y2 <= y1:
        raise argparse.ArgumentTypeError(f"'{text}' is an empty box")
    return match.group(1), (x1, y1, x2, y2)


def overlap(low, high, start, end):
    return max(0.0, min(high, end) - max(low, start))


def area_in(box, x1, y1, x2, y2):
    return overlap(box[0], box[2], x1, x2) * overlap(box[1], box[3], y1, y2)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"cannot read '{text}' in {where}")


def read_lef(paths):
    masters = {}
    sites = {}
    directions = {}
    routing = []
    for path in paths:
        macro = layer = site = pin = None
        obstruction = False
        for count, line in enumerate(path.read_text().splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            where = f"line {count} of {path}"
            keyword = words[0]
            if keyword == "MACRO":
                macro = masters[words[1]] = {"class": "", "size": (0.0, 0.0), "pins": {}, "blocked": set()}
                name = words[1]
            elif macro is None:
                if keyword == "SITE":
                    site = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "TYPE" and layer and words[1:2] == ["ROUTING"] and layer not in routing:
                    routing.append(layer)
                elif keyword == "DIRECTION" and layer and layer not in directions:
                    directions[layer] = words[1]
                elif keyword == "SIZE" and site and len(words) == 4:
                    sites[site] = (number(words[1], where), number(words[3], where))
                elif keyword == "END" and len(words) > 1 and words[1] in (site, layer):
                    site = layer = None
            elif keyword == "CLASS" and not pin and not obstruction and not macro["class"]:
                macro["class"] = " ".join(words[1:])
            elif keyword == "SIZE":
                if len(words) != 4:
                    raise CheckError(f"cannot read the size in {where}")
                macro["size"] = (number(words[1], where), number(words[3], where))
            elif keyword == "PIN":
                pin = words[1]
                macro["pins"][pin] = ""
            elif keyword == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif keyword == "OBS":
                obstruction = True
            elif keyword == "LAYER" and obstruction:
                macro["blocked"].add(words[1])
            elif keyword == "END" and len(words) == 1:
                obstruction = False
            elif keyword == "END" and words[1] == pin:
                pin = None
            elif keyword == "END" and words[1] == name:
                macro = None
    return masters, sites, directions, routing


def statements(stream, path):
    buffer = []
    for count, line in enumerate(stream, 1):
        if not buffer and line.lstrip().startswith(("END ", "#")):
            yield count, line.split()
            continue
        if not buffer and not line.strip():
            continue
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield count, " ".join(buffer).replace(";", " ").split()
            buffer = []
    if buffer:
        raise CheckError(f"{path} ends inside a statement")


def wiring(words, index, where):
    segments = []
    layer = last = None
    previous = ""
    virtual = False
    while index < len(words):
        word = words[index]
        if word in ("+", "NEW") and index + (3 if word == "+" else 2) > len(words):
            raise CheckError(f"cannot read the wiring in {where}")
        if word == "+":
            if words[index + 1] not in ROUTING:
                return segments, index
            layer = words[index + 2]
            last = None
            index += 3
        elif word == "NEW":
            layer = words[index + 1]
            last = None
            index += 2
        elif word == "(":
            try:
                close = words.index(")", index)
            except ValueError:
                raise CheckError(f"unclosed point in {where}")
            values = words[index + 1:close]
            index = close + 1
            if previous == "RECT":
                previous = ""
                continue
            if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                raise CheckError(f"cannot read the point ( {' '.join(values)} ) in {where}")
            if last is None and "*" in values[:2]:
                raise CheckError(f"a point repeats a coordinate before any point in {where}")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and not virtual and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
            virtual = False
            continue
        else:
            virtual = word == "VIRTUAL"
            previous = word
            index += 1
    return segments, index


def read_def(path, masters, sites, regions, with_nets):
    boxes = [box for name, box in regions]
    design = {"die": None, "scale": None, "rows": [], "tracks": {}, "components": {}, "regions": 0, "blockages": 0,
              "clock_nets": {}, "boxes": boxes, "signal_wire": [], "clock_wire": []}
    section = None
    declared = {}
    listed = {}
    with open(path) as stream:
        for count, words in statements(stream, path):
            where = f"the statement ending on line {count} of {path}"
            keyword = words[0]
            if keyword == "END" and len(words) > 1 and words[1] == section:
                if listed[section] != declared[section]:
                    raise CheckError(f"{path} declares {declared[section]} {section.lower()} and lists {listed[section]}")
                section = None
                continue
            if section and keyword == "-":
                listed[section] += 1
                if section == "COMPONENTS":
                    component(design, words, masters, where)
                elif section == "NETS" and with_nets:
                    net(design, words, boxes, where)
                continue
            if section:
                continue
            if keyword in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "REGIONS", "BLOCKAGES", "GROUPS", "VIAS",
                           "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS"):
                if keyword == "PROPERTYDEFINITIONS":
                    section = keyword
                    declared[section] = listed[section] = 0
                    continue
                if len(words) != 2 or not words[1].isdigit():
                    raise CheckError(f"cannot read {where}")
                section = keyword
                declared[section] = int(words[1])
                listed[section] = 0
                if keyword in ("REGIONS", "BLOCKAGES"):
                    design[keyword.lower()] = int(words[1])
            elif keyword == "UNITS":
                design["scale"] = number(words[-1], where)
            elif keyword == "DIEAREA":
                values = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                if len(values) != 4 or design["scale"] is None:
                    raise CheckError(f"cannot read the die area in {where}")
                design["die"] = values
                boxes.append(tuple(value / design["scale"] for value in values))
                design["signal_wire"] = [0.0] * len(boxes)
                design["clock_wire"] = [0.0] * len(boxes)
            elif keyword == "ROW":
                row(design, words, sites, where)
            elif keyword == "TRACKS":
                if len(words) < 8 or words[1] not in ("X", "Y") or not all(word.isdigit() for word in words[2:7:2]):
                    raise CheckError(f"cannot read {where}")
                for layer in words[7:]:
                    design["tracks"].setdefault(layer, []).append(
                        (words[1], int(words[2]), int(words[4]), int(words[6])))
    if design["scale"] is None or design["die"] is None:
        raise CheckError(f"no UNITS or DIEAREA in {path}")
    if "COMPONENTS" not in declared or with_nets and "NETS" not in declared:
        raise CheckError(f"no {'NETS' if 'COMPONENTS' in declared else 'COMPONENTS'} section in {path}")
    scale = design["scale"]
    design["rows"] = [[value / scale for value in box] for box in design["rows"]]
    for name, (master, x, y, width, height) in design["components"].items():
        design["components"][name] = (master, x / scale, y / scale, width, height)
    for entry in design["clock_nets"].values():
        entry["length"] /= scale
    design["signal_wire"] = [length / scale for length in design["signal_wire"]]
    design["clock_wire"] = [length / scale for length in design["clock_wire"]]
    return design


def row(design, words, sites, where):
    fields = words[3:5] + words[7:13:2] + words[12:13]
    if len(words) != 13 or words[2] not in sites or not all(re.fullmatch(r"-?\d+", word) for word in fields):
        raise CheckError(f"cannot read the row in {where}")
    if design["scale"] is None:
        raise CheckError(f"a row comes before the UNITS in {where}")
    scale = design["scale"]
    width, height = sites[words[2]]
    x, y, across, up, step_x, step_y = (int(word) for word in fields)
    design["rows"].append((x, y, x + (across * step_x if across > 1 else width * scale),
                           y + (up * step_y if up > 1 else height * scale)))


def component(design, words, masters, where):
    if len(words) < 3 or words[2] not in masters:
        raise CheckError(f"unknown master in {where}")
    master = masters[words[2]]
    name = words[1].replace("\\", "")
    places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if not places:
        raise CheckError(f"{name} is not placed in {where}")
    index = places[0]
    if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")" or not all(re.fullmatch(r"-?\d+", word) for word in words[index + 2:index + 4]):
        raise CheckError(f"cannot read the place of {name} in {where}")
    width, height = master["size"]
    if words[index + 5] in ("E", "W", "FE", "FW"):
        width, height = height, width
    design["components"][name] = (words[2], int(words[index + 2]), int(words[index + 3]), width, height)


def net(design, words, boxes, where):
    name = words[1].replace("\\", "")
    index = 2
    pins = []
    while index < len(words) and words[index] == "(":
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise CheckError(f"cannot read a pin of {name} in {where}")
        pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
        index += 4
    use = "SIGNAL"
    segments = []
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise CheckError(f"cannot read '{words[index]}' of {name} in {where}")
        if words[index + 1] in ROUTING:
            found, index = wiring(words, index, where)
            segments += found
            continue
        if words[index + 1] == "USE" and index + 2 < len(words):
            use = words[index + 2]
        index += 2
        while index < len(words) and words[index] != "+":
            index += 1
    clock = use == "CLOCK"
    totals = design["clock_wire" if clock else "signal_wire"]
    scale = design["scale"]
    length = 0
    # a wire on the upper edge of a region counts in the region above
    for layer, x1, y1, x2, y2 in segments:
        x1, x2 = sorted((x1, x2))
        y1, y2 = sorted((y1, y2))
        length += x2 - x1 + y2 - y1
        for place, box in enumerate(boxes):
            if y1 == y2 and box[1] * scale <= y1 < box[3] * scale:
                totals[place] += overlap(box[0] * scale, box[2] * scale, x1, x2)
            elif x1 == x2 and box[0] * scale <= x1 < box[2] * scale:
                totals[place] += overlap(box[1] * scale, box[3] * scale, y1, y2)
    if clock:
        design["clock_nets"][name] = {"pins": pins, "length": length}


def read_spef(path, wanted):
    names = {}
    capacitance = {}
    scale = None
    units = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            if not line.startswith("*"):
                continue
            words = line.split()
            if words[0] == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in units:
                    raise CheckError(f"cannot read line {count} of {path}")
                scale = number(words[1], f"line {count} of {path}") * units[words[2].upper()]
            elif words[0] == "*D_NET":
                if len(words) != 3 or scale is None:
                    raise CheckError(f"cannot read line {count} of {path}")
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    capacitance[name] = number(words[2], f"line {count} of {path}") * scale
            elif len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                names[words[0]] = words[1]
    missing = sorted(wanted - set(capacitance))
    if missing:
        raise CheckError(f"{path} has no parasitics for {len(missing)} clock nets, first {missing[0]}")
    return capacitance


def read_liberty(paths):
    capacitance = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = scale = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*(cell|bus|pin|capacitance|capacitive_load_unit)\s*[(:]\s*\"?([^\");]*)\"?\s*[);]?", line)
                if not match:
                    continue
                keyword, value = match.groups()
                if keyword == "capacitive_load_unit":
                    unit = re.fullmatch(r"\s*([\d.]+)\s*,\s*(ff|pf)\s*", value, re.I)
                    if not unit:
                        raise CheckError(f"cannot read the capacitive_load_unit of {path}")
                    scale = float(unit.group(1)) * (1.0 if unit.group(2).lower() == "ff" else 1e3)
                elif keyword == "cell":
                    cell, pin = value.strip(), None
                elif keyword in ("bus", "pin"):
                    pin = value.strip() if keyword == "pin" else None
                elif cell and pin and (cell, pin) not in capacitance:
                    if scale is None:
                        raise CheckError(f"no capacitive_load_unit before the pins of {path}")
                    capacitance[cell, pin] = number(value.strip(), path) * scale
    return capacitance


def read_power(folder):
    log = folder / "clocks.log"
    table = folder / "instances.tsv"
    text = log.read_text()
    if "SCRIPT FINISHED" not in text:
        raise CheckError(f"{log} did not finish")
    clocked = {line.split()[2] for line in text.splitlines() if line.startswith("GROUP clock ")}
    if not clocked:
        raise CheckError(f"{log} names no instance of the clock group")
    power = {}
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t")[::5] != ["instance", "total_w"]:
        raise CheckError(f"{table} does not begin with its heading")
    for count, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 6:
            raise CheckError(f"cannot read line {count} of {table}")
        power[words[0]] = number(words[5], f"line {count} of {table}") * 1e3
    missing = sorted(clocked - set(power))
    if missing:
        raise CheckError(f"{table} has no power for {len(missing)} clock instances, first {missing[0]}")
    return clocked, power


def read_config(path):
    values = dict(re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(\S+)", path.read_text(), re.M))
    for name in ("PLACE_DENSITY", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in values:
            raise CheckError(f"no {name} in {path}")
    return values


def clock_groups(design, masters, wire_capacitance, pin_capacitance, clocked, power):
    components = design["components"]
    nets = design["clock_nets"]
    driver = {}
    output_net = {}
    for name, entry in nets.items():
        outputs = [(instance, pin) for instance, pin in entry["pins"]
                   if instance in components and masters[components[instance][0]]["pins"].get(pin) == "OUTPUT"]
        ports = [(instance, pin) for instance, pin in entry["pins"] if instance == "PIN"]
        if len(outputs) > 1 or not outputs and not ports:
            raise CheckError(f"clock net {name} has {len(outputs)} drivers")
        driver[name] = outputs[0] if outputs else ports[0]
        if outputs:
            output_net[outputs[0][0]] = name
    for name, entry in nets.items():
        for instance, pin in entry["pins"]:
            if instance != "PIN" and instance not in components:
                raise CheckError(f"clock net {name} reaches {instance}, which is not a component")

    def gate_group(instance):
        for group, pattern in GATED:
            if pattern.match(instance):
                return group
        return "rest"

    rows = {group: {"gates": 0, "buffers": 0, "sinks": 0, "wire": 0.0, "wire_fF": 0.0, "pin_fF": 0.0, "power": 0.0}
            for group in GROUPS}
    sinks_of = {}
    drivers = {group: set() for group in GROUPS}
    visited = set()
    pending = [(name, "rest", None) for name, (instance, pin) in driver.items() if instance == "PIN"]
    while pending:
        name, group, gate = pending.pop()
        if name in visited:
            continue
        visited.add(name)
        row = rows[group]
        instance = driver[name][0]
        if instance != "PIN":
            gated = components[instance][0].startswith("ICG")
            row["gates" if gated else "buffers"] += 1
            drivers[group].add(instance)
        row["wire"] += nets[name]["length"]
        row["wire_fF"] += wire_capacitance[name]
        for load, pin in nets[name]["pins"]:
            if load == "PIN":
                continue
            master = masters[components[load][0]]
            if master["pins"].get(pin) == "INPUT":
                if (components[load][0], pin) not in pin_capacitance:
                    raise CheckError(f"no input capacitance of {components[load][0]} {pin} in the liberty files")
                row["pin_fF"] += pin_capacitance[components[load][0], pin]
            if (load, pin) == driver[name]:
                continue
            # The tree builder names its dummy loads clkload. They only balance the tree, so they are no sinks.
            if load in output_net:
                if components[load][0].startswith("ICG"):
                    pending.append((output_net[load], gate_group(load), load))
                else:
                    pending.append((output_net[load], group, gate))
            elif not load.startswith("clkload"):
                row["sinks"] += 1
                if gate:
                    sinks_of.setdefault(gate, []).append(load)
    unreached = sorted(set(nets) - visited)
    if unreached:
        raise CheckError(f"{len(unreached)} clock nets are not reached from a clock port, first {unreached[0]}")

    # dummy loads are in the sign-off clock group and count with the rest
    for group in GROUPS[:-1]:
        rows[group]["power"] = sum(power[instance] for instance in drivers[group])
    rows["rest"]["power"] = sum(power[instance] for instance in clocked - drivers[GROUPS[0]] - drivers[GROUPS[1]])

    spans = {}
    for gate, loads in sinks_of.items():
        xs = [components[load][1] + components[load][3] / 2 for load in loads]
        ys = [components[load][2] + components[load][4] / 2 for load in loads]
        spans[gate] = (len(loads), max(xs) - min(xs) + max(ys) - min(ys))
    return rows, spans, gate_group


def span(box, across):
    return (box[0], box[2], box[1], box[3]) if across else (box[1], box[3], box[0], box[2])


def supply(design, masters, layers, directions, box):
    scale = design["scale"]
    die = design["boxes"][-1]
    box = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
    if box[2] <= box[0] or box[3] <= box[1]:
        return 0.0
    blocks = [(masters[master]["blocked"], (x, y, x + width, y + height))
              for master, x, y, width, height in design["components"].values()
              if masters[master]["class"].startswith("BLOCK")]
    # a memory takes the tracks of the layers it obstructs
    total = 0.0
    for layer in layers:
        across = directions.get(layer) == "HORIZONTAL"
        lines = {(start + step * k) / scale for axis, start, count, step in design["tracks"].get(layer, [])
                 if (axis == "Y") == across for k in range(count)}
        if not lines:
            raise CheckError(f"no {'Y' if across else 'X'} tracks for {layer}")
        low, high, bottom, top = span(box, across)
        for position in lines:
            if not bottom <= position < top:
                continue
            length = high - low
            for blocked, macro in blocks:
                start, end, under, over = span(macro, across)
                if layer in blocked and under <= position < over:
                    length -= overlap(low, high, start, end)
            total += length
    return total


def utilisation(design, masters, box):
    rows = sum(area_in(box, *row) for row in design["rows"])
    cells = sum(area_in(box, x, y, x + width, y + height)
                for master, x, y, width, height in design["components"].values()
                if not masters[master]["class"].startswith(("BLOCK", "CORE SPACER")))
    return cells / rows if rows else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", type=pathlib.Path, default=RESULTS / "6_final.def", help="routed layout (.def or .odb)")
    parser.add_argument("--placed", type=pathlib.Path, default=RESULTS / "3_3_place_gp.odb",
                        help="layout after global placement (.def or .odb)")
    parser.add_argument("--spef", type=pathlib.Path, default=RESULTS / "6_final.spef")
    parser.add_argument("--power", type=pathlib.Path, default=ROOT / "build" / "signoff" / "gooding_mud" / "power",
                        help="sign-off power folder with clocks.log and instances.tsv")
    parser.add_argument("--config", type=pathlib.Path, default=ROOT / "flow" / "config.mk")
    parser.add_argument("--region", type=region_of, action="append", help="NAME=X1,Y1,X2,Y2 in um, repeatable")
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", default=LEFS)
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", default=LIBERTIES)
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "layout_regions",
                        help="folder for the DEF written from a database")
    arguments = parser.parse_args()
    regions = arguments.region or [region_of(text) for text in REGIONS]

    # inputs
    try:
        for path in [arguments.final, arguments.placed, arguments.spef, arguments.config,
                     arguments.power / "clocks.log", arguments.power / "instances.tsv"] + arguments.lef + arguments.liberty:
            if not path.is_file():
                raise CheckError(f"missing {path}")
        config = read_config(arguments.config)
        masters, sites, directions, routing = read_lef(arguments.lef)
        if config["MIN_ROUTING_LAYER"] not in routing or config["MAX_ROUTING_LAYER"] not in routing:
            raise CheckError("the routing layers of the flow are not in the LEFs")
        layers = routing[routing.index(config["MIN_ROUTING_LAYER"]):routing.index(config["MAX_ROUTING_LAYER"]) + 1]

        # layouts, parasitics and power
        final = read_def(def_of(arguments.final, arguments.work), masters, sites, regions, True)
        placed = read_def(def_of(arguments.placed, arguments.work), masters, sites, regions, False)
        boxes = final["boxes"]
        wire_capacitance = read_spef(arguments.spef, set(final["clock_nets"]))
        pin_capacitance = read_liberty(arguments.liberty)
        clocked, power = read_power(arguments.power)
        groups, spans, gate_group = clock_groups(final, masters, wire_capacitance, pin_capacitance, clocked, power)
        total = {key: sum(row[key] for row in groups.values()) for key in groups["rest"]}
        if not total["wire"] or not total["power"]:
            raise CheckError(f"no routed clock wire in {arguments.final} or no clock power in {arguments.power}")

        # regions
        measures = []
        for place, box in enumerate(boxes):
            tracks = supply(final, masters, layers, directions, box)
            measures.append((utilisation(placed, masters, box), utilisation(final, masters, box),
                             final["signal_wire"][place] / tracks if tracks else None, final["clock_wire"][place]))
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL layout regions: {error}")
        return 2

    # clock table
    print(f"clock tree of {arguments.final} by gate group; power of the sign-off clock group in {arguments.power}")
    print(f"{'group':18} {'gates':>5} {'buffers':>7} {'sinks':>6} {'wire um':>8} {'share':>6} {'wire fF':>8} "
          f"{'pin fF':>7} {'power mW':>8} {'share':>6}")
    for group, row in list(groups.items()) + [("total", total)]:
        print(f"{group:18} {row['gates']:5d} {row['buffers']:7d} {row['sinks']:6d} {row['wire']:8.0f} "
              f"{row['wire'] / total['wire']:6.1%} {row['wire_fF']:8.0f} {row['pin_fF']:7.0f} {row['power']:8.3f} "
              f"{row['power'] / total['power']:6.1%}")
    for group in GROUPS[:-1]:
        chosen = [spans[gate] for gate in spans if gate_group(gate) == group]
        if not chosen:
            print(f"{group}: none in the clock tree")
            continue
        sinks = sorted(count for count, span in chosen)
        widths = sorted(span for count, span in chosen)
        print(f"{group}: {len(chosen)} with {sinks[0]} to {sinks[-1]} sinks each, half-perimeter of a gate's sinks "
              f"median {statistics.median(widths):.0f} um, range {widths[0]:.0f} to {widths[-1]:.0f} um")

    # region table
    print()
    print(f"regions: utilisation of the rows after global placement ({arguments.placed.name}) and in the final layout, "
          f"routed signal wire per {layers[0]}-{layers[-1]} track length, routed clock wire")
    print(f"{'region':18} {'x um':13} {'y um':13} {'placed':>7} {'final':>7} {'signal':>7} {'clock um':>8}")
    for (name, box), (early, late, share, clock) in zip(regions + [("whole die", boxes[-1])], measures):
        ratios = " ".join("      -" if value is None else f"{value:7.3f}" for value in (early, late, share))
        print(f"{name:18} {f'{box[0]:g}-{box[2]:g}':13} {f'{box[1]:g}-{box[3]:g}':13} {ratios} {clock:8.0f}")
    print(f"regions and placement blockages: final {final['regions']} and {final['blockages']}, after global "
          f"placement {placed['regions']} and {placed['blockages']}; PLACE_DENSITY {config['PLACE_DENSITY']} "
          f"in {arguments.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
