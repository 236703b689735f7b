#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Picture of the global router's crowded gcell edges
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
COMMENT   = re.compile(r"^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX       = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer")

BACKGROUND = (255, 255, 255)
OUTLINE    = (40, 40, 40)
BLOCK      = (200, 205, 215)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_report(path):
    """Edges over the adjusted capacity, as (direction, excess, box)."""
    edges = []
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if match := VIOLATION.match(line):
            current = {"direction": match.group(1)}
        elif line.strip().startswith("srcs:"):
            continue
        elif match := COMMENT.match(line):
            current["excess"] = int(match.group(3))
        elif match := BOX.match(line):
            if current is None or "excess" not in current:
                sys.exit(f"{path}:{number}: box without its violation")
            box = tuple(float(value) for value in match.groups())
            edges.append((current["direction"], current["excess"], box))
            current = None
        elif line.strip():
            sys.exit(f"{path}:{number}: unparsed line: {line[:80]}")
    return edges


def read_sizes(paths):
    """Outline of every macro of the LEF files, in microns."""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes, blocks):
    """Die box and the placed boxes of the named block masters."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = tuple(int(value) / units for value in die.groups())
    boxes = []
    place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for line in text.splitlines():
        match = place.match(line)
        if not match or not any(re.match(pattern, match.group(2)) for pattern in blocks):
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        boxes.append((x, y, x + width, y + height))
    return die, boxes


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
def heat(excess, worst):
    """Yellow for one track over, red for the worst."""
    share = min(1.0, max(0.0, (excess - 1) / max(1, worst - 1)))
    return (255, int(220 * (1 - share)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width]
                                   for channel in pixel) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def draw(die, boxes, edges, width):
    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    height = max(1, round((y1 - y0) * scale))
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour, outline=None):
        left   = max(0, int((box[0] - x0) * scale))
        right  = min(width - 1, int((box[2] - x0) * scale))
        top    = max(0, int((y1 - box[3]) * scale))
        bottom = min(height - 1, int((y1 - box[1]) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                edge = row in (top, bottom) or column in (left, right)
                pixels[row * width + column] = outline if outline and edge else colour

    for box in boxes:
        fill(box, BLOCK, OUTLINE)
    worst = max((excess for _, excess, _ in edges), default=1)
    for _, excess, box in sorted(edges, key=lambda edge: edge[1]):
        fill(box, heat(excess, worst))
    for column in range(width):
        pixels[column] = pixels[(height - 1) * width + column] = OUTLINE
    for row in range(height):
        pixels[row * width] = pixels[row * width + width - 1] = OUTLINE
    return pixels, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="layout for the outline and blocks")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the blocks' sizes")
    parser.add_argument("--block", action="append", default=[], help="master name pattern of a block")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edges = read_report(args.report)
    die, boxes = read_def(args.def_file, read_sizes(args.lef), args.block)
    pixels, height = draw(die, boxes, edges, args.width)
    write_png(args.out, pixels, args.width, height)

    excess = [edge[1] for edge in edges]
    print(f"congestion map: {len(edges)} edges over the adjusted capacity, "
          f"{sum(excess)} tracks, worst {max(excess, default=0)}, {len(boxes)} blocks drawn")


if __name__ == "__main__":
    main()
