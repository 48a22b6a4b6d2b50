#!/usr/bin/env python3
import argparse
import bisect
import collections
import pathlib
import re
import sys

import check_floorplan
import layout_picture
import routed_picture
import vt_share

ROOT = pathlib.Path(__file__).resolve().parents[1]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
RAMP = [(0.0, (0, 0, 255)), (1 / 3, (0, 200, 0)), (2 / 3, (255, 230, 0)), (1.0, (220, 0, 0))]
NO_TRACKS = (190, 190, 190)
BACKGROUND = (255, 255, 255)
DIE = (0, 0, 0)
MACRO = (255, 255, 255)
TEXT = (0, 0, 0)
MARGIN = 8


class Bins:
    def __init__(self, die, size):
        x0, y0, x1, y1 = die
        self.columns = max(1, round((x1 - x0) / size))
        self.rows = max(1, round((y1 - y0) / size))
        self.x = [x0 + (x1 - x0) * index / self.columns for index in range(self.columns + 1)]
        self.y = [y0 + (y1 - y0) * index / self.rows for index in range(self.rows + 1)]

    def column(self, x):
        return min(self.columns - 1, max(0, int((x - self.x[0]) / (self.x[1] - self.x[0]))))

    def row(self, y):
        return min(self.rows - 1, max(0, int((y - self.y[0]) / (self.y[1] - self.y[0]))))

    def grid(self):
        return [[0.0] * self.columns for _ in range(self.rows)]


def read_layers(paths):
    layers = {}
    layer = None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            # a layer definition, unlike a LAYER statement in a pin or obstruction, has no semicolon
            if len(words) == 2 and words[0] == "LAYER" and ";" not in line:
                layer = {"direction": None, "pitch": None}
                layers[words[1]] = layer
            elif layer is None or not words:
                continue
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "PITCH" and layer["pitch"] is None and re.fullmatch(r"PITCH( [\d.]+){1,2}", " ".join(words)):
                # PITCH x y gives the vertical track spacing first, the horizontal second
                layer["pitch"] = [float(word) for word in words[1:]]
            elif words[0] == "END" and len(words) == 2 and words[1] in layers:
                layer = None
    return layers


def add_segment(grid, bins, xa, ya, xb, yb):
    if xa != xb and ya != yb:
        add_segment(grid, bins, xa, ya, xb, ya)
        add_segment(grid, bins, xb, ya, xb, yb)
        return
    if ya == yb:
        row = bins.row(ya)
        low, high = sorted((xa, xb))
        for column in range(bins.column(low), bins.column(high) + 1):
            grid[row][column] += max(0.0, min(high, bins.x[column + 1]) - max(low, bins.x[column]))
    else:
        column = bins.column(xa)
        low, high = sorted((ya, yb))
        for row in range(bins.row(low), bins.row(high) + 1):
            grid[row][column] += max(0.0, min(high, bins.y[row + 1]) - max(low, bins.y[row]))


def capacity(bins, layer, tracks):
    grid = bins.grid()
    horizontal = layer["direction"] == "HORIZONTAL"
    edges, spans = (bins.y, bins.x) if horizontal else (bins.x, bins.y)
    coordinates = sorted(tracks)
    for band in range(len(edges) - 1):
        if coordinates:
            count = bisect.bisect_left(coordinates, edges[band + 1]) - bisect.bisect_left(coordinates, edges[band])
        else:
            count = (edges[band + 1] - edges[band]) / (layer["pitch"][-1] if horizontal else layer["pitch"][0])
        for cross in range(len(spans) - 1):
            length = count * (spans[cross + 1] - spans[cross])
            if horizontal:
                grid[band][cross] = length
            else:
                grid[cross][band] = length
    return grid


def usage(bins, lengths, capacities, layers):
    grid = bins.grid()
    for row in range(bins.rows):
        for column in range(bins.columns):
            total = sum(capacities[layer][row][column] for layer in layers)
            grid[row][column] = sum(lengths[layer][row][column] for layer in layers) / total if total > 0 else None
    return grid


def colour(use):
    if use is None:
        return NO_TRACKS
    use = min(max(use, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if use <= high:
            share = (use - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def main():
    parser = argparse.ArgumentParser(description="map the routed wire density of a routed DEF against its track capacity")
    parser.add_argument("--def", dest="design", type=pathlib.Path, required=True, help="routed DEF, or a database (.odb) to write one from")
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--layers", nargs="+", default=SIGNAL_LAYERS)
    parser.add_argument("--bin", type=float, default=5.0, help="bin side in um")
    parser.add_argument("--width", type=int, default=960, help="picture width in pixels")
    parser.add_argument("--work", type=pathlib.Path, default=ROOT / "build" / "checks" / "pictures")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--table", type=pathlib.Path, help="text output, by default beside the picture with the suffix .txt")
    arguments = parser.parse_args()
    table_path = arguments.table or arguments.out.with_suffix(".txt")

    try:
        design, masters = routed_picture.read_design(arguments.design, arguments.lef, arguments.work)
        layers = read_layers(arguments.lef)
        tracks = {}
        for name in arguments.layers:
            if name not in layers or layers[name]["direction"] not in ("HORIZONTAL", "VERTICAL"):
                raise routed_picture.PictureError(f"no routing direction for {name} in the LEFs")
            tracks[name] = design["tracks"][name, "Y" if layers[name]["direction"] == "HORIZONTAL" else "X"]
            if not (tracks[name] or layers[name]["pitch"]):
                raise routed_picture.PictureError(f"neither TRACKS nor a pitch for {name}")

        # routed length by layer and bin
        bins = Bins(design["die"], arguments.bin)
        lengths = {name: bins.grid() for name in arguments.layers}
        elsewhere = collections.Counter()
        for net in routed_picture.read_nets(design):
            for layer, xa, ya, xb, yb in net["segments"]:
                if layer in lengths:
                    add_segment(lengths[layer], bins, xa, ya, xb, yb)
                else:
                    elsewhere[layer] += abs(xb - xa) + abs(yb - ya)
        if not any(value for grid in lengths.values() for line in grid for value in line):
            raise routed_picture.PictureError(f"no routed wire on {' '.join(arguments.layers)} in {arguments.design}")
    except (routed_picture.PictureError, vt_share.CheckError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # capacity and use by layer set
    capacities = {}
    from_tracks = []
    from_pitch = []
    for name in arguments.layers:
        (from_tracks if tracks[name] else from_pitch).append(name)
        capacities[name] = capacity(bins, layers[name], tracks[name])
    horizontal = [name for name in arguments.layers if layers[name]["direction"] == "HORIZONTAL"]
    vertical = [name for name in arguments.layers if layers[name]["direction"] == "VERTICAL"]
    sets = [(name, [name]) for name in arguments.layers]
    sets += [("horizontal", horizontal), ("vertical", vertical), ("all", arguments.layers)]
    maps = {name: usage(bins, lengths, capacities, members) for name, members in sets if members}

    # text output
    lines = [
        f"Routed wire density of {arguments.design.name} in {bins.columns} x {bins.rows} bins of "
        f"{bins.x[1] - bins.x[0]:.2f} x {bins.y[1] - bins.y[0]:.2f} um.",
        "Each figure is the length of routed wire in a bin over the length of the tracks of the same layers there.",
        "This is a density of the wires in the NETS section, not the global router's overflow map,",
        "and nothing is subtracted for macros, blockages or power straps.",
    ]
    if from_tracks:
        lines.append(f"Tracks of {' '.join(from_tracks)} come from the TRACKS statements of the DEF.")
    if from_pitch:
        lines.append(f"Tracks of {' '.join(from_pitch)} come from the layer pitch in the LEF.")
    lines += ["", f"{'set':<12}{'layers':<22}{'mean':>8}{'max':>9}{'>80%':>8}{'>100%':>8}"]
    for name, members in sets:
        if name not in maps:
            continue
        values = [value for line in maps[name] for value in line if value is not None]
        if not values:
            lines.append(f"{name:<12}{' '.join(members):<22}no tracks in any bin")
            continue
        over_80 = sum(value > 0.8 for value in values) / len(values)
        over_100 = sum(value > 1.0 for value in values) / len(values)
        lines.append(f"{name:<12}{' '.join(members):<22}{sum(values) / len(values):>8.1%}{max(values):>9.1%}"
                     f"{over_80:>8.1%}{over_100:>8.1%}")
    lines.append("")
    for layer, length in sorted(elsewhere.items()):
        lines.append(f"Not counted: {length:.1f} um of wire on {layer}.")
    lines.append("The picture shows all layers, the horizontal and the vertical layers from left to right. "
                 "The colour runs from blue at 0 through green and yellow to red at 100% and above, "
                 "grey bins have no tracks, and macro outlines are white.")

    # three maps side by side
    x0, y0, x1, y1 = design["die"]
    panels = [name for name in ("all", "horizontal", "vertical") if name in maps]
    scale = min((arguments.width - (len(panels) + 1) * MARGIN) / (len(panels) * (x1 - x0)), arguments.width / (y1 - y0))
    panel_width = max(1, round((x1 - x0) * scale))
    panel_height = max(1, round((y1 - y0) * scale))
    top = MARGIN + 9 + 4
    ramp_top = top + panel_height + MARGIN
    height = ramp_top + 10 + 3 + 9 + MARGIN
    width = len(panels) * (panel_width + MARGIN) + MARGIN
    pixels = [[BACKGROUND] * width for _ in range(height)]
    columns = [bins.column(x0 + (column + 0.5) / scale) for column in range(panel_width)]
    rows = [bins.row(y1 - (row + 0.5) / scale) for row in range(panel_height)]
    macros = check_floorplan.macro_boxes(design, masters).values()
    for number, name in enumerate(panels):
        left = MARGIN + number * (panel_width + MARGIN)
        for row in range(panel_height):
            line = maps[name][rows[row]]
            pixels[top + row][left:left + panel_width] = [colour(line[column]) for column in columns]
        for macro in macros:
            macro_left, macro_bottom, macro_right, macro_top = macro["box"]
            column = left + int((macro_left - x0) * scale)
            row = top + int((y1 - macro_top) * scale)
            frame_width = min(max(2, round((macro_right - macro_left) * scale)), left + panel_width - column)
            frame_height = min(max(2, round((macro_top - macro_bottom) * scale)), top + panel_height - row)
            routed_picture.frame(pixels, column, row, frame_width, frame_height, MACRO)
        routed_picture.frame(pixels, left, top, panel_width, panel_height, DIE)
        routed_picture.draw_text(pixels, name.upper(), left, MARGIN, TEXT)

    # colour scale under the first map
    for row in range(ramp_top, ramp_top + 10):
        pixels[row][MARGIN:MARGIN + panel_width] = [colour(column / max(1, panel_width - 1)) for column in range(panel_width)]
    routed_picture.draw_text(pixels, "0", MARGIN, ramp_top + 13, TEXT)
    routed_picture.draw_text(pixels, "100%", MARGIN + panel_width - routed_picture.text_width("100%", 1), ramp_top + 13, TEXT)

    layout_picture.write_png(arguments.out, pixels)
    table_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{arguments.out}: {width} x {height} pixels, table in {table_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
