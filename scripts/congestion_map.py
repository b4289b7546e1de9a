#!/usr/bin/env python3
"""Draw the global router's overflow over the floorplan as a PNG."""

import argparse
import re
import struct
import sys
import zlib

import numpy

MICRONS_PER_PIXEL = 5.0
GAP = 20

VIOLATION = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_floorplan(def_path, sizes):
    units = 1000.0
    die = None
    boxes = []
    with open(def_path) as design:
        text = design.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit("congestion_map: no DIEAREA in " + def_path)
    die = [int(value) / units for value in match.groups()]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / units, int(y) / units
            boxes.append((name, left, bottom, left + width, bottom + height))
    return die, boxes


def read_overflow(report_path):
    with open(report_path) as report:
        text = report.read()
    items = VIOLATION.findall(text)
    if not items and "violation type" in text:
        sys.exit("congestion_map: " + report_path + " holds entries that were not read")
    return [(kind, int(over), float(x0), float(y0), float(x1), float(y1))
            for kind, _, _, over, x0, y0, x1, y1 in items]


def draw(die, boxes, overflow):
    width = int(round((die[2] - die[0]) / MICRONS_PER_PIXEL))
    height = int(round((die[3] - die[1]) / MICRONS_PER_PIXEL))
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def span(x0, y0, x1, y1):
        left = max(0, int((x0 - die[0]) / MICRONS_PER_PIXEL))
        right = min(width, max(left + 1, int((x1 - die[0]) / MICRONS_PER_PIXEL)))
        top = max(0, height - int((y1 - die[1]) / MICRONS_PER_PIXEL))
        bottom = min(height, max(top + 1, height - int((y0 - die[1]) / MICRONS_PER_PIXEL)))
        return slice(top, bottom), slice(left, right)

    for name, x0, y0, x1, y1 in boxes:
        rows, columns = span(x0, y0, x1, y1)
        image[rows, columns] = (205, 205, 205) if name.startswith("u_part") else (150, 150, 150)

    # vertical overflow in red, horizontal in blue, darker with more tracks
    for kind, over, x0, y0, x1, y1 in overflow:
        rows, columns = span(x0, y0, x1, y1)
        shade = max(0, 200 - 60 * over)
        image[rows, columns] = (255, shade, shade) if kind == "Vertical" else (shade, shade, 255)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    return image


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, action="append")
    parser.add_argument("--report", required=True, action="append")
    parser.add_argument("--lef", required=True, action="append")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()
    if len(arguments.def_path) != len(arguments.report):
        sys.exit("congestion_map: give one report for each DEF")

    sizes = read_sizes(arguments.lef)
    panels = []
    for def_path, report_path in zip(arguments.def_path, arguments.report):
        die, boxes = read_floorplan(def_path, sizes)
        overflow = read_overflow(report_path)
        if not any(name.startswith("u_part") for name, *_ in boxes):
            sys.exit("congestion_map: no partition found in " + def_path)
        print(f"congestion_map: {report_path}: {sum(item[1] for item in overflow)} tracks over on "
              f"{len(overflow)} gcell edges")
        panels.append(draw(die, boxes, overflow))

    height = max(panel.shape[0] for panel in panels)
    parts = []
    for panel in panels:
        padded = numpy.full((height, panel.shape[1], 3), 255, dtype=numpy.uint8)
        padded[:panel.shape[0]] = panel
        parts.extend([padded, numpy.full((height, GAP, 3), 255, dtype=numpy.uint8)])
    write_png(arguments.png, numpy.concatenate(parts[:-1], axis=1))


if __name__ == "__main__":
    main()
