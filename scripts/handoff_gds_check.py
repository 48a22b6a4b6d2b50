#!/usr/bin/env python3
"""Reads the hand-off GDS back with KLayout: one top cell, named as the block, whose
outline equals the abstract's size, with shapes on every routing layer of the block.
Exits 1 on a miss and 2 when the files can't be read; writes the report on a pass."""
import argparse
import pathlib
import re
import sys

import klayout.db

# GDS layer numbers of the ASAP7 routing layers (the kit's layer map)
ROUTING = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def lef_size(path, name):
    text = path.read_text()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path} has no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, required=True, help="the abstract, for the block's size")
    parser.add_argument("--top", default="gooding_mud")
    parser.add_argument("--layers", nargs="+", default=list(ROUTING))
    parser.add_argument("--report", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    arguments.report.unlink(missing_ok=True)
    try:
        width, height = lef_size(arguments.lef, arguments.top)
        layout = klayout.db.Layout()
        layout.read(str(arguments.gds))
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL hand-off GDS: cannot read the inputs: {error}")
        return 2
    misses = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        misses.append(f"top cells {tops}, not [{arguments.top}]")
        top = None
    else:
        top = layout.top_cell()
    if top is not None:
        box = top.dbbox()
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001 or box.left != 0 or box.bottom != 0:
            misses.append(f"outline {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}),"
                          f" abstract {width:.3f} x {height:.3f} um")
        for name in arguments.layers:
            index = layout.find_layer(ROUTING[name], 0)
            if index is None or top.bbox_per_layer(index).empty():
                misses.append(f"no shape on {name} ({ROUTING[name]}/0)")
    if misses:
        print("FAIL hand-off GDS: " + "; ".join(misses))
        return 1
    text = (f"{arguments.gds.name} read by KLayout: one top cell {arguments.top}, {width:.3f} x {height:.3f} um as "
            f"in the abstract, {layout.cells()} cells, shapes on {', '.join(arguments.layers)}")
    arguments.report.write_text(text + "\n")
    print(f"PASS hand-off GDS: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
