#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

import klayout.db

import check_floorplan
import layout_picture
import vt_share

ROOT = pathlib.Path(__file__).resolve().parents[1]
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)
CLOCK_TREE = (0, 0, 0)
LABEL = (255, 255, 255)
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload)")
CLOCK_TREE_MASTER = re.compile(r"^(BUF|INV)")
TOKEN = re.compile(r"[()]|[^\s()]+")
WIRING = ("ROUTED", "FIXED", "COVER")


class PictureError(Exception):
    pass


def read_design(path, lefs, work):
    for given in [path] + lefs:
        if not given.is_file():
            raise PictureError(f"missing {given}")
    path = vt_share.def_of(path, work)
    try:
        masters = check_floorplan.read_lefs(lefs)
    except (IndexError, ValueError) as error:
        raise PictureError(f"cannot read the LEFs ({error!r})")
    try:
        design = check_floorplan.read_def(path)
    except (AttributeError, IndexError, ValueError, StopIteration) as error:
        raise PictureError(f"cannot read {path} as a DEF ({error!r})")
    if not design["components"]:
        raise PictureError(f"no components in {path}")
    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        raise PictureError(f"{len(missing)} masters of {path} are in none of the LEFs, first {missing[0]}")
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["nets_section"] = nets_section(text, path)
    design["tracks"] = collections.defaultdict(set)
    tracks = re.compile(r"^\s*TRACKS\s+([XY])\s+(\S+)\s+DO\s+(\d+)\s+STEP\s+(\S+)[^;]*?LAYER\s+([^;]*);", re.M)
    for axis, start, count, step, layers in tracks.findall(text):
        coordinates = [(float(start) + index * float(step)) / design["units"] for index in range(int(count))]
        for layer in layers.split():
            design["tracks"][layer, axis].update(coordinates)
    return design, masters


def nets_section(text, path):
    match = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not match:
        raise PictureError(f"no NETS section in {path}")
    if not re.search(r"\+\s+(ROUTED|FIXED|COVER)\s+\S+\s+\(", match.group(1)):
        raise PictureError(f"no routed wire in the NETS section of {path}, so it is not a routed design")
    return match.group(1)


def read_nets(design, wanted=None):
    for statement in design["nets_section"].split(";"):
        if wanted and not wanted.search(statement):
            continue
        try:
            net = read_net(statement, design["units"])
        except (ValueError, IndexError) as error:
            raise PictureError(f"cannot read the net '{statement.strip()[:80]}' ({error})")
        if net:
            yield net


def read_net(statement, units):
    tokens = TOKEN.findall(statement)
    if not tokens:
        return None
    if tokens[0] != "-" or len(tokens) < 2:
        raise PictureError(f"cannot read the net '{statement.strip()[:80]}'")
    net = {"name": tokens[1], "connections": [], "segments": []}
    layer = None
    last = None
    virtual = False
    in_header = True
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            in_header = False
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            layer = None
            if keyword in WIRING and index + 2 < len(tokens):
                layer = tokens[index + 2]
                last = None
                index += 3
                continue
            index += 2
            continue
        if token == "NEW" and layer is not None:
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
            continue
        if token == "VIRTUAL":
            virtual = True
            index += 1
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token != "(":
            index += 1
            continue

        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        index = end + 1
        if in_header:
            if len(values) >= 2:
                net["connections"].append((values[0], values[1]))
            continue
        if layer is None or len(values) < 2:
            continue
        if "*" in values[:2] and last is None:
            raise PictureError(f"net {net['name']}: a point repeats a coordinate with none before it")
        x = last[0] if values[0] == "*" else float(values[0]) / units
        y = last[1] if values[1] == "*" else float(values[1]) / units
        if last is not None and not virtual and (x, y) != last:
            net["segments"].append((layer, last[0], last[1], x, y))
        last = (x, y)
        virtual = False
    return net


def fill(pixels, box, origin, scale, colour):
    height = len(pixels)
    width = len(pixels[0])
    left = int((box[0] - origin[0]) * scale)
    right = max(left + 1, int((box[2] - origin[0]) * scale))
    bottom = int((box[1] - origin[1]) * scale)
    top = max(bottom + 1, int((box[3] - origin[1]) * scale))
    left, right = max(left, 0), min(right, width)
    for row in range(max(bottom, 0), min(top, height)):
        pixels[height - 1 - row][left:right] = [colour] * (right - left)


def frame(pixels, left, top, width, height, colour):
    for column in range(left, left + width):
        pixels[top][column] = colour
        pixels[top + height - 1][column] = colour
    for row in range(top, top + height):
        pixels[row][left] = colour
        pixels[row][left + width - 1] = colour


def draw_text(pixels, text, left, top, colour, size=1):
    # klayout's own font, one glyph to 6 x 9 pixels
    glyphs = klayout.db.TextGenerator.default_generator().text(text, 0.001)
    columns = 6 * len(text)
    rows = 9
    raster = glyphs.rasterize(klayout.db.Point(0, -100), klayout.db.Vector(100, 100), columns, rows)
    for row in range(rows):
        for column in range(columns):
            if raster[row][column] < 5000:
                continue
            for dy in range(size):
                for dx in range(size):
                    y = top + (rows - 1 - row) * size + dy
                    x = left + column * size + dx
                    if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                        pixels[y][x] = colour


def text_width(text, size):
    return 6 * len(text) * size


def short_name(instance):
    parts = instance.replace("\\", "").split(".")
    wrapper = parts[-2] if len(parts) > 1 else parts[0]
    words = re.sub(r"^u_", "", wrapper).split("_")
    return "".join(word[0] + re.sub(r"\D", "", word[1:]) for word in words if word).upper()


def units_of(design, fanout_limit=24):
    components = design["components"]
    units = {}
    for name in components:
        if "." in name:
            units[name] = name.split(".")[0]
    nets = []
    for connections in design["nets"].values():
        members = [instance for instance, _ in connections if instance in components]
        if 2 <= len(members) <= fanout_limit:
            nets.append(members)

    # Synthesis flattens the netlist and numbers most gates, so a cell without a unit in its
    # name takes the unit most common among its neighbours on nets of low fanout.
    while True:
        votes = collections.defaultdict(collections.Counter)
        for members in nets:
            known = collections.Counter(units[member] for member in members if member in units)
            if not known:
                continue
            for member in members:
                if member not in units:
                    votes[member].update(known)
        if not votes:
            return units
        for member, counter in votes.items():
            units[member] = counter.most_common(1)[0][0]


def cell_box(component, master):
    x, y, orientation = component["location"]
    width, height = master["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser(description="draw a routed block: cells by unit, macros, clock tree cells and clock wires")
    parser.add_argument("--def", dest="design", type=pathlib.Path, required=True, help="routed DEF, or a database (.odb) to write one from")
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--width", type=int, default=960, help="pixels along the longer side of the die")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "pictures")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        design, masters = read_design(arguments.design, arguments.lef, arguments.work)
        clock_nets = list(read_nets(design, re.compile(r"\+\s+USE\s+CLOCK")))
    except (PictureError, vt_share.CheckError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    x0, y0, x1, y1 = design["die"]
    scale = arguments.width / max(x1 - x0, y1 - y0)
    width = max(1, round((x1 - x0) * scale))
    height = max(1, round((y1 - y0) * scale))
    pixels = [[BACKGROUND] * width for _ in range(height)]
    origin = (x0, y0)
    components = design["components"]

    # clock tree cells
    clock_tree = {name for name in components if CLOCK_TREE_NAME.match(name)}
    for net in clock_nets:
        for instance, _ in net["connections"]:
            if instance in components and CLOCK_TREE_MASTER.match(components[instance]["master"]):
                clock_tree.add(instance)

    # standard cells by unit
    units = units_of(design)
    cells = 0
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or not component["location"] or component["master"].startswith(check_floorplan.PHYSICAL):
            continue
        colour = layout_picture.UNIT_COLOURS.get(units.get(name), layout_picture.OTHER)
        fill(pixels, cell_box(component, master), origin, scale, colour)
        cells += 1

    # macros with their short names
    macros = check_floorplan.macro_boxes(design, masters)
    for name, macro in macros.items():
        left, bottom, right, top = macro["box"]
        fill(pixels, macro["box"], origin, scale, layout_picture.MACRO)
        label = short_name(name)
        size = 2 if text_width(label, 2) < (right - left) * scale - 4 else 1
        if text_width(label, size) < (right - left) * scale - 2:
            column = int(((left + right) / 2 - x0) * scale) - text_width(label, size) // 2
            row = height - 1 - int(((bottom + top) / 2 - y0) * scale) - 9 * size // 2
            draw_text(pixels, label, column, row, LABEL, size)

    # clock wires and clock tree cells
    clock_length = 0.0
    for net in clock_nets:
        for _, xa, ya, xb, yb in net["segments"]:
            fill(pixels, (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)), origin, scale, CLOCK_TREE)
            clock_length += abs(xb - xa) + abs(yb - ya)
    for name in clock_tree:
        component = components[name]
        if not component["location"]:
            continue
        left, bottom, right, top = cell_box(component, masters[component["master"]])
        half = max((right - left) / 2, (top - bottom) / 2, 1.5 / scale)
        centre_x = (left + right) / 2
        centre_y = (bottom + top) / 2
        fill(pixels, (centre_x - half, centre_y - half, centre_x + half, centre_y + half), origin, scale, CLOCK_TREE)

    frame(pixels, 0, 0, width, height, OUTLINE)
    layout_picture.write_png(arguments.out, pixels)
    print(f"{arguments.out}: {width} x {height} pixels, {cells} cells, {len(macros)} macros, "
          f"{len(clock_tree)} clock tree cells, {clock_length:.1f} um of wire on {len(clock_nets)} clock nets")
    if not clock_nets:
        print("note: no net has USE CLOCK, so no clock wire is drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
