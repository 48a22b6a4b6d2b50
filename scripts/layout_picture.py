#!/usr/bin/env python3
import argparse
import struct
import zlib

import check_floorplan

UNIT_COLOURS = {
    "u_bmu": (40, 90, 200),
    "u_acs": (210, 40, 40),
    "u_llr": (30, 160, 60),
    "u_intake": (240, 150, 20),
    "u_control": (140, 60, 180),
}
OTHER = (150, 150, 150)
MACRO = (30, 30, 30)
PIN_EDGE = (250, 220, 0)
PORT = (0, 0, 0)


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        crc = zlib.crc32(kind + data) & 0xFFFFFFFF
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", crc)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as output:
        output.write(png)


def main():
    parser = argparse.ArgumentParser(description="draw a placed DEF: cells by unit, macros, pin edges and ports")
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = check_floorplan.read_lefs(arguments.lef)
    design = check_floorplan.read_def(arguments.design)
    x0, y0, x1, y1 = design["die"]
    scale = arguments.scale
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(x, y, colour):
        column = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[row][column] = colour

    # standard cells by unit
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"] == "BLOCK" or not component["location"]:
            continue
        if component["master"].startswith("TAPCELL"):
            continue
        unit = name.split(".")[0]
        colour = UNIT_COLOURS.get(unit, OTHER)
        paint(component["location"][0] + master["size"][0] / 2, component["location"][1] + master["size"][1] / 2, colour)

    # macros with their pin edge
    for box in check_floorplan.macro_boxes(design, masters).values():
        left, bottom, right, top = box["box"]
        for row in range(int((bottom - y0) * scale), int((top - y0) * scale)):
            for column in range(int((left - x0) * scale), int((right - x0) * scale)):
                pixels[height - 1 - row][column] = MACRO
            edge = left if box["pin_side"] == "west" else right - 1.0 / scale
            for offset in range(2):
                column = int((edge - x0) * scale) + offset
                if 0 <= column < width:
                    pixels[height - 1 - row][column] = PIN_EDGE

    # ports
    for pin in design["pins"].values():
        if pin["location"] and pin["use"] == "SIGNAL":
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    paint(pin["location"][0] + dx / scale, pin["location"][1] + dy / scale, PORT)

    write_png(arguments.out, pixels)


if __name__ == "__main__":
    main()
