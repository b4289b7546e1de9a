#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

MARK = (0, 255, 255, 255)


def fail(message):
    print(f"mark_picture: FAIL: {message}")
    sys.exit(1)


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG file")
    position = 8
    idat = b""
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    if header is None:
        fail(f"{path} has no header")
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace != 0:
        fail(f"{path} is not 8-bit RGBA without interlace")

    # rows, unfiltered
    raw = zlib.decompress(idat)
    stride = width * 4
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - 4] if index >= 4 else 0
            up = previous[index]
            corner = previous[index - 4] if index >= 4 else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + best) & 0xFF
            elif kind != 0:
                fail(f"{path} uses an unknown row filter {kind}")
        rows.append(line)
        previous = line
    return width, height, rows


def write_png(path, width, height, rows):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def clusters(def_path, pattern, sizes):
    units = None
    die = None
    boxes = {}
    inside = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                found = place.match(line)
                if not found or not re.match(pattern, found.group(1)):
                    continue
                name, master, x, y = found.groups()
                if master not in sizes:
                    fail(f"no size for {master} in the LEF files")
                cluster = "_".join(name.split("_")[:2])
                width, height = sizes[master]
                x0, y0 = float(x) / units, float(y) / units
                box = [x0, y0, x0 + width, y0 + height]
                if cluster in boxes:
                    old = boxes[cluster]
                    box = [min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3])]
                boxes[cluster] = box
    if units is None or die is None:
        fail(f"{def_path} has no units or die area")
    return [value / units for value in die], boxes


def main():
    parser = argparse.ArgumentParser(description="Outline cell clusters on a picture of the whole die.")
    parser.add_argument("--png", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pattern", default=r"spare_c\d+_")
    parser.add_argument("--margin", type=float, default=3.0, help="pixels round each cluster")
    arguments = parser.parse_args()

    width, height, rows = read_png(arguments.png)
    die, boxes = clusters(arguments.def_path, arguments.pattern, cell_sizes(arguments.lef))
    if not boxes:
        fail(f"no cell of {arguments.def_path} matches {arguments.pattern}")
    scale_x = width / (die[2] - die[0])
    scale_y = height / (die[3] - die[1])
    if abs(scale_x - scale_y) > 0.02 * scale_x:
        fail(f"the picture ({width} x {height}) is not the die's shape")

    # square outlines, two pixels wide
    for box in boxes.values():
        left = int((box[0] - die[0]) * scale_x - arguments.margin)
        right = int((box[2] - die[0]) * scale_x + arguments.margin)
        top = int((die[3] - box[3]) * scale_y - arguments.margin)
        bottom = int((die[3] - box[1]) * scale_y + arguments.margin)
        for y in range(max(top, 0), min(bottom, height - 1) + 1):
            for x in range(max(left, 0), min(right, width - 1) + 1):
                if min(x - left, right - x, y - top, bottom - y) < 2:
                    rows[y][4 * x:4 * x + 4] = bytes(MARK)
    write_png(arguments.png, width, height, rows)
    print(f"mark_picture: {len(boxes)} clusters outlined on {arguments.png}")


if __name__ == "__main__":
    main()
